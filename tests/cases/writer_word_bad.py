#!/usr/bin/env python3
# =====================================================================
# writer_word_bad.py  RTL copies that the write word proof must fail
# =====================================================================
"""Write one copy of the proof's sources per case, each with one fault.

usage: writer_word_bad.py --sby FORMAL.sby --out FOLDER

Each case goes to FOLDER/NAME with the paths of the proof's [files]
section and the proof file itself, so the proof runs unchanged from that
folder. FOLDER/NAME.case holds the shell variables that the self-test
reads: ROOT is the copy, and ASSERTS matches the assertions of which at
least one must fail. The run stops if a replaced text is not found
exactly once.
"""

import argparse
import os
import shutil
import sys

CASES = [
    # Parts load while copies are still pending
    {
        "name": "writer_ignores_pending",
        "file": "rtl/instr_writer.sv",
        "edits": [
            ("assign part_start  = part_write & ~any_pending & (part_index == 3'd0);",
             "assign part_start  = part_write & (part_index == 3'd0);"),
            ("assign part_next   = part_write & ~any_pending & fill_open &",
             "assign part_next   = part_write & fill_open &"),
        ],
        "asserts": "pending_clear|no_load_before|data_held",
    },
    # INSTR_WRITE decoded over the part addresses
    {
        "name": "hub_decode_overlap",
        "file": "rtl/core_hub.sv",
        "edits": [
            ("assign hit_instr_write  = access_addr == 16'h0208;",
             "assign hit_instr_write  = access_addr[15:4] == 12'h020;"),
        ],
        "asserts": "strobes_apart",
    },
    # A copy writes whenever its port is free
    {
        "name": "copy_ignores_pending",
        "file": "rtl/imem_copy.sv",
        "edits": [
            ("assign write_taken = write_pending & ~read_valid & reset_n;",
             "assign write_taken = ~read_valid & reset_n;"),
        ],
        "asserts": "no_load_before|data_held",
    },
]


def proof_files(sby):
    files = []
    section = None
    for line in open(sby):
        line = line.strip()
        if line.startswith("[") and line.endswith("]"):
            section = line[1:-1]
        elif section == "files" and line and not line.startswith("#"):
            entries = line.split()
            files.append(entries[-1])
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sby", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = proof_files(args.sby) + [args.sby]
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)

    for case in CASES:
        if case["file"] not in files:
            sys.exit(f"writer_word_bad: {case['file']} is not in {args.sby}")
        root = os.path.join(args.out, case["name"])
        for path in files:
            if os.path.isabs(path) or ".." in path.split("/"):
                sys.exit(f"writer_word_bad: {path} in {args.sby} is not below the repository")
            target = os.path.join(root, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(path, target)

        target = os.path.join(root, case["file"])
        text = open(target).read()
        for old, new in case["edits"]:
            if text.count(old) != 1:
                sys.exit(f"writer_word_bad: {old!r} found {text.count(old)} times in {case['file']}")
            text = text.replace(old, new)
        open(target, "w").write(text)

        with open(os.path.join(args.out, case["name"] + ".case"), "w") as out:
            out.write(f"NAME={case['name']}\n")
            out.write(f"ROOT={os.path.abspath(root)}\n")
            out.write(f"ASSERTS='{case['asserts']}'\n")
        print(f"writer_word_bad: {case['name']} written")


if __name__ == "__main__":
    main()
