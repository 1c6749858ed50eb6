#!/usr/bin/env python3
# =====================================================================
# drc_nested_pins_bad.py  Broken marker databases for the pin check
# =====================================================================
"""Write marker databases from a run's markers and hold the pin check to them.

usage: drc_nested_pins_bad.py --markers VIOLATIONS.txt --rule RULE --out FOLDER
                              -- CHECK_ARGUMENTS...

The markers of RULE in the run's list are written to KLayout marker
databases. The arguments after '--' go to scripts/drc_nested_pins.py
unchanged, with --markers and --rules added.

  good      every marker as read; the check must pass
  bad       one marker moved 0.192 um up, off the supply stripe; one
            moved 0.384 um up, onto the stripe of the other supply; one
            given another rule; the check must fail on exactly these three
  swapped   every marker as read, with a partition DEF whose supply nets
            connect each other's pins; the check must fail on every marker
  listed    the markers as a list with stock markers of another rule, and a
            sign-off report that judges RULE alone; the check must pass
  miscount  the same with a report that counts one judged marker more;
            the check must fail
  unreported  the same with a report that is not there; the check must fail
  placed    a small made-up partition with one SRAM at FN, placed in a
            made-up top in seven orientations, and markers on the edges of
            its supply via worked out by hand; the check must pass
  layers    a copy of it with a via on an M5 pin and a via whose M5 is
            wider than its M4; the check must fail on a marker on each
  shifted   the made-up levels with a partition LEF whose origin is not the DIEAREA's
            corner; the check must fail to read it
  garbled   the marker list with a line that is not a marker; the check
            must fail to read it
  broken    a database cut short; the check must fail to read it
  empty     a database with no item; the check must fail

Exit 0 when every case gives the expected verdict, 1 when one does not.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from xml.sax.saxutils import escape

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "drc_nested_pins.py")
OTHER_RULE = "M4.W.5"
STOCK_RULE = "V0.S.1"
SWAP = {"VDD": "VSS", "VSS": "VDD"}


def read_list(path, rule):
    edges = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[0] == rule:
            edges.append([float(value) for value in fields[1:]])
    return edges


def write_database(path, items, cut=False):
    lines = ['<?xml version="1.0" encoding="utf-8"?>', "<report-database>",
             " <description>pin check selftest</description>", " <top-cell>lihir_adm</top-cell>",
             " <categories>"]
    for rule in sorted({rule for rule, _ in items}):
        lines += ["  <category>", f"   <name>{escape(rule)}</name>", "   <description/>",
                  "   <categories>", "   </categories>", "  </category>"]
    lines += [" </categories>", " <cells>", "  <cell>", "   <name>lihir_adm</name>", "  </cell>",
              " </cells>", " <items>"]
    for rule, (x0, y0, x1, y1) in items:
        lines += ["  <item>", "   <tags/>", f"   <category>'{escape(rule)}'</category>",
                  "   <cell>lihir_adm</cell>", "   <visited>false</visited>",
                  "   <multiplicity>1</multiplicity>", "   <values>",
                  f"    <value>edge: ({x0:g},{y0:g};{x1:g},{y1:g})</value>", "   </values>", "  </item>"]
    lines += [" </items>", "</report-database>"]
    text = "\n".join(lines) + "\n"
    if cut:
        text = text[:len(text) // 2]
    open(path, "w").write(text)


# ---------------------------------------------------------------------
# Made-up levels for the orientations
# ---------------------------------------------------------------------
# The SRAM's VDD pin is 1.0 to 1.5 by 0 to 0.096 um after its origin; at FN
# in the partition (DIEAREA from x -1) it spans 29.5 to 30 um in the
# partition's frame, and the via footprint on it 29.642 to 29.858 um.
SYNTHETIC_LEF = """VERSION 5.7 ;
MACRO syn_ram
  CLASS BLOCK ;
  ORIGIN 0.5 0 ;
  SIZE 10 BY 4 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.5 0 1.0 0.096 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
      RECT 5.5 1 6.5 1.096 ;
    END
  END VSS
END syn_ram
END LIBRARY
"""

SYNTHETIC_PARTITION_LEF = """VERSION 5.8 ;
MACRO syn_part
  CLASS BLOCK ;
  ORIGIN 1 0 ;
  SIZE 50 BY 20 ;
END syn_part
END LIBRARY
"""

SYNTHETIC_PARTITION = """VERSION 5.8 ;
DESIGN syn_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( -1000 0 ) ( 49000 20000 ) ;
VIAS 1 ;
    - pad + RECT M4 ( -108 -48 ) ( 108 48 ) + RECT V4 ( -12 -12 ) ( 12 12 ) + RECT M5 ( -12 -48 ) ( 12 48 ) ;
END VIAS
COMPONENTS 1 ;
    - u_ram syn_ram + FIXED ( 20000 10000 ) FN ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 0 + SHAPE STRIPE ( 28750 10048 ) pad ;
END SPECIALNETS
END DESIGN
"""

# The layers copy adds a VSS via on the SRAM's M5 pin at 23.5 um and, on
# the VDD pin, a via whose M5 reaches 28.51 um while its M4 starts at 28.73
LAYERS_VIAS = """    - wide + RECT M4 ( -20 -48 ) ( 20 48 ) + RECT V4 ( -12 -12 ) ( 12 12 )
      + RECT M5 ( -240 -48 ) ( 240 48 ) ;
"""
LAYERS_NETS = """    - VSS ( * VSS ) + USE GROUND
      + ROUTED M4 0 + SHAPE STRIPE ( 23500 11048 ) pad ;
"""

SYNTHETIC_TOP = """VERSION 5.8 ;
DESIGN syn_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
COMPONENTS 7 ;
    - u_n syn_part + FIXED ( 200000 50000 ) N ;
    - u_fs syn_part + FIXED ( 100000 200000 ) FS ;
    - u_s syn_part + FIXED ( 200000 200000 ) S ;
    - u_e syn_part + FIXED ( 10000 100000 ) E ;
    - u_w syn_part + FIXED ( 50000 50000 ) W ;
    - u_fw syn_part + FIXED ( 100000 50000 ) FW ;
    - u_fe syn_part + FIXED ( 150000 50000 ) FE ;
END COMPONENTS
END DESIGN
"""

# In the 50 by 20 um frame, FS takes y to 20 - y, S takes (x, y) to
# (50 - x, 20 - y), E to (y, 50 - x), W to (20 - y, x), FW to (y, x) and
# FE to (20 - y, 50 - x). The marker 0.5 nm left of u_e's footprint, on a
# 2 um line, stands within the 1 nm tolerance.
SYNTHETIC_MARKERS = [
    (229.642, 60.0, 229.642, 60.096),
    (229.858, 60.0, 229.858, 60.096),
    (129.642, 209.904, 129.642, 210.0),
    (129.858, 209.904, 129.858, 210.0),
    (220.142, 209.904, 220.142, 210.0),
    (220.358, 209.904, 220.358, 210.0),
    (20.0, 120.142, 20.096, 120.142),
    (19.9995, 120.358, 20.096, 120.358),
    (59.904, 79.642, 60.0, 79.642),
    (59.904, 79.858, 60.0, 79.858),
    (110.0, 79.642, 110.096, 79.642),
    (110.0, 79.858, 110.096, 79.858),
    (159.904, 70.142, 160.0, 70.142),
    (159.904, 70.358, 160.0, 70.358),
]


# In u_n, one marker on M4 of the VSS via over the M5 pin, one on M5 of
# the wide via alone, and one on the VDD via's edge, which passes
LAYERS_MARKERS = {
    (224.392, 61.0, 224.392, 61.096): "on no nested SRAM pin",
    (229.55, 60.0, 229.55, 60.096): "on no supply via of its net",
    (229.642, 60.0, 229.642, 60.096): None,
}


def write_synthetic(out, rule):
    paths = {}
    for name, text in (("syn_ram.lef", SYNTHETIC_LEF), ("syn_part.lef", SYNTHETIC_PARTITION_LEF),
                       ("syn_part.def", SYNTHETIC_PARTITION), ("syn_top.def", SYNTHETIC_TOP)):
        paths[name] = os.path.join(out, name)
        open(paths[name], "w").write(text)
    paths["markers"] = os.path.join(out, "syn_markers.txt")
    write_list(paths["markers"], [(rule, edge) for edge in SYNTHETIC_MARKERS])

    layers = SYNTHETIC_PARTITION.replace("VIAS 1 ;\n", "VIAS 2 ;\n" + LAYERS_VIAS)
    layers = layers.replace("SPECIALNETS 1 ;\n", "SPECIALNETS 2 ;\n" + LAYERS_NETS)
    wide_via = "\n      NEW M4 0 + SHAPE STRIPE ( 28750 10048 ) wide"
    layers = layers.replace("pad ;\nEND SPECIALNETS", f"pad{wide_via} ;\nEND SPECIALNETS")
    if layers.count("wide") != 2 or "VSS" not in layers:
        sys.exit("drc_nested_pins_bad: the layers copy of the made-up partition is not as planned")
    paths["syn_part_layers.def"] = os.path.join(out, "syn_part_layers.def")
    open(paths["syn_part_layers.def"], "w").write(layers)
    paths["layers_markers"] = os.path.join(out, "syn_layers_markers.txt")
    write_list(paths["layers_markers"], [(rule, edge) for edge in LAYERS_MARKERS])
    return paths


def write_report(path, rule, judged, stock):
    drc = {"items": [{"name": "deck", "status": "pass"}, {"name": f"rule/{rule}", "status": "fail"}],
           "figures": {"drc_violations": {"value": judged}, "drc_stock_markers": {"value": stock}}}
    json.dump({"checks": {"drc": drc}}, open(path, "w"), indent=1)


def write_list(path, items, odd_line=None):
    lines = [f"{rule} {x0:g} {y0:g} {x1:g} {y1:g}" for rule, (x0, y0, x1, y1) in items]
    if odd_line:
        lines.insert(len(lines) // 2, odd_line)
    open(path, "w").write("\n".join(lines) + "\n")


def corner(rule, edge):
    return (rule, round(min(edge[0], edge[2]), 4), round(min(edge[1], edge[3]), 4))


def unmatched(output):
    """Unmatched markers that the check lists: (rule, x0, y0) to reason."""
    section = output.split("Unmatched markers", 1)
    found = {}
    for line in section[1].splitlines()[2:] if len(section) == 2 else []:
        row = line.split()
        if len(row) > 5 and all(re.fullmatch(r"-?[\d.]+", value) for value in row[1:5]):
            found[(row[0], round(float(row[1]), 4), round(float(row[2]), 4))] = " ".join(row[5:])
    return found


class Selftest:
    def __init__(self, out, rule):
        self.out = out
        self.rule = rule
        self.failures = 0

    def run(self, name, markers, arguments, status, test, expectation):
        """Run the check on one case; test(output) must hold besides the exit status."""
        command = [sys.executable, CHECK, "--markers", markers, "--rules", self.rule] + arguments
        result = subprocess.run(command, capture_output=True, text=True)
        log = os.path.join(self.out, f"{name}.log")
        open(log, "w").write(result.stdout + result.stderr)
        if result.returncode == status and test(result.stdout):
            print(f"selftest: {name} {expectation} as expected")
        else:
            print(f"selftest: {name} gave exit {result.returncode}, expected {status} ({expectation}); see {log}")
            self.failures += 1


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments:
        sys.exit("drc_nested_pins_bad: the check's arguments follow '--'")
    split = arguments.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("--markers", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(arguments[:split])
    check_arguments = arguments[split + 1:]
    if "--partition-def" not in check_arguments:
        sys.exit("drc_nested_pins_bad: the check's arguments name no --partition-def")

    edges = read_list(args.markers, args.rule)
    if len(edges) < 3:
        sys.exit(f"drc_nested_pins_bad: fewer than three {args.rule} markers in {args.markers}")
    os.makedirs(args.out, exist_ok=True)
    out = args.out
    selftest = Selftest(out, args.rule)

    # Run's markers as read
    good = [(args.rule, edge) for edge in edges]
    write_database(os.path.join(out, "good.lyrdb"), good)
    selftest.run("good", os.path.join(out, "good.lyrdb"), check_arguments, 0,
                 lambda output: f"all {len(edges)} judged markers" in output,
                 f"passes with {len(edges)} {args.rule} markers")

    # Three broken markers
    x0, y0, x1, y1 = edges[0]
    off_stripe = (x0, y0 + 0.192, x1, y1 + 0.192)
    x0, y0, x1, y1 = edges[1]
    other_supply = (x0, y0 + 0.384, x1, y1 + 0.384)
    bad = [(args.rule, off_stripe), (args.rule, other_supply), (OTHER_RULE, edges[2])] + good[3:]
    expected = {
        corner(args.rule, off_stripe): "on no nested SRAM pin",
        corner(args.rule, other_supply): "on no supply via of its net",
        corner(OTHER_RULE, edges[2]): "rule not allowed",
    }

    def exactly_these(output):
        found = unmatched(output)
        return found.keys() == expected.keys() and all(expected[key] in found[key] for key in expected)

    write_database(os.path.join(out, "bad.lyrdb"), bad)
    selftest.run("bad", os.path.join(out, "bad.lyrdb"), check_arguments, 1, exactly_these,
                 "fails on the marker off the stripe, the one on the other supply and the one of another rule")

    # Supply nets swapped in a copy of the partition DEF
    where = check_arguments.index("--partition-def") + 1
    text = open(check_arguments[where]).read()
    swapped, count = re.subn(r"\( \* (VDD|VSS) \)", lambda match: "( * " + SWAP[match.group(1)] + " )", text)
    if count != 2:
        sys.exit(f"drc_nested_pins_bad: {count} supply connections '( * VDD )' or '( * VSS )' in the partition DEF")
    open(os.path.join(out, "swapped.def"), "w").write(swapped)
    swapped_arguments = check_arguments[:where] + [os.path.join(out, "swapped.def")] + check_arguments[where + 1:]
    selftest.run("swapped", os.path.join(out, "good.lyrdb"), swapped_arguments, 1,
                 lambda output: len(unmatched(output)) == len(set(corner(args.rule, edge) for edge in edges))
                 and all("on no supply via of its net" in reason for reason in unmatched(output).values()),
                 f"fails on all {len(edges)} markers for want of a via of the pin's net")

    # Marker list and sign-off report
    stock = [(STOCK_RULE, edge) for edge in edges[:5]]
    listed = os.path.join(out, "listed.txt")
    write_list(listed, good + stock)
    for name, judged, status, wanted, expectation in (
            ("listed", len(good), 0, "PASS", "passes with its stock markers left out"),
            ("miscount", len(good) + 1, 1, "the report counts", "fails on the report's count")):
        report = os.path.join(out, f"{name}.json")
        write_report(report, args.rule, judged, len(stock))
        selftest.run(name, listed, check_arguments + ["--judged", report], status,
                     lambda output, wanted=wanted: wanted in output, expectation)
    selftest.run("unreported", listed, check_arguments + ["--judged", os.path.join(out, "no_report.json")], 1,
                 lambda output: "ERROR drc_nested_pins" in output, "fails for want of the report")

    # Made-up levels
    paths = write_synthetic(out, args.rule)
    made_up = ["--top-def", paths["syn_top.def"], "--partition-def", paths["syn_part.def"],
               "--lef", paths["syn_ram.lef"]]
    selftest.run("placed", paths["markers"], made_up + ["--partition-lef", paths["syn_part.lef"]], 0,
                 lambda output: "PASS" in output,
                 f"passes with its {len(SYNTHETIC_MARKERS)} markers in seven orientations")
    layers = [argument if argument != paths["syn_part.def"] else paths["syn_part_layers.def"] for argument in made_up]
    wanted = {corner(args.rule, edge): reason for edge, reason in LAYERS_MARKERS.items() if reason}
    selftest.run("layers", paths["layers_markers"], layers, 1,
                 lambda output: unmatched(output).keys() == wanted.keys()
                 and all(wanted[key] in reason for key, reason in unmatched(output).items()),
                 "fails on the M5 pin and on the via's M5 alone")
    shifted = os.path.join(out, "syn_part_shifted.lef")
    open(shifted, "w").write(SYNTHETIC_PARTITION_LEF.replace("ORIGIN 1 0 ;", "ORIGIN 0 0 ;"))
    selftest.run("shifted", paths["markers"], made_up + ["--partition-lef", shifted], 1,
                 lambda output: "differ from the DEF's DIEAREA" in output, "fails on the partition LEF's origin")

    # Unreadable and empty inputs
    garbled = os.path.join(out, "garbled.txt")
    write_list(garbled, good, odd_line="marker list continued on the next page")
    selftest.run("garbled", garbled, check_arguments, 1, lambda output: "can't parse" in output,
                 "fails on its odd line")
    write_database(os.path.join(out, "broken.lyrdb"), good, cut=True)
    selftest.run("broken", os.path.join(out, "broken.lyrdb"), check_arguments, 1,
                 lambda output: "ERROR drc_nested_pins" in output, "fails to read the database")
    write_database(os.path.join(out, "empty.lyrdb"), [])
    selftest.run("empty", os.path.join(out, "empty.lyrdb"), check_arguments, 1,
                 lambda output: "no judged marker" in output, "fails for want of a marker")

    return 1 if selftest.failures else 0


if __name__ == "__main__":
    sys.exit(main())
