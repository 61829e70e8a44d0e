#!/usr/bin/env python3
# Flat timing self-test

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flat"
SCRIPT = ROOT / "scripts" / "flat_timing.py"


def run(name, folder, extra, outcome, needles):
    """Run the script on the small case; True if it ends as expected and prints each needle."""
    command = [sys.executable, str(SCRIPT),
               "--top-netlist", str(CASES / "flat_top.v"),
               "--block-netlist", str(CASES / "flat_block.v"),
               "--top-spef", f"slow={CASES / 'flat_top.spef'}", f"fast={CASES / 'flat_top.spef'}",
               "--design", "flat_top",
               "--instances", "u_tile0", "u_tile1",
               "--sdc", str(CASES / "flat.sdc"),
               "--out", str(folder / name)] + extra
    if "--block-spef" not in extra:
        command += ["--block-spef", f"slow={CASES / 'flat_block.spef'}", f"fast={CASES / 'flat_block.spef'}"]
    print(f"{name}: running", flush=True)
    process = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    output = process.stdout + process.stderr
    (folder / f"{name}.out").write_text(output)
    got = "pass" if process.returncode == 0 else "fail"
    missing = [needle for needle in needles if needle not in output]
    if got != outcome or missing:
        print(output)
        print(f"FAIL {name}: expected {outcome}, got {got}" + (f", without '{missing[0]}'" if missing else ""))
        return False
    shown = [line.strip() for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]
    print(f"pass {name}: {got} as expected; {shown[0] if shown else ''}")
    return True


def main():
    parser = argparse.ArgumentParser(description="flat timing script on a two-tile netlist, good and bad")
    parser.add_argument("--out", default="build/flat_timing_test")
    args = parser.parse_args()
    folder = (ROOT / args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    results = []

    # Pass the good case at both corners
    results.append(run("good", folder, ["--modes", "func"], "pass",
                       ["2 passed, 0 failed", "5 drivers without a load excused"]))

    # Drop one net of the block's SPEF
    spef = (CASES / "flat_block.spef").read_text()
    dropped = re.sub(r"^\*D_NET \*5 .*?^\*END\n\n", "", spef, count=1, flags=re.M | re.S)
    if dropped == spef:
        print("FAIL dropped_net: net2 is not in the block SPEF")
        return 1
    (folder / "flat_block_dropped.spef").write_text(dropped)
    results.append(run("dropped_net", folder,
                       ["--modes", "func", "--corners", "slow",
                        "--block-spef", f"slow={folder / 'flat_block_dropped.spef'}"], "fail",
                       ["2 routed drivers without parasitics", "u_tile0/u_sub\\/state/QN (1 load)"]))

    # Read the top's SPEF for the tiles
    results.append(run("wrong_spef", folder,
                       ["--modes", "func", "--corners", "slow", "--block-spef", f"slow={CASES / 'flat_top.spef'}"], "fail",
                       ["u_tile0 is a flat_block, but the block parasitics are of flat_top"]))

    # Leave an input without a delay
    results.append(run("unconstrained", folder, ["--modes", "open", "--corners", "slow"], "fail",
                       ["1 unconstrained endpoints (launch/D (no check))"]))

    # Compare with hierarchical slack that is off
    results.append(run("compare_off", folder,
                       ["--modes", "func", "--corners", "slow", "--compare", str(CASES / "hier_paths.tsv")], "fail",
                       ["4 tile paths to compare", "u_tile0/q_out -> u_tile1/d_in | u_tile1/u_sub/state/D",
                        "4 of 4 paths differ from the hierarchical slack by more than 10 ps"]))

    # Compare with hierarchical slack 4 ps from the flat slack
    table = folder / "compare_off" / "compare_func_slow.tsv"
    rows = []
    if table.is_file():
        for line in table.read_text().splitlines()[1:]:
            check, start, end, _, _, flat = line.split("\t")[:6]
            kind = "max\tsetup" if check == "setup" else "min\thold"
            rows.append(f"slack\t{kind}\t0\t{float(flat) - 0.004:.6f}\t{end}\t{start}\n")
    (folder / "hier_paths_near.tsv").write_text("".join(rows))
    results.append(run("compare_near", folder,
                       ["--modes", "func", "--corners", "slow", "--compare", str(folder / "hier_paths_near.tsv")], "pass",
                       ["4 tile paths to compare", "1 passed, 0 failed"]))

    # Source the sign-off's constraints in place of the project's
    results.append(run("constraints", folder,
                       ["--modes", "func", "--corners", "slow", "--constraints", str(CASES / "flat_effective.sdc")],
                       "pass", ["func slow: constraints from", "setup 0.566"]))

    # Name sign-off constraints that are not there
    results.append(run("constraints_missing", folder,
                       ["--modes", "func", "--corners", "slow", "--constraints", str(folder / "none_{mode}_{corner}.sdc")],
                       "fail", ["missing sign-off constraints", "none_func_SS.sdc"]))

    print(f"{sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
