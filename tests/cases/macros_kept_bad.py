#!/usr/bin/env python3
# =====================================================================
# macros_kept_bad.py  Bad ECO DEFs for the macro placement check
# =====================================================================
"""Write altered copies of a placed DEF and run the macro check on each.

usage: macros_kept_bad.py --def PLACED.def --level NAME --lef FILE.lef [FILE.lef ..] --out FOLDER
                          [--masters REGEX]

The DEF stands for the frozen layout, and each copy for an ECO of it.
The macros are found by their master (REGEX, fakeram or adm_bank by
default), apart from the LEF classes that the check reads. Every case
must end with its expected exit code (0 pass, 1 fail, 2 input not read)
and print the expected line. A copy is deleted once its case has ended
as expected. The script exits 1 when any case does not.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_macros_kept.py")

SITE_UM = 0.054


# ---------------------------------------------------------------------
# DEF edits
# ---------------------------------------------------------------------
class Placed:
    def __init__(self, path, masters):
        self.text = open(path).read()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        count = re.search(r"^COMPONENTS\s+(\d+)\s*;", self.text, re.M)
        if not units or not count:
            raise SystemExit(f"macros_kept_bad: {path} has no UNITS or COMPONENTS line")
        self.units = int(units.group(1))
        self.count = count
        line = re.compile(rf"^(\s*- )(\S+) ({masters}) \+ (FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;$", re.M)
        self.macros = list(line.finditer(self.text, count.end()))
        if len(self.macros) < 2:
            raise SystemExit(f"macros_kept_bad: {path} has fewer than two placed macros of {masters}")

    def macro(self, orient=None):
        return next(m for m in self.macros if orient is None or m.group(7) == orient)

    def edit(self, changes, count_change=0):
        """changes: (match, new line text or None to drop the line)."""
        text = self.text
        for match, line in sorted(changes, key=lambda change: -change[0].start()):
            end = match.end() + 1 if line is None else match.end()
            text = text[:match.start()] + (line or "") + text[end:]
        if count_change:
            declared = int(self.count.group(1)) + count_change
            text = text[:self.count.start()] + f"COMPONENTS {declared} ;" + text[self.count.end():]
        return text


def line_of(match, name=None, master=None, status=None, x=None, y=None, orient=None):
    return (f"{match.group(1)}{name or match.group(2)} {master or match.group(3)} + {status or match.group(4)} "
            f"( {match.group(5) if x is None else x} {match.group(6) if y is None else y} ) "
            f"{orient or match.group(7)} ;")


# ---------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------
def write_cases(placed, base, lefs, level, out):
    """(name, frozen, eco, lefs, level, expected exit, expected output regex)."""
    cases = []

    def write(name, text):
        path = os.path.join(out, name)
        open(path, "w").write(text)
        return path

    def case(name, code, expect, eco, frozen=base, lef=lefs, design=level):
        cases.append((name, frozen, eco, lef, design, code, expect))

    first = placed.macro()
    name, x, y = first.group(2), int(first.group(5)), int(first.group(6))
    site = round(SITE_UM * placed.units)
    other = next(m for m in placed.macros if m.group(3) != first.group(3)) \
        if len({m.group(3) for m in placed.macros}) > 1 else None
    flips = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}

    # The layout itself and harmless rewrites of it
    case("unchanged", 0, r"^PASS  macros kept", base)
    scaled = [(m, line_of(m, x=2 * int(m.group(5)), y=2 * int(m.group(6)))) for m in placed.macros]
    doubled = placed.edit(scaled).replace(f"UNITS DISTANCE MICRONS {placed.units} ;",
                                          f"UNITS DISTANCE MICRONS {2 * placed.units} ;", 1)
    case("units_doubled", 0, r"^PASS  macros kept", write("units_doubled.def", doubled))
    split = (f"{first.group(1)}{name}\n      {first.group(3)}\n      + {first.group(4)} ({x} {y}) "
             f"{first.group(7)}\n      + SOURCE DIST ;")
    case("statement_on_four_lines", 0, r"^PASS  macros kept", write("four_lines.def", placed.edit([(first, split)])))

    # One macro changed
    case("moved_one_site_x", 1, rf"moved\s+{re.escape(name)} ",
         write("moved_x.def", placed.edit([(first, line_of(first, x=x + site))])))
    last = placed.macros[-1]
    case("last_macro_moved_one_site_x", 1, rf"moved\s+{re.escape(last.group(2))} ",
         write("moved_last.def", placed.edit([(last, line_of(last, x=int(last.group(5)) + site))])))
    case("moved_one_unit_y", 1, rf"moved\s+{re.escape(name)} ",
         write("moved_y.def", placed.edit([(first, line_of(first, y=y - 1))])))
    half = placed.edit([(first, line_of(first, x=2 * x + 1, y=2 * y))] + scaled[1:])
    half = half.replace(f"UNITS DISTANCE MICRONS {placed.units} ;", f"UNITS DISTANCE MICRONS {2 * placed.units} ;", 1)
    case("moved_half_unit_at_double_units", 1, rf"moved\s+{re.escape(name)} ", write("moved_half.def", half))
    case("orientation_flipped", 1, rf"turned\s+{re.escape(name)} ",
         write("flipped.def", placed.edit([(first, line_of(first, orient=flips[first.group(7)]))])))
    case("orientation_rotated", 1, rf"turned\s+{re.escape(name)} ",
         write("rotated.def", placed.edit([(first, line_of(first, orient="E"))])))
    case("status_placed", 1, rf"status\s+{re.escape(name)} is {first.group(4)} in the frozen DEF, PLACED",
         write("placed.def", placed.edit([(first, line_of(first, status="PLACED"))])))
    firm = "FIRM" if first.group(4) == "FIXED" else "FIXED"
    case("status_changed", 1, rf"status\s+{re.escape(name)} ",
         write("status.def", placed.edit([(first, line_of(first, status=firm))])))
    if other:
        swapped = rf"master\s+{re.escape(name)} is {first.group(3)} in the frozen DEF, {other.group(3)}"
        case("master_swapped", 1, swapped,
             write("master.def", placed.edit([(first, line_of(first, master=other.group(3)))])))
    case("master_made_a_cell", 1, rf"master\s+{re.escape(name)} is {first.group(3)} in the frozen DEF, TAPCELL",
         write("cell.def", placed.edit([(first, line_of(first, master="TAPCELL_ASAP7_75t_R"))])))
    case("macro_removed", 1, rf"removed\s+{re.escape(name)} ",
         write("removed.def", placed.edit([(first, None)], -1)))
    case("macro_added", 1, r"added\s+u_extra_macro ",
         write("added.def", placed.edit([(first, line_of(first) + "\n" + line_of(first, name="u_extra_macro",
                                                                                y=y + 100 * site))], 1)))
    case("macro_renamed", 1, r"1 added, 1 removed",
         write("renamed.def", placed.edit([(first, line_of(first, name=name + "_eco"))])))

    # The frozen layout itself not fixed
    loose = write("frozen_placed.def", placed.edit([(first, line_of(first, status="PLACED"))]))
    case("frozen_not_fixed", 1, rf"status\s+{re.escape(name)} is PLACED in the frozen DEF, not FIXED", loose,
         frozen=loose)

    # Inputs that can't be read
    case("eco_missing", 2, r"No such file", os.path.join(out, "missing.def"))
    case("no_end_components", 2, r"no END COMPONENTS",
         write("open.def", placed.text[:placed.text.index("END COMPONENTS")]))
    case("count_differs", 2, r"COMPONENTS declares", write("count.def", placed.edit([], 1)))
    case("placement_unparsed", 2, r"unparsed placement",
         write("unparsed.def", placed.edit([(first, f"{first.group(1)}{name} {first.group(3)} + FIXED ( {x} ) N ;")])))
    case("orientation_unknown", 2, r"unparsed placement",
         write("orient.def", placed.edit([(first, line_of(first, orient="NE"))])))
    case("statement_without_dash", 2, r"unparsed component",
         write("dash.def", placed.edit([(first, f"    {name} {first.group(3)} + FIXED ( {x} {y} ) N ;")])))
    case("component_twice", 2, rf"component {re.escape(name)} twice",
         write("twice.def", placed.edit([(first, line_of(first) + "\n" + line_of(first))], 1)))
    case("other_design", 2, r"DESIGN is", base, design=level + "_other")
    macro_lefs = [path for path in lefs if re.search(r"fakeram|adm_bank", os.path.basename(path))]
    cell_lefs = [path for path in lefs if path not in macro_lefs]
    case("macro_lef_left_out", 2, r"masters in no LEF", base, lef=cell_lefs)
    core = write("core.lef", "".join(f"MACRO {master}\n  CLASS CORE ;\n  SIZE 1 BY 1 ;\nEND {master}\n\n"
                                     for master in sorted({m.group(3) for m in placed.macros})))
    case("lef_class_conflict", 2, r"another LEF gives CLASS", base, lef=lefs + [core])
    case("macros_as_cells", 2, r"no component of a CLASS BLOCK", base, lef=cell_lefs + [core])
    bare = write("bare.def", placed.edit([(m, None) for m in placed.macros], -len(placed.macros)))
    case("no_macro_in_frozen", 2, r"no component of a CLASS BLOCK", bare, frozen=bare)
    case("lef_missing", 2, r"No such file", base, lef=lefs + [os.path.join(out, "missing.lef")])
    case("not_a_def", 2, r"no UNITS", write("text.def", "not a DEF\n"))
    return cases


# ---------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--masters", default=r"fakeram\S*|adm_bank")
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    placed = Placed(args.def_path, args.masters)
    passed = failed = 0
    for name, frozen, eco, lefs, level, expected, pattern in write_cases(placed, args.def_path, args.lef,
                                                                         args.level, args.out):
        command = [sys.executable, CHECK, "--level", level, "--frozen", frozen, "--eco", eco, "--lef"] + lefs
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        open(os.path.join(args.out, f"{name}.log"), "w").write(" ".join(command) + "\n\n" + output)
        problems = []
        if result.returncode != expected:
            problems.append(f"exit {result.returncode}, expected {expected}")
        if not re.search(pattern, output, re.M):
            problems.append(f"no line matching '{pattern}'")
        if expected != 2 and not re.search(r"^(PASS|FAIL)  macros kept", output, re.M):
            problems.append("no verdict line")
        if problems:
            failed += 1
            print(f"selftest: {name}: FAIL, {'; '.join(problems)}")
            print("  " + "\n  ".join(output.rstrip().splitlines()[-6:]))
            continue
        passed += 1
        print(f"selftest: {name}: exit {expected} as expected")
        for path in (frozen, eco):
            if path != args.def_path and path.startswith(args.out) and os.path.exists(path):
                os.remove(path)
    print(f"macros kept selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
