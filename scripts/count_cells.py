#!/usr/bin/env python3
"""Cell count and area of a synthesized design from the Yosys statistics."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: count_cells.py SYNTH_STAT TOP")
    report, top = sys.argv[1], sys.argv[2]
    text = open(report).read()

    # Totals with submodules, else the flat module's own count
    hierarchy = text.split("=== design hierarchy ===")
    section = hierarchy[-1] if len(hierarchy) > 1 else text.split(f"=== {top} ===")[-1]
    pattern = rf"^\s+(\d+)\s+([0-9.E+]+)\s+{re.escape(top)}$" if len(hierarchy) > 1 else r"^\s+(\d+)\s+([0-9.E+]+)\s+cells$"
    match = re.search(pattern, section, re.M)
    if not match:
        sys.exit(f"count_cells.py: no cell total for {top} in {report}")
    area = re.search(r"Chip area for top module '\\" + re.escape(top) + r"': ([0-9.]+)", text)
    if not area:
        sys.exit(f"count_cells.py: no area for {top} in {report}")
    print(f"{top}: {int(match.group(1))} cells, {float(area.group(1)):.0f} um2")


if __name__ == "__main__":
    main()
