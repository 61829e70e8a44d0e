#!/usr/bin/env python3
# Tile clock offset tables
#
# A report, not a check: it judges nothing.
#
#   python3 scripts/tile_clock_offset.py build/tile_clock_offset
#
# Reads the folders that scripts/tile_clock_offset.tcl writes for func and
# shift at SS, TT and FF, and prints the delay cells' stage at each corner,
# the clock gap and the slacks out of and into each tile, the largest
# offset of the tile branches (in SS ps) that keeps release 1.1's margins,
# and the hold buffers that the offset leaves without need.

import argparse
import csv
import os
import statistics
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def read(folder, mode, corner, name):
    path = os.path.join(folder, f"{mode}_{corner}", name)
    if not os.path.isfile(path):
        sys.exit(f"tile_clock_offset: missing {path}")
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def number(text):
    return float(text) if text not in ("", None) else None


def median(values):
    return statistics.median(values) if values else None


def cell(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(item).rjust(width) for item, width in zip(row, widths)))


def stages(clock):
    """Nominal stage of the interior, first and last delay cells, rise."""
    kinds = {}
    for row in clock:
        if row["object"] == "clk":
            continue
        nominal = (float(row["early_rise"]) + float(row["late_rise"])) / 2
        late = float(row["late_rise"]) / nominal
        early = float(row["early_rise"]) / nominal
        kinds.setdefault(row["position"], []).append((nominal, early, late))
    return {kind: tuple(statistics.mean(item[k] for item in items) for k in range(3))
            for kind, items in kinds.items()}


def pins(clock):
    return {row["tile"]: row for row in clock if row["object"] == "clk"}


def crossing(points, margin):
    """Largest x with y(x) >= margin on a piecewise linear y; 0 if y(0) is below, inf past the sweep."""
    if points[0][1] < margin:
        return 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if y1 < margin:
            return x0 + (y0 - margin) * (x1 - x0) / (y0 - y1)
    return float("inf")


def main():
    parser = argparse.ArgumentParser(description="Tile clock offset tables")
    parser.add_argument("folder")
    parser.add_argument("--setup-margin", type=float, default=12.2,
                        help="setup to keep on paths out of the tiles, ps (release 1.1's worst at SS)")
    parser.add_argument("--hold-margin", nargs="+", default=["SS=11.4", "FF=5.2"],
                        help="hold to keep on paths into the tiles, CORNER=ps")
    parser.add_argument("--flow-margin", type=float, nargs="+", default=[10.0, 20.0],
                        help="hold margins of the flow's repair for the buffer estimate, ps")
    parser.add_argument("--offset", type=float, nargs="*", default=[],
                        help="more offsets (SS ps) at which to list the slacks")
    args = parser.parse_args()
    hold_margin = {item.split("=")[0]: float(item.split("=")[1]) for item in args.hold_margin}

    data = {}
    for mode in MODES:
        for corner in CORNERS:
            data[mode, corner] = {name: read(args.folder, mode, corner, name + ".tsv")
                                  for name in ("clock", "paths", "buffers", "sweep", "sweep_buffers")}
    tiles = sorted(pins(data["func", "SS"]["clock"]))

    # Delay cells
    stage = {corner: stages(data["func", corner]["clock"]) for corner in CORNERS}
    rows = []
    for kind in ("interior", "first", "last"):
        rows.append([kind] + [f"{stage[c][kind][0]:.2f}" for c in CORNERS]
                    + [f"{stage[c][kind][0] / stage['SS'][kind][0]:.3f}" for c in ("TT", "FF")]
                    + [f"{stage[c][kind][1]:.3f}/{stage[c][kind][2]:.3f}" for c in CORNERS])
    branch = {}
    for corner in CORNERS:
        clock = pins(data["func", corner]["clock"])
        branch[corner] = statistics.mean((float(clock[t]["early_rise"]) + float(clock[t]["late_rise"])) / 2 for t in tiles)
    rows.append(["tile clk pin"] + [f"{branch[c]:.1f}" for c in CORNERS]
                + [f"{branch[c] / branch['SS']:.3f}" for c in ("TT", "FF")] + ["", "", ""])
    table("Delay cells of the tile branches (BUFx12, rise, nominal = midway between early and late; ps)",
          ["stage", "SS", "TT", "FF", "TT/SS", "FF/SS", "derate SS", "derate TT", "derate FF"], rows)
    unit = stage["SS"]["interior"][0]
    ratio = {c: stage[c]["interior"][0] / unit for c in CORNERS}
    early = {c: stage[c]["interior"][1] for c in CORNERS}

    # Clock gap, tile outputs to top registers
    gaps = {}
    for corner in CORNERS:
        rows = []
        clock = pins(data["func", corner]["clock"])
        paths = data["func", corner]["paths"]
        setup_capture = {(r["tile"], r["endpoint"]): float(r["capture_clock_ps"]) for r in paths
                         if r["direction"] == "out" and r["check"] == "setup" and r["end_kind"] == "register"
                         and r["capture_clock_ps"]}
        for tile in tiles:
            pin = clock[tile]
            low = float(pin["min_clock_tree_path"])
            high = float(pin["max_clock_tree_path"])
            launch = float(pin["early_rise"])
            launch_mid = (float(pin["early_rise"]) + float(pin["late_rise"])) / 2
            captures = []
            mids = []
            for r in paths:
                if r["tile"] != tile or r["direction"] != "out" or r["check"] != "hold" \
                        or r["end_kind"] != "register" or not r["capture_clock_ps"]:
                    continue
                late = float(r["capture_clock_ps"])
                captures.append(late)
                if (tile, r["endpoint"]) in setup_capture:
                    mids.append((late + setup_capture[tile, r["endpoint"]]) / 2)
            to_late = [c - launch - high for c in captures]
            to_early = [c - launch - low for c in captures]
            nominal = [m - launch_mid - (low + high) / 2 for m in mids]
            gaps[corner, tile] = (median(to_late), median(to_early), min(to_late), max(to_early))
            rows.append([tile, len(captures), cell(launch), cell(median(captures)), cell(median(captures) - launch),
                         cell(median(to_late)), cell(median(to_early)),
                         f"{min(to_late):.1f} to {max(to_early):.1f}", cell(median(nominal))])
        table(f"a. Clock gap, tile outputs to top registers, {corner}, func (ps; capture late, launch early)",
              ["tile", "registers", "clk pin", "capture", "capture-pin", "gap late flop", "gap early flop",
               "range", "nominal"], rows)

    # Slacks out of and into the tiles
    for corner in CORNERS:
        rows = []
        for tile in tiles:
            row = [tile]
            for mode in MODES:
                paths = data[mode, corner]["paths"]
                for direction, check in (("out", "setup"), ("out", "hold"), ("in", "hold"), ("in", "setup")):
                    values = [float(r["slack_ps"]) for r in paths if r["tile"] == tile and r["direction"] == direction
                              and r["check"] == check and r["slack_ps"]]
                    row.append(cell(min(values)) if values else "-")
            heads = [float(r["slack_ps"]) for r in data["shift", corner]["paths"] if r["tile"] == tile
                     and r["direction"] == "in" and r["check"] == "hold" and "/scan_in[" in r["endpoint"]
                     and r["start_kind"] == "port" and r["slack_ps"]]
            row.append(cell(min(heads)) if heads else "-")
            rows.append(row)
        table(f"b-d. Worst slack per tile at {corner} (ps): out = tile outputs to top registers and ports, "
              "in = top registers and ports to tile inputs",
              ["tile", "func setup out", "func hold out", "func hold in", "func setup in",
               "shift setup out", "shift hold out", "shift hold in", "shift setup in", "scan_in hold"], rows)

    # Worst paths named
    for mode, corner, direction, check in (("func", "SS", "out", "setup"), ("func", "FF", "in", "hold"),
                                           ("shift", "FF", "in", "hold"), ("shift", "SS", "in", "hold")):
        rows = []
        for tile in tiles:
            found = [r for r in data[mode, corner]["paths"] if r["tile"] == tile and r["direction"] == direction
                     and r["check"] == check and r["slack_ps"]]
            worst = min(found, key=lambda r: float(r["slack_ps"]))
            rows.append([tile, worst["slack_ps"], worst["startpoint"], worst["endpoint"]])
        table(f"Worst {check} {direction} per tile, {mode} {corner}", ["tile", "slack", "from", "to"], rows)

    # Largest offset per tile from the sweep
    checks = []
    for mode in MODES:
        for corner in CORNERS:
            checks.append((mode, corner, "setup_out", args.setup_margin))
            if corner in hold_margin:
                checks.append((mode, corner, "hold_in", hold_margin[corner]))
    limits = {}
    rows = []
    for tile in tiles:
        found = []
        for mode, corner, column, margin in checks:
            sweep = [r for r in data[mode, corner]["sweep"] if r["tile"] == tile]
            points = [(float(r["step"]) * unit, float(r[column])) for r in sweep if r[column]]
            if not points:
                continue
            found.append((crossing(points, margin), mode, corner, column, margin, points[0][1]))
        found.sort(key=lambda item: item[0])
        limits[tile] = found[0]
        x, mode, corner, column, margin, start = found[0]
        second = found[1]
        rows.append([tile, cell(x), f"{column} {mode} {corner}", cell(start), cell(margin),
                     cell(second[0]), f"{second[3]} {second[1]} {second[2]}"])
    table(f"f. Largest offset per tile, SS ps (one stage is {unit:.2f} ps at SS); "
          f"setup out >= {args.setup_margin} ps at every corner, hold in >= "
          + ", ".join(f"{v} ps at {k}" for k, v in hold_margin.items()),
          ["tile", "X", "binding", "slack now", "margin", "next X", "next binding"], rows)
    common = min(limits.values(), key=lambda item: item[0])
    common_x = common[0]
    binding_tile = [t for t in tiles if limits[t] is common][0]
    print(f"\n  common X = {common_x:.1f} SS ps ({common_x / unit:.2f} stages of {unit:.2f} ps, "
          f"{common_x / 19.0:.2f} of the tree stage's 19 ps), bound by {common[3]} in {common[1]} "
          f"{common[2]} of {binding_tile}")

    # Linear check of the sweep
    worst_error = 0.0
    for (mode, corner), sets in data.items():
        factor = {"setup_out": -stage[corner]["interior"][2], "hold_out": early[corner],
                  "setup_in": early[corner], "hold_in": -stage[corner]["interior"][2]}
        for tile in tiles:
            sweep = [r for r in sets["sweep"] if r["tile"] == tile]
            for column, slope in factor.items():
                if not sweep[0][column]:
                    continue
                base = float(sweep[0][column])
                for r in sweep:
                    predicted = base + slope * float(r["offset_ps"])
                    worst_error = max(worst_error, abs(float(r[column]) - predicted))
    print(f"  sweep against base slack + derate x stage x steps: at most {worst_error:.2f} ps apart")

    # Slacks at an offset, and the FF gap it leaves
    def slacks_at(offset):
        rows = []
        for tile in tiles:
            row = [tile]
            for mode, corner, column in (("func", "SS", "setup_out"), ("func", "SS", "hold_in"),
                                         ("shift", "SS", "hold_in"), ("func", "TT", "hold_in"),
                                         ("shift", "TT", "hold_in"), ("func", "FF", "hold_in"),
                                         ("shift", "FF", "hold_in"), ("func", "FF", "hold_out")):
                points = [(float(r["step"]) * unit, float(r[column])) for r in data[mode, corner]["sweep"]
                          if r["tile"] == tile and r[column]]
                value = None
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if x0 <= offset <= x1:
                        value = y0 + (y1 - y0) * (offset - x0) / (x1 - x0)
                row.append(cell(value))
            shift = offset * ratio["FF"] * early["FF"]
            low, high, least, most = gaps["FF", tile]
            row.append(f"{low - shift:.1f} / {high - shift:.1f}")
            row.append(f"{least - shift:.1f} to {most - shift:.1f}")
            rows.append(row)
        table(f"Slacks at X = {offset:.1f} SS ps ({offset * ratio['TT']:.1f} ps at TT, {offset * ratio['FF']:.1f} ps "
              "at FF) and the FF gap left (median to the late / early tile flop, range)",
              ["tile", "setup out SS", "hold in SS", "shift hold in SS", "hold in TT", "shift hold in TT",
               "hold in FF", "shift hold in FF", "hold out FF", "FF gap left", "FF range left"], rows)

    for offset in [common_x] + args.offset:
        slacks_at(offset)

    # Hold buffers left without need
    # A buffer may go where, at every corner, each hold buffer that shares
    # a path with it (upstream or downstream, through logic) keeps its worst
    # slack less the delay of every buffer taken out among those it shares
    # paths with at or above the margin. Summing over all of them counts
    # buffers on parallel branches as if in series, so the count is low
    # rather than high.
    buffers = {r["buffer"]: r for r in data["func", "FF"]["buffers"]}
    delay = {c: {r["buffer"]: number(r["delay_early_ps"]) for r in data["func", c]["buffers"]} for c in CORNERS}
    related = {name: set() for name in buffers}
    for name, r in buffers.items():
        for other in filter(None, r["downstream"].split(",")):
            related[name].add(other)
            related[other].add(name)
    slack = {}
    steps = sorted({float(r["step"]) for r in data["func", "SS"]["sweep_buffers"]})
    for mode in MODES:
        for corner in CORNERS:
            for r in data[mode, corner]["sweep_buffers"]:
                if not r["slack_ps"]:
                    continue
                key = (float(r["step"]), corner, r["buffer"])
                value = float(r["slack_ps"])
                slack[key] = min(slack.get(key, value), value)
    release = {"SS": hold_margin.get("SS", 0.0), "TT": 0.0, "FF": hold_margin.get("FF", 0.0)}

    def removable(step, flow):
        margin = {c: max(flow, release[c]) for c in CORNERS}
        room = {}
        for name in buffers:
            if all((step, c, name) in slack and delay[c].get(name) is not None for c in CORNERS):
                room[name] = {c: slack[step, c, name] - margin[c] for c in CORNERS}
        removed = set()
        order = sorted(room, key=lambda n: -min(room[n][c] - delay[c][n] for c in CORNERS))
        for name in order:
            group = [name] + [other for other in related[name] if other in buffers]
            if all(other in room and room[other][c] - delay[c][name] >= 0 for other in group for c in CORNERS):
                for other in group:
                    for c in CORNERS:
                        room[other][c] -= delay[c][name]
                removed.add(name)
        return removed

    classes = sorted({r["start_kind"] for r in buffers.values()})
    print(f"\n  hold buffers: {len(buffers)}; by the start of their worst hold path at FF, func: "
          + ", ".join(f"{k} {sum(1 for r in buffers.values() if r['start_kind'] == k)}" for k in classes))
    for flow in args.flow_margin:
        rows = []
        base = None
        for step in steps:
            if step * 2 != int(step * 2):
                continue
            removed = removable(step, flow)
            if base is None:
                base = removed
            counts = [sum(1 for n in removed if buffers[n]["start_kind"] == k) for k in classes]
            rows.append([cell(step * unit), f"{step:g}", cell(step * unit * ratio["FF"]), len(removed),
                         len(removed - base)] + counts)
        table(f"Hold buffers without need (slack less the delay taken out >= max({flow:g} ps, release margin) at SS, TT "
              "and FF, func and shift)",
              ["X SS", "stages", "X FF", "removable", "new"] + [f"from {k}" for k in classes], rows)


if __name__ == "__main__":
    main()
