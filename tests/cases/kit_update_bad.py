#!/usr/bin/env python3
# =====================================================================
# kit_update_bad.py  Faulty kit copies that the kit check must reject
# =====================================================================
"""Check that kit_update.py --check rejects each faulty kit copy.

usage: kit_update_bad.py --good DIR --work DIR [--kit DIR] [--jobs N]

DIR is a copy built by kit_update.py. Each case is a folder of links to
that copy with one file replaced by a faulty one and the manifest
pointing at the folder. The good copy and the unchanged linked folder
must pass; every faulty one must fail with its own message (exit 1).
Two more cases are links to the installed kit with one banned cell
renamed in one Liberty file, which the build must refuse (exit 2, no
manifest). A crash of the check, or a replaced text not found exactly
once, counts as a failed case.
"""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

ROOT   = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "kit_update.py")
NLDM   = os.path.join("lib", "NLDM")


class CaseError(Exception):
    pass


# ---------------------------------------------------------------------
# File helpers
# ---------------------------------------------------------------------
def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", newline="") as stream:
        return stream.read()


def write(path, text):
    os.remove(path)
    if path.endswith(".gz"):
        with open(path, "wb") as stream:
            stream.write(gzip.compress(text.encode(), mtime=0))
    else:
        with open(path, "w", newline="") as stream:
            stream.write(text)


def replace_once(text, old, new, where):
    count = len(re.findall(old, text, re.M))
    if count != 1:
        raise CaseError(f"{where}: {old!r} found {count} times")
    return re.sub(old, new, text, count=1, flags=re.M)


def scale_table(text, header, column, scale, where):
    """Scale one column of every DIST row in the tables whose header matches."""
    lines = text.split("\n")
    inside = False
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if line.startswith("Metal "):
            inside = re.fullmatch(header, line.strip()) is not None
        elif inside and len(words) == 4 and not line.startswith(("DIST", "END")):
            value = float(words[column])
            if value != 0.0:
                words[column] = format(value * scale, ".9g")
                lines[index] = " ".join(words)
                changed += 1
    if not changed:
        raise CaseError(f"{where}: no value in tables {header!r}")
    return "\n".join(lines)


# ---------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------
def missing_ban(folder):
    path = os.path.join(folder, NLDM, "asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz")
    text = replace_once(read(path), r"^(\s*cell \(AOI22xp33_ASAP7_75t_L\) \{\n)\s*dont_use : true ;\n", r"\1",
                        "AO LVT TT")
    write(path, text)


def extra_ban(folder):
    path = os.path.join(folder, NLDM, "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")
    text = replace_once(read(path), r"^(\s*cell \(XOR2x1_ASAP7_75t_R\) \{\n)", r"\1    dont_use : true ;\n",
                        "SIMPLE RVT SS")
    write(path, text)


def rules_old_c_m4(folder):
    path = os.path.join(folder, "rcx_patterns.rules")
    text = read(path)
    for column in (1, 2):
        text = scale_table(text, r"Metal 4 (OVER|UNDER|DIAGUNDER|OVERUNDER)\b.*", column, 1 / 1.10, "rules M4")
    write(path, text)


def rules_r_m3(folder):
    path = os.path.join(folder, "rcx_patterns.rules")
    write(path, scale_table(read(path), r"Metal 3 RESOVER \d+", 3, 1.05, "rules M3"))


def rules_c_m8(folder):
    path = os.path.join(folder, "rcx_patterns.rules")
    write(path, scale_table(read(path), r"Metal 8 OVER\b.*", 2, 1.10, "rules M8"))


def set_rc_old_c_m6(folder):
    path = os.path.join(folder, "setRC.tcl")
    write(path, replace_once(read(path), r"^(set_layer_rc -layer M6 .*-capacitance )\S+",
                             r"\g<1>1.76146E-01", "setRC M6"))


def set_rc_r_m2(folder):
    path = os.path.join(folder, "setRC.tcl")
    write(path, replace_once(read(path), r"^(set_layer_rc -layer M2 -resistance )\S+",
                             r"\g<1>5.085421E-02", "setRC M2"))


def short_list(folder):
    path = os.path.join(folder, "banned_cells.txt")
    write(path, replace_once(read(path), r"^XOR2xp5_ASAP7_75t_SL\n", "", "banned list"))


def kit_lacks_aoi22(folder):
    path = os.path.join(folder, NLDM, "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz")
    write(path, replace_once(read(path), r"^(\s*cell \()AOI22xp33(_ASAP7_75t_R\) \{)", r"\1AOI22xp34\2", "AO RVT SS"))


def kit_lacks_xnor(folder):
    path = os.path.join(folder, NLDM, "asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz")
    write(path, replace_once(read(path), r"^(\s*cell \()XNOR2xp5(_ASAP7_75t_L\) \{)", r"\1XNOR2xp6\2", "SIMPLE LVT TT"))


# Faults of the installed kit, which the build must refuse
KIT_CASES = [
    ("kit_lacks_aoi22", kit_lacks_aoi22, "lacks AOI22xp33, which other AO files ban"),
    ("kit_lacks_xnor",  kit_lacks_xnor,  "asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz: XNOR2xp5 is missing"),
]

# Case name, fault, message the check must print (None: must pass)
CASES = [
    ("linked_copy",      None,            None),
    ("missing_ban",      missing_ban,     "banned but not dont_use: AOI22xp33_ASAP7_75t_L"),
    ("extra_ban",        extra_ban,       "newly dont_use but not banned: XOR2x1_ASAP7_75t_R"),
    ("rules_old_c_m4",   rules_old_c_m4,  "M4 OVER capacitance ratio 1.000000, expected 1.10"),
    ("rules_r_m3",       rules_r_m3,      "M3 RESOVER resistance ratio 1.050000"),
    ("rules_c_m8",       rules_c_m8,      "M8 OVER capacitance ratio 1.100000, expected 1.00"),
    ("set_rc_old_c_m6",  set_rc_old_c_m6, "set_layer_rc M6 C ratio 1.000000, expected 1.10"),
    ("set_rc_r_m2",      set_rc_r_m2,     "set_layer_rc M2 R ratio 1.100000, expected 1.00"),
    ("short_list",       short_list,      "does not list exactly the 81 banned cells"),
]


# ---------------------------------------------------------------------
# Linked copies
# ---------------------------------------------------------------------
def linked_copy(good, folder):
    """A folder of links to the good copy, with its own manifest."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.join(folder, NLDM))
    for entry in os.listdir(good):
        if entry not in ("lib", "manifest.json"):
            os.symlink(os.path.realpath(os.path.join(good, entry)), os.path.join(folder, entry))
    for entry in os.listdir(os.path.join(good, NLDM)):
        os.symlink(os.path.realpath(os.path.join(good, NLDM, entry)), os.path.join(folder, NLDM, entry))

    manifest = json.load(open(os.path.join(good, "manifest.json")))

    def moved(value):
        if isinstance(value, str) and value.startswith(good.rstrip("/")):
            return folder + value[len(good.rstrip("/")):]
        if isinstance(value, list):
            return [moved(item) for item in value]
        if isinstance(value, dict):
            return {key: moved(item) for key, item in value.items()}
        return value

    with open(os.path.join(folder, "manifest.json"), "w") as stream:
        json.dump(moved(manifest), stream, indent=2)


def linked_kit(kit, folder):
    """A folder of links to the installed kit."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.join(folder, NLDM))
    for entry in os.listdir(kit):
        if entry != "lib":
            os.symlink(os.path.realpath(os.path.join(kit, entry)), os.path.join(folder, entry))
    for entry in os.listdir(os.path.join(kit, NLDM)):
        os.symlink(os.path.realpath(os.path.join(kit, NLDM, entry)), os.path.join(folder, NLDM, entry))


def run_build(kit, out, jobs, log):
    command = [sys.executable, SCRIPT, "--kit", kit, "--out", out, "--jobs", str(jobs)]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def run_check(folder, kit, jobs, log):
    command = [sys.executable, SCRIPT, "--check", folder, "--jobs", str(jobs)] + (["--kit", kit] if kit else [])
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--good", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    passed = failed = 0

    # Good copy
    code, output = run_check(args.good, args.kit, args.jobs, os.path.join(args.work, "good.log"))
    if code == 0:
        print("kit_update_bad: good copy accepted")
        passed += 1
    else:
        print(f"kit_update_bad: FAIL good copy rejected (exit {code}), see {args.work}/good.log")
        failed += 1

    # Faulty copies
    for name, fault, message in CASES:
        folder = os.path.join(args.work, name)
        try:
            linked_copy(args.good, folder)
            if fault:
                fault(folder)
        except (CaseError, OSError, ValueError) as error:
            print(f"kit_update_bad: FAIL {name} not made: {error}")
            failed += 1
            continue
        code, output = run_check(folder, args.kit, args.jobs, os.path.join(args.work, name + ".log"))
        if message is None:
            good = code == 0
            verdict = "accepted" if good else f"rejected (exit {code})"
        else:
            good = code == 1 and message in output
            verdict = f"rejected: {message}" if good else f"exit {code}, message {message!r} {'seen' if message in output else 'not seen'}"
        print(f"kit_update_bad: {'' if good else 'FAIL '}{name} {verdict}")
        passed += good
        failed += not good

    # Faulty kits
    kit = args.kit or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    for name, fault, message in KIT_CASES:
        folder = os.path.join(args.work, name)
        out = os.path.join(args.work, name + ".out")
        try:
            linked_kit(kit, folder)
            fault(folder)
            if os.path.isdir(out):
                shutil.rmtree(out)
        except (CaseError, OSError, ValueError) as error:
            print(f"kit_update_bad: FAIL {name} not made: {error}")
            failed += 1
            continue
        code, output = run_build(folder, out, args.jobs, os.path.join(args.work, name + ".log"))
        good = code == 2 and message in output and not os.path.exists(os.path.join(out, "manifest.json"))
        verdict = f"refused: {message}" if good else f"exit {code}, message {message!r} {'seen' if message in output else 'not seen'}"
        print(f"kit_update_bad: {'' if good else 'FAIL '}{name} {verdict}")
        passed += good
        failed += not good

    print(f"kit_update_bad: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
