#!/usr/bin/env python3
# =====================================================================
# cell_checks_bad.py  Bad inputs for the banned cell and SLVT checks
# =====================================================================
"""Write small netlists, DEFs and GDS files and run both checks on them.

usage: cell_checks_bad.py --out FOLDER

Every case must end with its expected exit code (0 pass, 1 fail, 2 input
not read) and, where given, print the expected line. The script exits 1
when any case does not.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
BANNED_CELLS = os.path.join(SCRIPTS, "banned_cells.py")
VT_SHARE = os.path.join(SCRIPTS, "vt_share.py")

CLEAN = [("NAND2xp5_ASAP7_75t_R", "u_nand"), ("INVx1_ASAP7_75t_L", "u_inv"),
         ("XOR2x1_ASAP7_75t_SL", "u_xor"), ("AOI21xp5_ASAP7_75t_R", "u_aoi"),
         ("OAI22x1_ASAP7_75t_R", "u_oai"), ("TAPCELL_ASAP7_75t_R", "TAP_0")]

KIT = ["NAND2xp5", "INVx1", "XOR2x1", "XOR2xp5", "XNOR2xp5", "AOI21xp5", "AOI21xp33",
       "OAI22x1", "OAI22xp33", "OAI333xp33", "TAPCELL"]
KIT_BANNED = ["XOR2xp5", "XNOR2xp5", "AOI21xp33", "OAI22xp33", "OAI333xp33"]


# ---------------------------------------------------------------------
# Input writers
# ---------------------------------------------------------------------
def netlist(cells, module="blk", extra=""):
    lines = [f"module {module} (a, y);", " input a;", " output y;", " wire n1;", extra]
    for master, name in cells:
        lines.append(f" {master} {name} (.A(a), .Y(n1));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def components(cells, design="blk", declared=None, extra=""):
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(cells) if declared is None else declared} ;"]
    for index, (master, name) in enumerate(cells):
        lines.append(f"    - {name} {master} + PLACED ( {index * 216} 0 ) N ;")
    lines += [extra, "END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def gds(path, cells, top="blk", nested=(), inner=(), unplaced=()):
    """cells placed in top; nested (master, times) go into a block placed
    twice, inner (master, times) into a structure that nested may place."""
    layout = db.Layout()
    layout.dbu = 0.001
    top_cell = layout.create_cell(top)

    def place(parent, master, count=1):
        child = layout.cell(master) or layout.create_cell(master)
        for index in range(count):
            parent.insert(db.CellInstArray(child.cell_index(), db.Trans(index * 216, 0)))

    for master, _ in cells:
        place(top_cell, master)
    if inner:
        structure = layout.create_cell("inner")
        for master, count in inner:
            place(structure, master, count)
    if nested:
        block = layout.create_cell("part")
        for master, count in nested:
            place(block, master, count)
        place(top_cell, "part", 2)
    for master in unplaced:
        layout.create_cell(master)
    layout.write(path)


def kit_lef(path, vts=("R", "L", "SL")):
    with open(path, "w") as lef:
        for cell in KIT:
            for vt in vts:
                lef.write(f"MACRO {cell}_ASAP7_75t_{vt}\n  CLASS CORE ;\nEND {cell}_ASAP7_75t_{vt}\n\n")


def vt_cells(counts):
    """counts: {vt: n} of logic cells; alternating masters."""
    cells = []
    for vt, count in counts.items():
        for index in range(count):
            master = ["NAND2xp5", "INVx1", "DFFHQNx1"][index % 3]
            cells.append((f"{master}_ASAP7_75t_{vt}", f"u_{vt}_{index}"))
    return cells


# ---------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------
def write_cases(out):
    """(name, command, expected exit, expected output regex or None)."""
    def path(name):
        return os.path.join(out, name)

    def write(name, text):
        open(path(name), "w").write(text)
        return path(name)

    cases = []

    def banned(name, code, expect=None, **files):
        command = [sys.executable, BANNED_CELLS, "--level", files.pop("level", "blk")]
        for option, value in files.items():
            flag = "--def" if option == "def_file" else f"--{option.replace('_', '-')}"
            command += [flag] + (value if isinstance(value, list) else [value])
        cases.append((name, command, code, expect))

    def vt(name, code, expect=None, netlist_path=None, level="blk"):
        command = [sys.executable, VT_SHARE, "--level", level, "--netlist", netlist_path,
                   "--limit-pct", "35", "--macro", "fakeram*", "adm_bank"]
        cases.append((name, command, code, expect))

    # Clean sources
    good_v = write("good.v", netlist(CLEAN))
    good_def = write("good.def", components(CLEAN))
    good_gds = path("good.gds")
    gds(good_gds, CLEAN, nested=[("NAND2xp5_ASAP7_75t_R", 3)])
    banned("good", 0, r"PASS banned cells", netlist=good_v, def_file=good_def, gds=good_gds)

    lef = path("kit.lef")
    kit_lef(lef)
    full_list = write("banned_full.txt", "# kit update\n" + "".join(
        f"{cell}_ASAP7_75t_{vt}\n" for cell in KIT_BANNED for vt in ("R", "L", "SL")))
    banned("good_with_list", 0, r"list .*equal to the kit cells", netlist=good_v, banned=full_list, kit_lef=[lef])
    banned("good_with_list_no_kit", 0, r"kit cells not read", netlist=good_v,
           banned=write("banned_one.txt", "OAI22xp33_ASAP7_75t_R\n"))

    # One banned instance in each source
    bad = CLEAN + [("XOR2xp5_ASAP7_75t_SL", "u_bad")]
    banned("netlist_xor2xp5", 1, r"XOR2xp5_ASAP7_75t_SL\s+1\b", netlist=write("xor.v", netlist(bad)))
    banned("def_oai22xp33", 1, r"OAI22xp33_ASAP7_75t_L\s+1\b",
           def_file=write("oai.def", components(CLEAN + [("OAI22xp33_ASAP7_75t_L", "u_bad")])))
    multiline = "    - u_bad\n      XNOR2xp5_ASAP7_75t_R\n      + PLACED ( 0 270 ) FS\n      ;"
    banned("def_multiline_xnor2xp5", 1, r"XNOR2xp5_ASAP7_75t_R\s+1\b",
           def_file=write("multiline.def", components(CLEAN, declared=len(CLEAN) + 1, extra=multiline)))
    banned("gds_aoi21xp33", 1, r"AOI21xp33_ASAP7_75t_R\s+1\b",
           gds=gds_case(path("aoi.gds"), CLEAN + [("AOI21xp33_ASAP7_75t_R", "u_bad")]))

    # Banned cells a simple reader could miss
    escaped = CLEAN + [("XNOR2xp5_ASAP7_75t_L", "\\u_a;b.c ")]
    text = netlist(escaped).replace(" XOR2x1_ASAP7_75t_SL u_xor (.A(a), .Y(n1));",
                                    " OAI333xp33_ASAP7_75t_R u_m1 (.A(a)), u_m2 (.A(a));\n"
                                    " /* XOR2xp5_ASAP7_75t_R u_comment (.A(a)); */")
    banned("netlist_escaped_and_multiple", 1, r"netlist\s+3\s", netlist=write("escaped.v", text))
    hierarchy = (netlist([("AOI21xp33_ASAP7_75t_SL", "u_bad")], module="leaf")
                 + netlist(CLEAN + [("leaf", "u_leaf0"), ("leaf", "u_leaf1"), ("leaf", "u_leaf2")]))
    banned("netlist_submodule_three_times", 1, r"AOI21xp33_ASAP7_75t_SL\s+3\b",
           netlist=write("hierarchy.v", hierarchy))
    families = [(f"{cell}_ASAP7_75t_{vt}", f"u_{cell}_{vt}") for cell in
                ["XOR2xp5", "XNOR2xp5", "AOI21xp33", "AOI321xp33", "OAI21xp33", "OAI333xp33",
                 "A2O1A1Ixp33", "O2A1O1Ixp33"]
                for vt in ("R", "L", "SL", "SRAM")]
    near = [(f"{cell}_ASAP7_75t_R", f"u_{cell}") for cell in
            ["XOR2x1", "XNOR2x2", "AOI21xp5", "OAI31xp67", "A2O1A1Ixp5", "O2A1O1Ixp5", "NAND2xp33"]]
    near.append(("wrap_XOR2xp5_ASAP7_75t_R", "u_wrapper"))
    banned("netlist_every_family_and_vt", 1, r"netlist\s+32\s", netlist=write("families.v", netlist(families + near)))
    deep = (netlist([("XNOR2xp5_ASAP7_75t_SL", "u_bad")], module="leaf")
            + netlist([("leaf", "u_leaf0"), ("leaf", "u_leaf1")], module="mid")
            + netlist(CLEAN + [("mid", "u_mid0"), ("mid", "u_mid1"), ("mid", "u_mid2")]))
    banned("netlist_two_levels_six_times", 1, r"XNOR2xp5_ASAP7_75t_SL\s+6\b", netlist=write("deep.v", deep))
    banned("gds_nested_twice", 1, r"OAI22xp33_ASAP7_75t_SL\s+0\s+2\s+4\b",
           gds=gds_case(path("nested.gds"), CLEAN, nested=[("OAI22xp33_ASAP7_75t_SL", 2)]))
    banned("gds_two_levels_six_times", 1, r"AOI321xp33_ASAP7_75t_L\s+0\s+0\s+1\s+6\b",
           gds=gds_case(path("deep.gds"), CLEAN, nested=[("inner", 3)], inner=[("AOI321xp33_ASAP7_75t_L", 1)]))
    renamed = path("renamed.gds")
    gds(renamed, CLEAN + [("XOR2xp5_ASAP7_75t_L$1", "u_bad")])
    banned("gds_renamed_structure", 1, r"XOR2xp5_ASAP7_75t_L\s+1\b", gds=renamed)
    banned("gds_unplaced_structure", 1, r"gds:unplaced\s+1\s",
           gds=gds_case(path("unplaced.gds"), CLEAN, unplaced=["XOR2xp5_ASAP7_75t_R"]))

    # Inputs that can't be read
    broken = components(CLEAN, declared=len(CLEAN) + 1, extra="    - u_broken ;")
    banned("def_unparsed_line", 2, r"unparsed component", def_file=write("broken.def", broken))
    banned("def_count_differs", 2, r"COMPONENTS declares",
           def_file=write("count.def", components(CLEAN, declared=len(CLEAN) + 2)))
    banned("def_no_end", 2, r"without END COMPONENTS",
           def_file=write("open.def", components(CLEAN).replace("END COMPONENTS\n", "")))
    banned("def_no_section", 2, r"no COMPONENTS section",
           def_file=write("nosection.def", "VERSION 5.8 ;\nDESIGN blk ;\nEND DESIGN\n"))
    open_last = components(CLEAN, declared=len(CLEAN) + 1, extra="    - u_last NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N")
    banned("def_last_without_semicolon", 2, r"component without ';'", def_file=write("semicolon.def", open_last))
    banned("def_other_design", 2, r"DESIGN is blk, not lihir_adm", level="lihir_adm", def_file=good_def)
    banned("def_no_component", 2, r"no component", def_file=write("nocomponent.def", components([])))
    unclosed = netlist(CLEAN).replace("(.A(a), .Y(n1));\nendmodule", "(.A(a), .Y(n1))\nendmodule")
    banned("netlist_without_semicolon", 2, r"without ';' before endmodule", netlist=write("semicolon.v", unclosed))
    banned("netlist_truncated", 2, r"without ';' at the end of the file",
           netlist=write("truncated.v", netlist(CLEAN)[:-30]))
    banned("netlist_empty", 2, r"places no cell", netlist=write("empty.v", netlist([])))
    banned("netlist_zero_bytes", 2, r"no module", netlist=write("zero.v", ""))
    banned("netlist_missing", 2, r"No such file", netlist=path("missing.v"))
    banned("netlist_behavioural", 2, r"not a structural statement",
           netlist=write("always.v", netlist(CLEAN, extra=" always @(posedge a) y <= n1;")))
    banned("netlist_other_top", 2, r"top module is blk", netlist=good_v, level="lihir_adm")
    banned("gds_empty_top", 2, r"places no cell", gds=gds_case(path("empty.gds"), []))
    banned("gds_missing", 2, r"no such file", gds=path("missing.gds"))
    banned("gds_other_top", 2, r"no lihir_adm", gds=good_gds, level="lihir_adm")
    banned("gds_not_gds", 2, r"FAIL", gds=write("text.gds", "not a stream file\n"))
    banned("one_source_missing", 2, r"could not be read", netlist=good_v, def_file=path("missing.def"))
    banned("list_bans_allowed_cell", 2, r"cells the rule allows", netlist=good_v,
           banned=write("banned_wide.txt", "XOR2x1_ASAP7_75t_R\nXOR2xp5_ASAP7_75t_R\n"))
    short_list = write("banned_short.txt", "".join(
        f"{cell}_ASAP7_75t_{vt}\n" for cell in KIT_BANNED[:-1] for vt in ("R", "L", "SL")))
    banned("list_lacks_kit_cell", 2, r"lacks 3 kit cells", netlist=good_v, banned=short_list, kit_lef=[lef])
    banned("list_missing", 2, r"No such file", netlist=good_v, banned=path("missing.txt"))
    banned("list_empty", 2, r"no name", netlist=good_v, banned=write("banned_empty.txt", "# none\n"))

    # SLVT share
    physical = [(f"{kind}_ASAP7_75t_SL", f"FILL_{index}") for index, kind in
                enumerate(["FILLER", "FILLERxp5", "DECAPx10", "DECAPx1", "TAPCELL"] * 10)]
    macros = [("fakeram7_64x256", "u_sram"), ("adm_bank", "u_bank0")]
    vt("vt_30_pct_with_slvt_fill", 0, r"SLVT share of logic cells\s+30\.00%",
       write("vt30.v", netlist(vt_cells({"R": 5, "L": 2, "SL": 3}) + physical + macros)))
    vt("vt_35_pct_at_limit", 0, r"PASS SLVT share: blk: 35\.00%",
       write("vt35.v", netlist(vt_cells({"R": 13, "SL": 7}))))
    vt("vt_35_5_pct", 1, r"FAIL SLVT share: blk: 35\.50% above 35%",
       write("vt35_5.v", netlist(vt_cells({"R": 100, "L": 29, "SL": 71}))))
    vt("vt_40_pct", 1, r"FAIL SLVT share", write("vt40.v", netlist(vt_cells({"L": 12, "SL": 8}))))
    vt("vt_sram_vt_not_slvt", 0, r"SLVT share of logic cells\s+0\.00%",
       write("vtsram.v", netlist(vt_cells({"R": 1, "SRAM": 9}))))
    over = (netlist(vt_cells({"SL": 1}), module="leaf")
            + netlist(vt_cells({"R": 10}) + [("leaf", f"u_leaf{index}") for index in range(6)]))
    vt("vt_submodule_six_times", 1, r"\(6 of 16\)", write("vt_hier.v", over))
    vt("vt_unknown_master", 2, r"neither standard cell nor macro",
       write("vt_unknown.v", netlist(vt_cells({"R": 10}) + [("sky130_fd_sc_hd__inv_1", "u_other")])))
    vt("vt_physical_only", 2, r"no logic cell", write("vt_physical.v", netlist(physical)))
    vt("vt_empty", 2, r"places no cell", write("vt_empty.v", netlist([])))
    vt("vt_missing", 2, r"No such file", path("vt_missing.v"))
    vt("vt_other_top", 2, r"top module is blk", good_v, level="adm_bank")
    return cases


def gds_case(path, cells, **options):
    gds(path, cells, **options)
    return path


# ---------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    passed = failed = 0
    for name, command, expected, pattern in write_cases(args.out):
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        open(os.path.join(args.out, f"{name}.log"), "w").write(" ".join(command) + "\n\n" + output)
        problems = []
        if result.returncode != expected:
            problems.append(f"exit {result.returncode}, expected {expected}")
        if pattern and not re.search(pattern, output):
            problems.append(f"no line matching '{pattern}'")
        if problems:
            failed += 1
            print(f"selftest: {name}: FAIL, {'; '.join(problems)}")
            print("  " + "\n  ".join(output.rstrip().splitlines()[-6:]))
        else:
            passed += 1
            print(f"selftest: {name}: exit {expected} as expected")
    print(f"cell checks selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
