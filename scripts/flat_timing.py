#!/usr/bin/env python3
# Flat timing of the cluster and its tiles

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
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
    # Name the copy by its source's path, size and time
    status = spef.stat()
    key = hashlib.sha1(f"{spef.resolve()} {status.st_size} {status.st_mtime_ns}".encode()).hexdigest()[:10]
    copy = folder / "parasitics" / f"{spef.parent.parent.name}_{spef.stem}_{key}.spef"
    if copy.is_file():
        return copy
    copy.parent.mkdir(parents=True, exist_ok=True)
    text = spef.read_text()
    start = text.index("*NAME_MAP") if "*NAME_MAP" in text else text.index("*D_NET")
    header = text[:start].replace("*DIVIDER |", "*DIVIDER /", 1)
    partial = copy.with_suffix(".part")
    partial.write_text(header + text[start:].replace("/", "\\/"))
    os.replace(partial, copy)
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


def session(args, mode, corner, files, folder, paths, constraints):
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
    environment.pop("FLAT_COMPARE", None)
    environment.pop("FLAT_EFFECTIVE", None)
    if constraints:
        environment["FLAT_EFFECTIVE"] = str(constraints)
    if paths:
        request = stem.with_suffix(".compare_request.tsv")
        request.write_text("".join(f"{row['check']}\t{row['end']}\n" for row in paths))
        environment["FLAT_COMPARE"] = str(request)
    log = stem.with_suffix(".log")
    print(f"  {mode} {corner}: started, log {log}", flush=True)
    began = time.time()
    with open(log, "w") as stream:
        subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "flat_timing.tcl")],
                       stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=args.root, timeout=3600)
    print(f"  {mode} {corner}: finished in {time.time() - began:.0f} s", flush=True)
    return read_log(log, mode, corner)


def read_log(log, mode, corner):
    text = log.read_text(errors="replace")
    result = {"mode": mode, "corner": corner, "log": log, "errors": []}
    result["errors"] += re.findall(r"^FLAT ERROR (.*)$", text, re.M)
    result["errors"] += [line for line in re.findall(r"^(Error.*)$", text, re.M)]
    result["errors"] += [line for line in re.findall(r"^(Warning.*(?:not found|unknown|no such|could not|ignored).*)$", text, re.M | re.I)]
    if "FLAT DONE" not in text:
        result["errors"].append("the session did not finish")
    for key in ("SETUP", "HOLD", "UNCONSTRAINED", "EXCUSED", "UNANNOTATED", "SINGLE", "PARTIAL", "INSIDE_SETUP", "INSIDE_HOLD"):
        match = re.search(rf"^FLAT {key} (\S+)", text, re.M)
        result[key.lower()] = match[1] if match else None
    result["bare"] = re.findall(r"^FLAT BARE (.*)$", text, re.M)
    result["open"] = re.findall(r"^FLAT OPEN (.*)$", text, re.M)
    result["compare"] = {}
    for index, rest in re.findall(r"^FLAT COMPARE (\d+) (.*)$", text, re.M):
        result["compare"][int(index)] = rest.split(" ", 1)
    return result


def hierarchical_paths(path, instances, count):
    """The worst setup and hold paths of a sign-off path table that start or end at a tile pin."""
    prefixes = tuple(f"{instance}/" for instance in instances)
    rows = {"setup": [], "hold": []}
    for position, line in enumerate(need(path, "sign-off path table").read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise Failure(f"{path} line {position} is not a slack row: {line}")
        try:
            slack = float(fields[4])
        except ValueError:
            raise Failure(f"{path} line {position} has no slack: {line}")
        check = fields[2].split()[-1]
        if check in rows and (fields[5].startswith(prefixes) or fields[6].startswith(prefixes)):
            rows[check].append({"check": check, "slack": slack, "end": fields[5], "start": fields[6]})
    if not rows["setup"] and not rows["hold"]:
        raise Failure(f"{path} has no path to or from {', '.join(instances)}")
    return [row for check in ("setup", "hold") for row in sorted(rows[check], key=lambda row: row["slack"])[:count]]


def compare(result, paths, limit, folder):
    """Table of hierarchical against flat slack; the reasons that fail it."""
    reasons = []
    lines = ["check\tstart\thierarchical_end\thierarchical_ns\tflat_end\tflat_ns\tdifference_ps\tverdict"]
    print(f"  {result['mode']} {result['corner']}: hierarchical against flat slack (ns)")
    print(f"    {'check':6} {'hierarchical':>12} {'flat':>9} {'diff ps':>8}  start -> hierarchical end | flat end")
    over = 0
    for index, row in enumerate(paths):
        found = result["compare"].get(index)
        flat_end, flat = (found[0], number(found[1] if len(found) > 1 else None)) if found else ("none", None)
        if flat_end == "none" or flat is None:
            verdict = "missing"
            reasons.append(f"no flat path for {row['start']} to {row['end']}")
            difference = None
        else:
            difference = (flat - row["slack"]) * 1000
            verdict = "agree" if abs(difference) <= limit else "over"
            over += verdict == "over"
        shown = f"{difference:8.1f}" if difference is not None else "       -"
        print(f"    {row['check']:6} {row['slack']:12.4f} {flat if flat is not None else float('nan'):9.4f} {shown}  "
              f"{row['start']} -> {row['end']} | {flat_end} {'' if verdict == 'agree' else verdict}")
        lines.append("\t".join(map(str, (row["check"], row["start"], row["end"], row["slack"], flat_end, flat,
                                          "" if difference is None else f"{difference:.1f}", verdict))))
    if over:
        reasons.append(f"{over} of {len(paths)} paths differ from the hierarchical slack by more than {limit:g} ps")
    (folder / f"compare_{result['mode']}_{result['corner']}.tsv").write_text("\n".join(lines) + "\n")
    return reasons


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
    parser.add_argument("--compare", nargs="?", const="", metavar="TABLE",
                        help="the cluster sign-off's path table (sta.tsv) whose tile paths are timed flat too; "
                             "{mode} and {corner} (SS, FF) in the name are filled in; without a name, "
                             "TOP/timing/{mode}/{corner}/sta.tsv")
    parser.add_argument("--constraints", nargs="?", const="", metavar="SDC",
                        help="the cluster sign-off's constraints of each mode and corner as its timer held them "
                             "(write_sdc, in ns and fF), sourced in place of --sdc, so that the port budgets keep "
                             "the reference registers of the hierarchical run; {mode} and {corner} (SS, FF) in the "
                             "name are filled in; without a name, TOP/timing/{mode}/{corner}/effective.sdc")
    parser.add_argument("--compare-count", type=int, default=10, help="worst setup and worst hold paths compared")
    parser.add_argument("--compare-limit", type=float, default=10.0,
                        help="ps by which flat and hierarchical slack may differ")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", default="build/flat")
    args = parser.parse_args()
    if not (args.top or args.top_netlist) or not (args.block or args.block_netlist):
        parser.error("give --top or --top-netlist, and --block or --block-netlist")
    if args.compare == "" and not args.top:
        parser.error("--compare without a table needs --top")
    if args.constraints == "" and not args.top:
        parser.error("--constraints without a file needs --top")

    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    print(f"flat timing of {args.design} with {len(args.instances)} tiles, modes {' '.join(args.modes)}, corners {' '.join(args.corners)}")
    jobs = [(mode, corner) for corner in args.corners for mode in args.modes]
    try:
        # Read the sign-off's tile paths for each mode and corner
        paths = {}
        if args.compare is not None:
            pattern = args.compare or str(Path(args.top) / "timing" / "{mode}" / "{corner}" / "sta.tsv")
            for mode, corner in jobs:
                table = Path(pattern.format(mode=mode, corner=CORNERS[corner]))
                paths[mode, corner] = hierarchical_paths(table, args.instances, args.compare_count)
                print(f"  {mode} {corner}: {len(paths[mode, corner])} tile paths to compare from {table}")
        # The sign-off's own constraints of each mode and corner
        constraints = {}
        if args.constraints is not None:
            pattern = args.constraints or str(Path(args.top) / "timing" / "{mode}" / "{corner}" / "effective.sdc")
            for mode, corner in jobs:
                constraints[mode, corner] = need(pattern.format(mode=mode, corner=CORNERS[corner]),
                                                 "sign-off constraints").resolve()
                print(f"  {mode} {corner}: constraints from {constraints[mode, corner]}")
        files = {}
        for corner in args.corners:
            top_netlist, block_netlist, top_spef, block_spef = corner_files(args, corner)
            files[corner] = (top_netlist, block_netlist, plain_divider(top_spef, folder), plain_divider(block_spef, folder))
        with ThreadPoolExecutor(4) as pool:
            results = list(pool.map(lambda job: session(args, *job, files[job[1]], folder, paths.get(job), constraints.get(job)), jobs))
    except Failure as failure:
        print(f"FAIL flat timing: {failure}")
        return 1

    # Judge each mode and corner
    failed = 0
    lines = ["mode\tcorner\tsetup_ns\thold_ns\tunconstrained\tunannotated\tpartly_annotated\tno_load"
             "\ttile_setup_flat_ns\ttile_hold_flat_ns\ttile_setup_alone_ns\ttile_hold_alone_ns\tverdict"]
    for result in results:
        setup, hold = number(result["setup"]), number(result["hold"])
        unconstrained, unannotated = number(result["unconstrained"]), number(result["unannotated"])
        partial = number(result["partial"])
        reasons = list(result["errors"])
        if None in (setup, hold, unconstrained, unannotated, partial, number(result["single"])):
            reasons.append("no slack, endpoint or driver count in the log")
        if setup is not None and setup < 0:
            reasons.append(f"setup slack {setup:.4f} ns")
        if hold is not None and hold < args.hold_margin:
            reasons.append(f"hold slack {hold:.4f} ns")
        if unconstrained:
            reasons.append(f"{unconstrained:.0f} unconstrained endpoints ({', '.join(result['open'][:3])})")
        if unannotated or partial:
            reasons.append(f"{unannotated or 0:.0f} routed drivers without parasitics ({', '.join(result['bare'][:3])}), "
                           f"{partial or 0:.0f} in part")
        if (result["mode"], result["corner"]) in paths:
            reasons += compare(result, paths[result["mode"], result["corner"]], args.compare_limit, folder)
        verdict = "FAIL" if reasons else "PASS"
        failed += bool(reasons)
        setup_alone, hold_alone = alone(args, result["mode"], result["corner"])
        lines.append("\t".join(map(str, (result["mode"], result["corner"], result["setup"], result["hold"],
                                           result["unconstrained"], result["unannotated"], result["partial"], result["single"],
                                           result["inside_setup"], result["inside_hold"], setup_alone, hold_alone, verdict))))
        print(f"{verdict} {result['mode']} {result['corner']}: setup {result['setup']} ns, hold {result['hold']} ns, "
              f"{result['single']} drivers without a load excused"
              + (f" ({'; '.join(reasons[:5])})" if reasons else "") + f"; paths in {result['log'].with_suffix('')}.*.txt")
        print(f"  inside the tiles: setup {result['inside_setup']} ns, hold {result['inside_hold']} ns flat; "
              f"tile alone: setup {setup_alone if setup_alone is not None else 'not known'} ns, "
              f"hold {hold_alone if hold_alone is not None else 'not known'} ns")
    (folder / "summary.tsv").write_text("\n".join(lines) + "\n")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
