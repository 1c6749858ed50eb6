#!/usr/bin/env python3
# =====================================================================
# eco_equiv.py  eqcheck of an ECO netlist against the frozen one
# =====================================================================
"""Prove a patched gate-level netlist equal to the frozen netlist.

usage: eco_equiv.py --top NAME --golden FROZEN.v --candidate PATCHED.v
                    --work DIR --clock NAME.. --lib LIBERTY.. [--wall S]

Both netlists hold the same scan chains, so registers are paired one to
one with every pin compared, scan included, and no input is held. Tap,
filler and decap cells are dropped from both copies, and the macros are
boxes compared at their pins. Only exit 0 of eqcheck passes.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def copy_netlist(source, target):
    """Copy without physical-only cells; returns how many were dropped."""
    try:
        statements = open(source).read().split(";")
    except OSError as error:
        sys.exit(f"eco_equiv: {error}")
    kept = []
    dropped = 0
    for statement in statements:
        words = statement.split()
        if words and PHYSICAL_CELL.match(words[0]):
            dropped += 1
            continue
        kept.append(statement)
    open(target, "w").write(";".join(kept))
    return dropped


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses paths through a link and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(name) for name in args.lib]
    for lib in libs:
        if not os.path.isfile(lib):
            sys.exit(f"eco_equiv: no Liberty file {lib}")

    dropped_golden = copy_netlist(args.golden, os.path.join(inputs, "frozen.v"))
    dropped_candidate = copy_netlist(args.candidate, os.path.join(inputs, "patched.v"))

    job = [
        "input_paths: ['in/frozen.v', 'in/patched.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "registers: paired",
        f"clock: {quoted(args.clock)}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    print(f"eco_equiv: {args.top}: {args.candidate} against {args.golden}")
    print(f"eco_equiv: {dropped_golden} and {dropped_candidate} physical cells dropped; registers paired")
    start = time.time()
    with open(os.path.join(work, "run.log"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    verdict = ""
    for line in open(os.path.join(work, "run.log")):
        if "Verdict:" in line:
            verdict = line.split("Verdict:", 1)[1].strip()
    print(f"eco_equiv: exit {result.returncode} after {seconds:.0f} s: "
          f"{verdict or 'no verdict, see ' + work + '/run.log'}")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
