#!/usr/bin/env python3
# =====================================================================
# gate_edge_bad_rtl.py  RTL copies that the gate edge check must fail
# =====================================================================
"""Write one copy of the top's RTL per case, each with one clock fault.

usage: gate_edge_bad_rtl.py --design DESIGN.json --out FOLDER

Each case goes to FOLDER/NAME/rtl_copy with the design file's paths, and
FOLDER/NAME.case holds the shell variables that the self-test reads:
MESSAGE must be printed by the run, and every gated clock error of the
run must match GATES. The run stops if a replaced text is not found
exactly once.
"""

import argparse
import json
import os
import shutil
import sys

CELL_COPY = """
module clock_gate_cell (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
"""

CASES = [
    {
        "name": "clock_inverted",
        "file": "rtl/clock_gate.sv",
        "edits": [("        .CLK  (clk),", "        .CLK  (~clk),")],
        "message": "gated clock rose",
        "gates": r"u_icg\.u_edge_check: gated clock rose",
    },
    {
        "name": "staging_word_inverted",
        "file": "rtl/bank_staging.sv",
        "edits": [("            clock_gate u_gate (\n                .clk       (clk),",
                   "            clock_gate u_gate (\n                .clk       (~clk),")],
        "message": "gated clock rose",
        "gates": r"\.u_staging\.g_entry\[[0-9]+\]\.g_word\[[0-9]+\]\.u_gate\.u_icg\.u_edge_check: gated clock rose",
    },
    # Same function in a cell that the check does not bind, so the run
    # reaches no gate at all
    {
        "name": "no_gate",
        "file": "rtl/clock_gate.sv",
        "edits": [("    ICGx2_ASAP7_75t_R u_icg (", "    clock_gate_cell u_icg ("),
                  ("endmodule\n", "endmodule\n" + CELL_COPY)],
        "message": "gate edge check: no clock gate reached",
        "gates": ".",
    },
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = json.load(open(args.design))["files"]
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)

    for case in CASES:
        if case["file"] not in files:
            sys.exit(f"gate_edge_bad_rtl: {case['file']} is not in {args.design}")
        root = os.path.join(args.out, case["name"], "rtl_copy")
        for path in files:
            target = os.path.join(root, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(path, target)

        target = os.path.join(root, case["file"])
        text = open(target).read()
        for old, new in case["edits"]:
            if text.count(old) != 1:
                sys.exit(f"gate_edge_bad_rtl: {old.strip()!r} found {text.count(old)} times in {case['file']}")
            text = text.replace(old, new)
        open(target, "w").write(text)

        with open(os.path.join(args.out, case["name"] + ".case"), "w") as out:
            out.write(f"NAME={case['name']}\n")
            out.write(f"ROOT={root}\n")
            out.write(f"MESSAGE='{case['message']}'\n")
            out.write(f"GATES='{case['gates']}'\n")
        print(f"gate_edge_bad_rtl: {case['name']} written")


if __name__ == "__main__":
    main()
