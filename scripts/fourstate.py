#!/usr/bin/env python3
"""Four-state simulation after reset, on the RTL or a netlist."""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, fail, parse_netlists, used_cells, write_cell_models, write_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCHES = {"dda_tile": "tests/fourstate/dda_tile_fourstate_tb.sv", "dda_cluster": "tests/fourstate/dda_cluster_fourstate_tb.sv"}
DESIGNS = {"dda_tile": "designs/dda_tile.json", "dda_cluster": "design.json"}
MEMORY_MODELS = sorted((ROOT / "rtl/models").glob("*.sv"))


def rtl_sources(top):
    files = json.loads((ROOT / DESIGNS[top]).read_text())["files"]
    return [ROOT / name for name in files] + [ROOT / "tb/models/ICGx1_ASAP7_75t_R.v"]


def netlist_sources(top, paths, work):
    """Netlists with the models of their cells."""
    netlists = []
    for source in paths:
        if source.suffix == ".odb":
            netlist = work / f"{source.stem}_{len(netlists)}.v"
            print(f"fourstate: writing {netlist.name} from {source}", flush=True)
            write_netlist(source, netlist)
            source = netlist
        netlists.append(source)
    modules = parse_netlists(netlists)
    if top not in modules:
        fail(f"no module {top} in {' '.join(map(str, netlists))}")
    cells = work / "cells.v"
    write_cell_models(used_cells(modules), cells, Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell",
                      MEMORY_MODELS)
    return [cells, *netlists]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=sorted(BENCHES))
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of the design file")
    parser.add_argument("--out", help="work folder (default build/dft/fourstate_TOP_rtl or _netlist)")
    parser.add_argument("netlists", nargs="*", help="netlists (.v) or layout databases (.odb), top first")
    arguments = parser.parse_args()
    if arguments.rtl == bool(arguments.netlists):
        fail("give either --rtl or netlists")
    view = "rtl" if arguments.rtl else "netlist"
    work = Path(arguments.out or ROOT / f"build/dft/fourstate_{arguments.top}_{view}")
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")

    # Sources of the chosen view
    paths = [Path(name) for name in arguments.netlists]
    for path in paths:
        if not path.is_file():
            fail(f"missing {path}")
    sources = rtl_sources(arguments.top) if arguments.rtl else netlist_sources(arguments.top, paths, work)
    if arguments.top == "dda_cluster":
        sources += MEMORY_MODELS
    print(f"fourstate: {arguments.top} {view}, {len(sources)} source files", flush=True)

    # Compile and run
    binary = work / "fourstate.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "fourstate_tb", str(ROOT / BENCHES[arguments.top]),
               *map(str, sources)]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "error" in line]
        fail(f"iverilog could not read the {view} ({len(errors)} errors, see {work / 'compile.log'}): {errors[:1]}")
    verdict = None
    with open(work / "simulation.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(binary)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("fourstate:"):
                print(line.rstrip(), flush=True)
            if line.startswith("FOURSTATE "):
                verdict = line.strip()[len("FOURSTATE "):]
        process.wait()
    seconds = time.time() - started
    if process.returncode != 0 or verdict != "PASS":
        print(f"FOURSTATE FAIL: {arguments.top} {view}, {verdict or 'no verdict from the bench'}, {seconds:.0f} s")
        return 1
    print(f"FOURSTATE PASS: {arguments.top} {view}, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FOURSTATE FAIL: {error}")
        sys.exit(1)
