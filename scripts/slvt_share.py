#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL|SRAM))\s+\\?\S+\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def count(path):
    flavors = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match:
                continue
            if PHYSICAL.match(match.group(1)):
                continue
            flavors[match.group(2)] += 1
    return flavors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--limit", type=float, default=28.0, help="percent of cells")
    args = parser.parse_args()

    failed = False
    for path in args.netlist:
        flavors = count(path)
        total = sum(flavors.values())
        if total == 0:
            print(f"FAIL {path}: no ASAP7 cell found")
            failed = True
            continue
        share = 100.0 * flavors["SL"] / total
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: {flavors['SL']} SLVT of {total} cells, {share:.1f}% (limit {args.limit}%)"
              f"; RVT {flavors['R']}, LVT {flavors['L']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
