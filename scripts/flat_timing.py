#!/usr/bin/env python3
# Flat timing of the cluster and its tiles

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
PARTS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
         ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
CORNERS = {"slow": "SS", "fast": "FF"}
MACROS = ("fakeram_256x64", "fakeram7_128x64", "fakeram_256x128")
INSTANCES = [f"u_tile{index}" for index in range(8)]

# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA, so
# its registers would go untimed in shift mode; the condition on its
# falling-only arc is dropped in a run-time copy of the library.
ICG_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


class Failure(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {what}: {path}")
    return path


def flavours(netlists):
    text = " ".join(path.read_text(errors="replace") for path in netlists)
    found = ["RVT"]
    for suffix, name in (("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        if re.search(rf"_ASAP7_75t_{suffix}\b", text):
            found.append(name)
    return found


def libraries(corner, vts, folder):
    stem = CORNERS[corner]
    paths = []
    for vt in vts:
        for part, end in PARTS:
            path = need(PLATFORM / f"asap7sc7p5t_{part}_{vt}_{stem}_nldm_{end}", f"{corner} Liberty")
            if part == "SEQ":
                text, count = ICG_CONDITION.subn(r"\1", path.read_text())
                if count:
                    path = folder / "liberty" / path.name
                    path.parent.mkdir(parents=True, exist_ok=True)
                    path.write_text(text)
            paths.append(path)
    # SRAMs have a typical view only
    paths += [need(PLATFORM / f"{macro}.lib", "SRAM Liberty") for macro in MACROS]
    return paths


def plain_divider(spef, folder):
    """The SPEF, or a copy with the divider '/' and literal slashes escaped.

    signoff writes a flat layout's parasitics with the divider '|' where
    names hold a slash; read under an instance path, sta then finds none of
    those nets, so the copy names them as its Verilog reader does.
    """
    with open(spef) as stream:
        head = "".join(stream.readline() for _ in range(12))
    if "*DIVIDER |" not in head:
        return spef
    copy = folder / "parasitics" / f"{spef.parent.parent.name}_{spef.name}"
    if copy.is_file() and copy.stat().st_mtime > spef.stat().st_mtime:
        return copy
    copy.parent.mkdir(parents=True, exist_ok=True)
    text = spef.read_text()
    start = text.index("*NAME_MAP") if "*NAME_MAP" in text else text.index("*D_NET")
    header = text[:start].replace("*DIVIDER |", "*DIVIDER /", 1)
    copy.write_text(header + text[start:].replace("/", "\\/"))
    return copy


def corner_files(args, corner):
    """Netlists and parasitics of both levels at the corner."""
    stem = CORNERS[corner]
    top_netlist = need(args.top_netlist or Path(args.top) / "layout" / "final.v", "top netlist")
    block_netlist = need(args.block_netlist or Path(args.block) / "layout" / "final.v", "tile netlist")
    given = dict(item.split("=", 1) for item in args.top_spef or [])
    top_spef = need(given.get(corner) or Path(args.top) / "parasitics" / f"{stem}.spef", f"top {corner} parasitics")
    given = dict(item.split("=", 1) for item in args.block_spef or [])
    block_spef = need(given.get(corner) or Path(args.block) / "parasitics" / f"{stem}.spef", f"tile {corner} parasitics")
    return top_netlist, block_netlist, top_spef, block_spef


def session(args, mode, corner, files, folder):
    top_netlist, block_netlist, top_spef, block_spef = files
    netlists = [block_netlist, top_netlist]
    libs = libraries(corner, flavours(netlists), folder)
    stem = folder / f"{mode}_{corner}"
    environment = dict(os.environ,
                       FLAT_LIBS=" ".join(map(str, libs)),
                       FLAT_NETLISTS=" ".join(map(str, netlists)),
                       FLAT_TOP=args.design,
                       FLAT_TOP_SPEF=str(top_spef),
                       FLAT_BLOCK_SPEF=str(block_spef),
                       FLAT_INSTANCES=" ".join(args.instances),
                       FLAT_SDC=str(need(args.sdc, "SDC")),
                       FLAT_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_PATHS=str(stem))
    log = stem.with_suffix(".log")
    with open(log, "w") as stream:
        subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "flat_timing.tcl")],
                       stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=args.root, timeout=3600)
    return read_log(log, mode, corner)


def read_log(log, mode, corner):
    text = log.read_text(errors="replace")
    result = {"mode": mode, "corner": corner, "log": log, "errors": []}
    result["errors"] += re.findall(r"^FLAT ERROR (.*)$", text, re.M)
    result["errors"] += [line for line in re.findall(r"^(Error.*)$", text, re.M)]
    result["errors"] += [line for line in re.findall(r"^(Warning.*(?:not found|unknown|no such|could not|ignored).*)$", text, re.M | re.I)]
    if "FLAT DONE" not in text:
        result["errors"].append("the session did not finish")
    for key in ("SETUP", "HOLD", "UNCONSTRAINED", "EXCUSED", "UNANNOTATED", "PARTIAL", "INSIDE_SETUP", "INSIDE_HOLD"):
        match = re.search(rf"^FLAT {key} (\S+)", text, re.M)
        result[key.lower()] = match[1] if match else None
    return result


def alone(args, mode, corner):
    """The tile's own setup and hold slack at the mode and corner, from its sign-off report."""
    path = Path(args.block or "") / "report.json"
    if not args.block or not path.is_file():
        return None, None
    figures = json.loads(path.read_text()).get("figures", {})
    found = []
    for kind in ("setup", "hold"):
        entry = figures.get(f"{kind}_slack_{mode}_{CORNERS[corner]}_ns")
        found.append(entry.get("value") if isinstance(entry, dict) else entry)
    return tuple(found)


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser(description="flat setup and hold of the cluster with every tile inside it")
    parser.add_argument("--top", help="the cluster's signoff folder (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--block", help="the tile's signoff folder (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--block-netlist", type=Path)
    parser.add_argument("--top-spef", nargs="*", metavar="CORNER=PATH")
    parser.add_argument("--block-spef", nargs="*", metavar="CORNER=PATH")
    parser.add_argument("--design", default="dda_cluster")
    parser.add_argument("--instances", nargs="*", default=INSTANCES)
    parser.add_argument("--sdc", default="flow/constraints/dda_cluster.sdc")
    parser.add_argument("--modes", nargs="*", default=["func", "shift"])
    parser.add_argument("--corners", nargs="*", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--hold-margin", type=float, default=0.0,
                        help="ns of hold slack that each mode and corner must keep")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", default="build/flat")
    args = parser.parse_args()
    if not (args.top or args.top_netlist) or not (args.block or args.block_netlist):
        parser.error("give --top or --top-netlist, and --block or --block-netlist")

    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    print(f"flat timing of {args.design} with {len(args.instances)} tiles, modes {' '.join(args.modes)}, corners {' '.join(args.corners)}")
    jobs = [(mode, corner) for corner in args.corners for mode in args.modes]
    try:
        files = {}
        for corner in args.corners:
            top_netlist, block_netlist, top_spef, block_spef = corner_files(args, corner)
            files[corner] = (top_netlist, block_netlist, plain_divider(top_spef, folder), plain_divider(block_spef, folder))
        with ThreadPoolExecutor(4) as pool:
            results = list(pool.map(lambda job: session(args, *job, files[job[1]], folder), jobs))
    except Failure as failure:
        print(f"FAIL flat timing: {failure}")
        return 1

    # Judge each mode and corner
    failed = 0
    lines = ["mode\tcorner\tsetup_ns\thold_ns\tunconstrained\tunannotated\tpartly_annotated"
             "\ttile_setup_flat_ns\ttile_hold_flat_ns\ttile_setup_alone_ns\ttile_hold_alone_ns\tverdict"]
    for result in results:
        setup, hold = number(result["setup"]), number(result["hold"])
        unconstrained, unannotated = number(result["unconstrained"]), number(result["unannotated"])
        partial = number(result["partial"])
        reasons = list(result["errors"])
        if setup is None or hold is None or unconstrained is None:
            reasons.append("no slack or endpoint count in the log")
        if setup is not None and setup < 0:
            reasons.append(f"setup slack {setup:.4f} ns")
        if hold is not None and hold < args.hold_margin:
            reasons.append(f"hold slack {hold:.4f} ns")
        if unconstrained:
            opened = re.findall(r"^FLAT OPEN (\S+)$", result["log"].read_text(), re.M)
            reasons.append(f"{unconstrained:.0f} unconstrained endpoints ({', '.join(opened[:3])})")
        if unannotated or partial:
            reasons.append(f"{unannotated or 0:.0f} drivers without parasitics, {partial or 0:.0f} in part")
        verdict = "FAIL" if reasons else "PASS"
        failed += bool(reasons)
        setup_alone, hold_alone = alone(args, result["mode"], result["corner"])
        lines.append("\t".join(map(str, (result["mode"], result["corner"], result["setup"], result["hold"],
                                           result["unconstrained"], result["unannotated"], result["partial"],
                                           result["inside_setup"], result["inside_hold"], setup_alone, hold_alone, verdict))))
        print(f"{verdict} {result['mode']} {result['corner']}: setup {result['setup']} ns, hold {result['hold']} ns"
              + (f" ({'; '.join(reasons[:4])})" if reasons else "") + f"; paths in {result['log'].with_suffix('')}.*.txt")
        print(f"  inside the tiles: setup {result['inside_setup']} ns, hold {result['inside_hold']} ns flat; "
              f"tile alone: setup {setup_alone if setup_alone is not None else 'not known'} ns, "
              f"hold {hold_alone if hold_alone is not None else 'not known'} ns")
    (folder / "summary.tsv").write_text("\n".join(lines) + "\n")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
