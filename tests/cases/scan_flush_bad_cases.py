#!/usr/bin/env python3
# =====================================================================
# scan_flush_bad_cases.py  Broken chains files and netlists for the flush
# =====================================================================
"""Write copies of a scan netlist and its chains file that the flush must fail.

usage: scan_flush_bad_cases.py --netlist NETLIST.v --chains CHAINS.json --out FOLDER

Each case leaves FOLDER/NAME.case, a shell fragment with the case's name,
its netlist and chains file, and the scan_out bits whose chains must fail.
"""

import argparse
import copy
import json
import os
import shutil
import re
import sys


def fail(message):
    sys.exit(f"scan_flush_bad_cases: {message}")


def write_case(out, name, netlist, chains, failing):
    with open(os.path.join(out, f"{name}.case"), "w") as case:
        case.write(f"NAME={name}\nNETLIST={netlist}\nCHAINS={chains}\nFAILING='{' '.join(map(str, failing))}'\n")


def plain_name(database_name):
    return re.sub(r"\\(.)", r"\1", database_name)


def scan_input(text, flop):
    """Span of the net on the SI pin of the named instance."""
    name = plain_name(flop)
    for written in (re.escape("\\" + name) + r"\s", re.escape(name) + r"\s"):
        match = re.search(r"^\s*\w+\s+" + written + r"\s*\((.*?)\);", text, flags=re.S | re.M)
        if match:
            pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
            if not pin:
                fail(f"instance {name} has no SI connection")
            return match.start(1) + pin.start(1), match.start(1) + pin.end(1)
    fail(f"no instance {name} in the netlist")


def set_inversion(chain):
    chain["length"] = len(chain["flops"])
    chain["inversions"] = chain["length"]
    chain["output_inverted"] = chain["length"] % 2 == 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for old in os.listdir(args.out):
        path = os.path.join(args.out, old)
        if os.path.isdir(path):
            shutil.rmtree(path)
        else:
            os.remove(path)
    data = json.load(open(args.chains))
    chains = data["chains"]
    if len(chains) < 8 or min(len(chain["flops"]) for chain in chains) < 30:
        fail("the cases need at least 8 chains of 30 flops")

    # Chain 5 said to invert where it does not, or the other way round
    flipped = copy.deepcopy(data)
    flipped["chains"][5]["output_inverted"] = not flipped["chains"][5]["output_inverted"]
    path = os.path.join(args.out, "inversion_flipped.json")
    json.dump(flipped, open(path, "w"), indent=2)
    write_case(args.out, "inversion_flipped", args.netlist, path, [5])

    # The last flop of chain 4 listed as the first of chain 5, so both
    # lengths in the file are one off
    moved = copy.deepcopy(data)
    moved["chains"][5]["flops"].insert(0, moved["chains"][4]["flops"].pop())
    set_inversion(moved["chains"][4])
    set_inversion(moved["chains"][5])
    path = os.path.join(args.out, "flop_moved.json")
    json.dump(moved, open(path, "w"), indent=2)
    write_case(args.out, "flop_moved", args.netlist, path, [4, 5])

    # Scan inputs of flop 10 of chain 2 and flop 20 of chain 7 swapped in
    # the netlist, so chain 2's input reaches scan_out[7] after 330 flops
    # and chain 7's reaches scan_out[2] after 350
    text = open(args.netlist).read()
    first = scan_input(text, chains[2]["flops"][10])
    second = scan_input(text, chains[7]["flops"][20])
    low, high = sorted([first, second])
    swapped = (text[:low[0]] + text[high[0]:high[1]] + text[low[1]:high[0]]
               + text[low[0]:low[1]] + text[high[1]:])
    path = os.path.join(args.out, "scan_inputs_swapped.v")
    open(path, "w").write(swapped)
    write_case(args.out, "scan_inputs_swapped", path, args.chains, [2, 7])

    print(f"scan_flush_bad_cases: 3 cases in {args.out}")


if __name__ == "__main__":
    main()
