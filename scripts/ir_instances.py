#!/usr/bin/env python3
# IR drop of every tile instance

import argparse
import csv
import gzip
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

NETS = ("VDD", "VSS")
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LIBERTY = "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"

# Top memory path: arbiter and address multiplexers, SRAM wrappers, return
# crossbar, and the request and return slices on the spine
MEMORY_PATH = re.compile(r"^(u_arbiter|u_return_xbar|u_pool\d|u_brick_bm\d|u_base\d|gen_spine\[\d\][./]u_(request|return))[./]")
SRAM_CELL = re.compile(r"^fakeram")


class Failure(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {what}: {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# Reports of the sign-off runs

def read_report(folder, level):
    path = need(Path(folder) / "report.json", f"{level} report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    for check in ("power", "ir"):
        if check not in report.get("checks", {}) or check in report.get("not_run", []):
            raise Failure(f"{path}: the {level} run has no {check} section")
        if report["checks"][check].get("status") not in ("pass", "fail", "open"):
            raise Failure(f"{path}: the {level} {check} check did not run ({report['checks'][check].get('status')})")
    return report


def item(report, check, name, path):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry["text"]
    raise Failure(f"{path}: the {check} section has no item {name}")


def power_basis(report, level, folder):
    """Corner, mode, clock period, power and window of a run's power check."""
    path = Path(folder) / "report.json"
    text = item(report, "power", "total", path)
    match = re.fullmatch(r"(\S+) mW on the run (\S+), mode (\S+), corner (\S+)", text)
    if not match:
        raise Failure(f"{path}: unparsed power item '{text}'")
    figures = report["checks"]["power"].get("figures", {})
    if "power_mw" not in figures:
        raise Failure(f"{path}: the {level} power section has no power_mw")
    window = None
    for note in report["checks"]["power"].get("notes", []):
        found = re.search(r"activity is counted from (\S+) to (\S+) ns", note)
        if found:
            window = (float(found[1]), float(found[2]))
    period = re.search(r"runs clk at (\S+) ns", item(report, "power", "period/clk", path))
    return {"run": match[2], "mode": match[3], "corner": match[4], "power_mw": figures["power_mw"]["value"],
            "window": window, "period_ns": float(period[1]) if period else None}


def supply_volts(corner, reports):
    """The corner's supply, from its Liberty, held against what the ir items say."""
    path = Path(os.path.expandvars(LIBERTY.format(corner=corner)))
    if not path.is_file():
        raise Failure(f"no Liberty for corner {corner}: {path}")
    with gzip.open(path, "rt") as stream:
        match = re.search(r"nom_voltage\s*:\s*([\d.]+)", stream.read(20000))
    if not match:
        raise Failure(f"{path} states no nom_voltage")
    volts = float(match[1])
    for folder, report in reports:
        for net in NETS:
            text = item(report, "ir", f"drop/{net}", Path(folder) / "report.json")
            found = re.match(r"(\S+) % \(at most \S+\), (\S+) mV at ", text)
            if not found:
                raise Failure(f"{folder}/report.json: unparsed ir item '{text}'")
            share, millivolts = float(found[1]), float(found[2])
            if share > 0 and abs(millivolts / 10 / share - volts) > 0.02 * volts:
                raise Failure(f"{folder}/report.json: drop/{net} implies a supply of {millivolts / 10 / share:.3f} V, not {volts} V")
    return volts


def sources_note(report, folder):
    notes = " ".join(report["checks"]["ir"].get("notes", []))
    found = {}
    for net in NETS:
        match = re.search(rf"\b{net} (over its (\d+) pin shapes on (\w+)|at the (\d+) points of power\.sources)", notes)
        if not match:
            raise Failure(f"{folder}/report.json: the ir section does not say how {net} is fed")
        found[net] = ("pins", int(match[2]), match[3]) if match[2] else ("sources", int(match[4]), None)
    return found


# Voltage, power and activity files

def read_voltages(path, net, volts):
    """{instance: [(x, y, drop in volts)]} of a voltage file."""
    path = need(path, f"{net} voltage file")
    found = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != VOLTAGE_COLUMNS:
            raise Failure(f"{path}: the header is not {','.join(VOLTAGE_COLUMNS)}")
        for number, row in enumerate(rows, 2):
            try:
                name, terminal, _, x, y, voltage = row
                x, y, voltage = float(x), float(y), float(voltage)
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {','.join(row)}")
            rail = volts if net == "VDD" else 0.0
            found.setdefault(plain(name), []).append((x, y, abs(voltage - rail)))
    if not found:
        raise Failure(f"{path}: no voltages")
    return found


def read_power(path):
    """{instance: (cell, dynamic watts, total watts)} of instances.tsv."""
    path = need(path, "power per instance")
    found = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n").split("\t") != POWER_COLUMNS:
            raise Failure(f"{path}: the header is not {' '.join(POWER_COLUMNS)}")
        for number, line in enumerate(stream, 2):
            try:
                name, cell, internal, switching, _, total = line.rstrip("\n").split("\t")
                found[plain(name)] = (cell, float(internal) + float(switching), float(total))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()}")
    return found


def read_activity(path, pins):
    """{pin: duty} of the named pins, from the workload's activity script."""
    path = need(path, "activity script")
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.rstrip("\n"))
            if match and plain(match[1]) in pins:
                found[plain(match[1])] = float(match[3])
    if missing := sorted(set(pins) - found.keys()):
        raise Failure(f"{path}: no activity for {', '.join(missing[:3])}")
    return found


def read_def(path, with_straps):
    """Units, die, components and (with_straps) the M9 straps of each supply net."""
    path = need(path, "layout DEF")
    units, die, components, straps = None, None, {}, {net: [] for net in NETS}
    section, net = None, None
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    segment = re.compile(r"(?:ROUTED|NEW) M9 (\d+)(?: \+ \w+ \w+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith(("COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
                if line.startswith("END SPECIALNETS") or (line.startswith("END COMPONENTS") and not with_straps):
                    break
            elif section == "COMPONENTS" and (match := component.match(line)):
                components[plain(match[1])] = (match[2], int(match[3]), int(match[4]), match[5])
            elif section == "SPECIALNETS":
                if match := re.match(r"^\s*- (\S+)", line):
                    net = match[1]
                if net in straps and (match := segment.search(line)):
                    width, x0, y0 = (int(value) for value in match.groups()[:3])
                    x1 = x0 if match[4] == "*" else int(match[4])
                    y1 = y0 if match[5] == "*" else int(match[5])
                    if x0 == x1:
                        straps[net].append((x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1)))
                    else:
                        straps[net].append((min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2))
    if units is None or die is None or not components:
        raise Failure(f"{path}: no units, die area or components")
    if with_straps and not all(straps.values()):
        raise Failure(f"{path}: no M9 straps of {' or '.join(net for net in NETS if not straps[net])}")
    return units, die, components, straps


# Bumps

def read_table(path, columns):
    path = need(path, "bump table")
    rows, die = [], None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if match := re.match(r"^# die (\S+) x (\S+) um$", line):
                die = (float(match[1]), float(match[2]))
            elif line.startswith("#"):
                continue
            elif line == ",".join(columns):
                continue
            else:
                fields = line.split(",")
                try:
                    if len(fields) != len(columns):
                        raise ValueError
                    name, net, x, y, layer = fields[:5]
                    rows.append((name, net, float(x), float(y), layer))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line {line}")
                if net not in NETS or layer != "M9":
                    raise Failure(f"{path}:{number}: bump {name} is on {net} {layer}, not VDD or VSS on M9")
    if not rows or die is None:
        raise Failure(f"{path}: no bumps, or no die size line")
    return rows, die


def check_bumps(bumps_path, sources_path, layout, args, failures):
    """Every bump sits over M9 straps of its own net, in the checkerboard."""
    units, die, _, straps = layout
    bumps, bump_die = read_table(bumps_path, ["bump", "net", "x", "y", "layer", "footprint_um", "under"])
    points, _ = read_table(sources_path, ["bump", "net", "x", "y", "layer"])
    width, height = die[2] / units, die[3] / units
    print(f"bumps: {len(bumps)} in {bumps_path}, {len(points)} feed points, die {width:.3f} x {height:.3f} um")
    if abs(bump_die[0] - width) > 0.001 or abs(bump_die[1] - height) > 0.001:
        failures.append(f"bump map is for a die of {bump_die[0]} x {bump_die[1]} um, the layout's is {width:.3f} x {height:.3f}")
    half = args.footprint_um / 2

    # Checkerboard over the whole die
    expected = {}
    columns = int((width - args.first_um - half) // args.pitch_um) + 1
    rows = int((height - args.first_um - half) // args.pitch_um) + 1
    for row in range(rows):
        for column in range(columns):
            position = (round(args.first_um + column * args.pitch_um, 3), round(args.first_um + row * args.pitch_um, 3))
            expected[position] = "VDD" if (row + column) % 2 == 0 else "VSS"
    placed = {(round(x, 3), round(y, 3)): net for _, net, x, y, _ in bumps}
    for position, net in expected.items():
        if placed.get(position) != net:
            failures.append(f"bump at {position} should be {net}, is {placed.get(position, 'missing')}")
    for position in placed.keys() - expected.keys():
        failures.append(f"bump at {position} is off the {args.pitch_um:g} um grid")

    # Straps of the bump's own net cross its footprint, the other net's too
    by_bump = {}
    for name, net, x, y, _ in points:
        by_bump.setdefault(name, []).append((net, x, y))
    bad = set()
    for name, net, x, y, _ in bumps:
        box = ((x - half) * units, (y - half) * units, (x + half) * units, (y + half) * units)
        crossing = [strap for strap in straps[net] if crosses(strap, box)]
        if not crossing:
            failures.append(f"bump {name} ({net} at {x:g}, {y:g}) covers no M9 strap of {net}")
            bad.add(name)
        feeds = by_bump.get(name, [])
        if not feeds:
            failures.append(f"bump {name} has no feed points")
            bad.add(name)
        for feed_net, px, py in feeds:
            point = (px * units, py * units)
            other = [strap for other, boxes in straps.items() if other != net for strap in boxes if inside(point, strap)]
            if feed_net != net or not any(inside(point, strap) for strap in straps[net]) or other \
                    or abs(px - x) > half or abs(py - y) > half:
                failures.append(f"bump {name}: feed point ({px:g}, {py:g}) is not on its own {net} strap within the footprint")
                bad.add(name)
    for name in by_bump.keys() - {bump[0] for bump in bumps}:
        failures.append(f"feed points name bump {name}, which the bump map lacks")
    print(f"bumps: {len(bumps) - len(bad)} of {len(bumps)} on straps of their own net")
    return {net: sum(1 for point in points if point[1] == net) for net in NETS}


def crosses(strap, box):
    """The strap runs across the whole box."""
    left, low, right, high = strap
    vertical = high - low > right - left
    if vertical:
        return box[0] <= left and right <= box[2] and low <= box[1] and high >= box[3]
    return box[1] <= low and high <= box[3] and left <= box[0] and right >= box[2]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Memory path at one read per bank per cycle
#
# The peak run reads the banks less often than once a cycle. A bank's reads
# a cycle are its chip enable's duty less its write enable's. The memory
# path's dynamic power, clock included, is scaled by the banks over the reads
# counted, which overstates it. Drop is linear in current, so the top's drop
# at a tile grows by the added share of the power within the reach of the
# tile (or of the whole cluster, if that is more).

def memory_estimate(power, activity_path, boxes, positions, tile_mw, macro_mw, cluster_mw, reach, units):
    """Power added to the top memory path, and the drop scale around each tile."""
    macros = {name: cell for name, (cell, _, _) in power.items() if SRAM_CELL.match(cell)}
    if not macros:
        raise Failure("instances.tsv holds no SRAM")
    # The activity script names a pin with dots for slashes
    pins = {name: [f"{name.replace('/', '.')}.{pin}" for pin in ("ce_in", "we_in")] for name in macros}
    duty = read_activity(activity_path, [pin for both in pins.values() for pin in both])
    reads = {name: max(0.0, duty[enable] - duty[write]) for name, (enable, write) in pins.items()}
    total_reads = sum(reads.values())
    if total_reads <= 0:
        raise Failure("the workload reads no SRAM, so the memory path cannot be scaled")
    scale = len(macros) / total_reads
    path_cells = {name: dynamic for name, (cell, dynamic, _) in power.items() if MEMORY_PATH.match(name) and not SRAM_CELL.match(cell)}
    if not path_cells:
        raise Failure("instances.tsv holds no cell of the memory path")
    path_mw = 1e3 * sum(path_cells.values())
    added_mw = path_mw * (scale - 1)
    whole = 1 + added_mw / cluster_mw
    print(f"memory path: {len(path_cells)} cells, {path_mw:.3f} mW dynamic, {total_reads:.3f} reads a cycle over {len(macros)} banks "
          f"({', '.join(bank_rate(name, rate) for name, rate in sorted(reads.items()))})")
    print(f"memory path at one read per bank per cycle (estimate): x{scale:.2f}, {added_mw:.3f} mW added, whole cluster x{whole:.4f}")

    # Scale each tile's top drop by the power near it, at least by the whole's
    local = {}
    for instance, box in boxes.items():
        near = (box[0] - reach * units, box[1] - reach * units, box[2] + reach * units, box[3] + reach * units)
        base_mw = 0.0
        extra_mw = 0.0
        for name, (cell, dynamic, total) in power.items():
            if name in boxes:
                base_mw += tile_mw * overlap(boxes[name], near)
                continue
            where = positions.get(name)
            if where is None or not inside(where, near):
                continue
            base_mw += 1e3 * total + macro_mw.get(cell, 0.0)
            if name in path_cells:
                extra_mw += 1e3 * dynamic * (scale - 1)
        ratio = max(whole, 1 + extra_mw / base_mw) if base_mw > 0 else whole
        local[instance] = (extra_mw, base_mw, ratio)
    return {"reads": reads, "scale": scale, "path_mw": path_mw, "added_mw": added_mw, "whole": whole, "local": local}


def bank_rate(name, rate):
    return f"{name.split('.')[0]} {rate:.2f}"


def overlap(box, window):
    width = max(0, min(box[2], window[2]) - max(box[0], window[0]))
    height = max(0, min(box[3], window[3]) - max(box[1], window[1]))
    return width * height / ((box[2] - box[0]) * (box[3] - box[1]))


# Maps

def colour(share):
    """Blue through green and yellow to red, then white above the limit."""
    if share > 1:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 140)), (0.33, (20, 160, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def heat_map(path, size_um, points, limit_v, outlines, scale_px):
    """Worst drop in each pixel, with outlines in black and a colour bar below."""
    width = max(1, round(size_um[0] * scale_px))
    height = max(1, round(size_um[1] * scale_px))
    worst = [None] * (width * height)
    for x, y, drop in points:
        column = min(width - 1, max(0, int(x * scale_px)))
        row = min(height - 1, max(0, height - 1 - int(y * scale_px)))
        at = row * width + column
        worst[at] = drop if worst[at] is None else max(worst[at], drop)
    pixels = [(235, 235, 235) if value is None else colour(value / limit_v) for value in worst]
    for left, low, right, high in outlines:
        columns = [min(width - 1, max(0, int(value * scale_px))) for value in (left, right)]
        rows = [min(height - 1, max(0, height - 1 - int(value * scale_px))) for value in (low, high)]
        for column in range(columns[0], columns[1] + 1):
            for row in rows:
                pixels[row * width + column] = (0, 0, 0)
        for row in range(rows[1], rows[0] + 1):
            for column in columns:
                pixels[row * width + column] = (0, 0, 0)
    bar = [colour(column / max(1, width - 1)) for column in range(width)] * 8
    write_png(path, pixels + [(255, 255, 255)] * (width * 2) + bar, width, height + 10)


def placed(x, y, origin, orientation, size):
    """A tile-local point in cluster coordinates."""
    width, height = size
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    return origin[0] + x, origin[1] + y


# Sum and judge

def main():
    parser = argparse.ArgumentParser(description="top plus tile IR drop of every tile instance, and the bump-to-rail assignment")
    parser.add_argument("--tile", required=True, help="the tile's signoff folder")
    parser.add_argument("--cluster", required=True, help="the cluster's signoff folder")
    parser.add_argument("--limits", default="signoff/dda_cluster.limits.toml", help="for the SRAMs' power.macro_mw")
    parser.add_argument("--bumps", default="flow/cluster/bumps.csv")
    parser.add_argument("--bump-sources", default="flow/cluster/bump_sources.csv")
    parser.add_argument("--module", default="dda_tile")
    parser.add_argument("--limit-pct", type=float, default=2.4, help="3%% at 1.25 times the measured power")
    parser.add_argument("--reach-um", type=float, default=50.0, help="distance around a tile whose added current counts for it")
    parser.add_argument("--pitch-um", type=float, default=50.0)
    parser.add_argument("--first-um", type=float, default=25.0)
    parser.add_argument("--footprint-um", type=float, default=16.0)
    parser.add_argument("--out", default="build/ir/instances")
    parser.add_argument("--maps", help="folder for the PNG maps; default: the output folder")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    maps = Path(args.maps or out)
    failures = []
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    try:
        # Bases of both runs
        tile_report = read_report(args.tile, "tile")
        cluster_report = read_report(args.cluster, "cluster")
        tile = power_basis(tile_report, "tile", args.tile)
        cluster = power_basis(cluster_report, "cluster", args.cluster)
        for level, basis in (("tile", tile), ("cluster", cluster)):
            say(f"{level}: {basis['power_mw']:.3f} mW on {basis['run']}, mode {basis['mode']}, corner {basis['corner']}"
                + (f", from {basis['window'][0]:g} to {basis['window'][1]:g} ns" if basis["window"] else ", over the whole run"))
            if basis["window"] is None:
                failures.append(f"the {level} power is averaged over the whole run, not the peak window (power.from_ns, power.to_ns)")
        if tile["corner"] != cluster["corner"] or tile["run"] != cluster["run"]:
            raise Failure(f"the tile's power is of {tile['run']} at {tile['corner']}, the cluster's of {cluster['run']} at {cluster['corner']}")
        volts = supply_volts(tile["corner"], [(args.tile, tile_report), (args.cluster, cluster_report)])
        limit_v = volts * args.limit_pct / 100
        say(f"supply {volts:g} V at corner {tile['corner']}; limit {args.limit_pct:g}% = {1e3 * limit_v:.2f} mV at the measured power")
        tile_feed = sources_note(tile_report, args.tile)
        cluster_feed = sources_note(cluster_report, args.cluster)
        for net in NETS:
            if tile_feed[net][0] != "pins" or tile_feed[net][2] != "M7":
                failures.append(f"the tile's {net} is not fed at its M7 pins")

        # Layouts and bumps
        tile_layout = read_def(Path(args.tile) / "layout" / "final.def", False)
        cluster_layout = read_def(Path(args.cluster) / "layout" / "final.def", True)
        units = cluster_layout[0]
        feeds = check_bumps(args.bumps, args.bump_sources, cluster_layout, args, failures)
        for net in NETS:
            if cluster_feed[net][:2] != ("sources", feeds[net]):
                failures.append(f"the cluster's {net} is fed {cluster_feed[net][1]} times by its {cluster_feed[net][0]}, "
                                f"not at the {feeds[net]} bump feed points")
        tile_size = ((tile_layout[1][2] - tile_layout[1][0]) * units / tile_layout[0],
                     (tile_layout[1][3] - tile_layout[1][1]) * units / tile_layout[0])
        instances = {name: entry for name, entry in cluster_layout[2].items() if entry[0] == args.module}
        if len(instances) != 8:
            raise Failure(f"the cluster holds {len(instances)} instances of {args.module}, not 8")
        boxes = {name: (x, y, x + tile_size[0], y + tile_size[1]) if orientation in ("N", "S", "FN", "FS") else None
                 for name, (_, x, y, orientation) in instances.items()}
        if None in boxes.values():
            raise Failure("a tile is rotated, which the maps do not draw")

        # Drops of both levels
        tile_drops = {net: read_voltages(Path(args.tile) / "ir" / f"{net}.voltage.csv", net, volts) for net in NETS}
        cluster_drops = {net: read_voltages(Path(args.cluster) / "ir" / f"{net}.voltage.csv", net, volts) for net in NETS}
        positions = {name: (rows[0][0] * units, rows[0][1] * units) for name, rows in cluster_drops["VDD"].items()}
        own = {net: max(drop for rows in tile_drops[net].values() for _, _, drop in rows) for net in NETS}
        budget = float(re.search(r"\(at most (\S+)\)", item(tile_report, "ir", "drop/VDD", args.tile))[1])

        # Memory path estimate
        macro_mw = tomllib.loads(need(args.limits, "limits").read_text()).get("power", {}).get("macro_mw", {})
        power = read_power(Path(args.cluster) / "power" / "instances.tsv")
        estimate = memory_estimate(power, Path(args.cluster) / "activity" / "activity.tcl", boxes, positions,
                                   tile["power_mw"], macro_mw, cluster["power_mw"], args.reach_um, units)
    except Failure as failure:
        print(f"FAIL ir_instances: {failure}")
        return 1

    # Sum the levels for each instance and rail
    say(f"{'instance':10} {'net':4} {'top mV':>7} {'added mW':>8} {'x':>6} {'top est mV':>10} {'tile mV':>7} {'sum mV':>7} {'sum %':>6}")
    table = ["instance\tnet\ttop_mv\tadded_mw_near\ttop_scale\ttop_estimate_mv\ttile_mv\tsum_mv\tsum_pct\tsum_without_estimate_pct\tverdict"]
    worst = {}
    for name in sorted(instances):
        for net in NETS:
            rows = cluster_drops[net].get(name)
            if not rows:
                failures.append(f"the cluster's {net} voltage file has no row for {name}")
                continue
            top = max(drop for _, _, drop in rows)
            extra_mw, _, ratio = estimate["local"][name]
            total = top * ratio + own[net]
            share = 100 * total / volts
            verdict = "PASS" if total <= limit_v else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{name} {net}: {1e3 * total:.2f} mV, {share:.3f}% of {volts:g} V, over {args.limit_pct:g}%")
            worst[net] = max(worst.get(net, 0), share)
            say(f"{name:10} {net:4} {1e3 * top:7.2f} {extra_mw:8.3f} {ratio:6.3f} {1e3 * top * ratio:10.2f} {1e3 * own[net]:7.2f} "
                f"{1e3 * total:7.2f} {share:6.3f} {verdict}")
            table.append("\t".join(str(value) for value in (name, net, f"{1e3 * top:.4f}", f"{extra_mw:.4f}", f"{ratio:.4f}",
                                                            f"{1e3 * top * ratio:.4f}", f"{1e3 * own[net]:.4f}", f"{1e3 * total:.4f}",
                                                            f"{share:.4f}", f"{100 * (top + own[net]) / volts:.4f}", verdict)))
    say(f"estimate: the top drop is scaled for the memory path at one read per bank per cycle "
        f"({estimate['added_mw']:.3f} mW added, {estimate['path_mw']:.3f} mW measured at {sum(estimate['reads'].values()):.2f} reads a cycle)")

    # Maps of each rail
    for net in NETS:
        points = []
        for name, rows in cluster_drops[net].items():
            if name not in instances:
                points += [(x, y, drop) for x, y, drop in rows]
        for name, (_, x, y, orientation) in instances.items():
            top = max(drop for _, _, drop in cluster_drops[net].get(name, [(0, 0, 0)])) * estimate["local"][name][2]
            origin = (x / units, y / units)
            size = (tile_size[0] / units, tile_size[1] / units)
            for rows in tile_drops[net].values():
                for px, py, drop in rows:
                    points.append((*placed(px, py, origin, orientation, size), drop + top))
        die = cluster_layout[1]
        outlines = [tuple(value / units for value in box) for box in boxes.values()]
        heat_map(maps / f"ir_cluster_{net}.png", ((die[2] - die[0]) / units, (die[3] - die[1]) / units), points, limit_v, outlines, 1.0)
        heat_map(maps / f"ir_tile_{net}.png", (tile_size[0] / units, tile_size[1] / units),
                 [point for rows in tile_drops[net].values() for point in rows], volts * budget / 100, [], 2.0)
    say(f"maps: {maps}/ir_cluster_VDD.png, ir_cluster_VSS.png (0 to {args.limit_pct:g}%), ir_tile_VDD.png, ir_tile_VSS.png (0 to {budget:g}%)")

    for failure in failures:
        say(f"FAIL {failure}")
    say(f"worst: {', '.join(f'{net} {share:.3f}%' for net, share in worst.items())} against {args.limit_pct:g}%")
    (out / "ir_instances.tsv").write_text("\n".join(table) + "\n")
    (out / "ir_instances.txt").write_text("\n".join(lines) + "\n")
    passed = sum(1 for row in table[1:] if row.endswith("PASS"))
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
