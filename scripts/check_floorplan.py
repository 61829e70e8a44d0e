"""Floorplan and scan targets of the placed tile."""

import os
import re
import sys

import odb

# Targets from the specification's floorplan and scan sections
UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
PIN_SPAN = 0.4
SIGNAL_PIN_LAYERS = {"M3", "M5"}
SUPPLY_PIN_LAYERS = {"M7"}
TOP_SIGNAL_LAYER = "M6"
CHAINS = 2
SLVT_SHARE = 28.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL  input: no {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().getName().startswith(PHYSICAL)]


def buffered(net):
    """The net and every net that buffers repeat from it."""
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if master.startswith("BUF") and iterm.isInputSignal():
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None and output not in nets:
                    nets.append(output)
    return nets


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_floorplan.py PLACED_ODB [FLOORPLAN_ODB]")
    placed = sys.argv[1]
    floorplan = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed), "2_floorplan.odb")

    # Starting utilization, on the floorplan
    print(f"check_floorplan: {floorplan}")
    _, block = load(floorplan)
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                    for inst in logic_cells(block))
    utilization = 100.0 * cell_area / core_area
    check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of {core_area:.0f} um2 at the floorplan, target {UTILIZATION}%")
    aspect = core.dx() / core.dy()
    check("outline", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, {aspect:.3f}:1, target {ASPECT}:1")

    # Placed design
    print(f"check_floorplan: {placed}")
    _, block = load(placed)
    die = block.getDieArea()
    core = block.getCoreArea()
    cells = logic_cells(block)

    # Keep-outs: every cell's centre inside the core, none in the die margin
    # Global placement is not legal yet, so a cell may overhang the core edge.
    outside = []
    for inst in block.getInsts():
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
            outside.append(inst.getName())
    check("keep-outs", not outside, f"{len(outside)} cells outside the core {outside[:5]}")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check("placed", not unplaced, f"{len(unplaced)} unplaced cells {unplaced[:5]}")

    # Pin sides: signals on the north edge at the east end, supplies on M7
    bad_signal = []
    bad_supply = []
    pin_start = die.xMin() + PIN_SPAN * die.dx()
    signals = 0
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply:
                    if layer not in SUPPLY_PIN_LAYERS:
                        bad_supply.append(f"{bterm.getName()} on {layer}")
                    continue
                signals += 1
                north = box.yMax() == die.yMax()
                east = (box.xMin() + box.xMax()) / 2 >= pin_start
                if not (north and east and layer in SIGNAL_PIN_LAYERS):
                    bad_signal.append(f"{bterm.getName()} at ({microns(block, box.xMin()):.2f}, {microns(block, box.yMin()):.2f}) on {layer}")
    check("pin sides", signals > 0 and not bad_signal,
          f"{signals} signal pins, {len(bad_signal)} off the north edge's east {100 * (1 - PIN_SPAN):.0f}% or off M3 and M5 {bad_signal[:5]}")
    supplies = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    check("supply pins", len(supplies) == 2 and not bad_supply and all(b.getBPins() for b in supplies),
          f"{len(supplies)} supply ports, {len(bad_supply)} shapes off M7 {bad_supply[:3]}")

    # Supplies: every cell's supply pins on a supply net
    unsupplied = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    unsupplied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check("supplies", not unsupplied, f"{len(unsupplied)} unconnected supply pins {unsupplied[:5]}")

    # Macro orientation: the tile holds none
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check("macros", not macros, f"{len(macros)} macros in the tile")

    # Routing layers: no signal wire or pin above M6
    tech = block.getDb().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(net.getWire())
        shape = odb.dbShape()
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.append(net.getName())
                break
    setup = open("flow/tile/setup.tcl").read()
    layers = re.search(r"set_routing_layers -signal (\S+) -clock (\S+)", setup)
    check("routing layers", not high and layers is not None and layers.group(1).endswith(TOP_SIGNAL_LAYER)
          and layers.group(2).endswith(TOP_SIGNAL_LAYER),
          f"flow routes signals on {layers.group(1) if layers else 'unset'}, clocks on {layers.group(2) if layers else 'unset'}, {len(high)} nets above {TOP_SIGNAL_LAYER}")

    # Scan: every flop a scan flop, each in one of two chains
    plain = [inst.getName() for inst in cells if re.match(r"DFF", inst.getMaster().getName())]
    scan = {inst.getName(): inst for inst in cells if inst.getMaster().getName().startswith("SDFH")}
    check("scan flops", not plain and scan, f"{len(scan)} SDFHx1, {len(plain)} plain flops {plain[:5]}")
    enable = block.findNet("scan_en")
    enable_nets = buffered(enable) if enable is not None else []
    unenabled = [name for name, inst in scan.items() if inst.findITerm("SE").getNet() not in enable_nets]
    check("scan enable", enable is not None and not unenabled, f"{len(unenabled)} flops off scan_en")
    seen = set()
    lengths = []
    broken = []
    for index in range(CHAINS):
        start = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if start is None or end is None or start.getNet() is None or end.getNet() is None:
            broken.append(f"chain {index} has no connected ports")
            lengths.append(0)
            continue
        net = start.getNet()
        length = 0
        while True:
            nets = buffered(net)
            if end.getNet() in nets:
                break
            loads = [iterm for other in nets for iterm in other.getITerms()
                     if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in scan]
            if len(loads) != 1:
                broken.append(f"chain {index} breaks after {length} flops at net {net.getName()}")
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                broken.append(f"chain {index} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                broken.append(f"chain {index} ends at {inst.getName()} with no QN net")
                break
        lengths.append(length)
    missing = len(scan) - len(seen)
    check("chains", not broken and missing == 0 and max(lengths) - min(lengths) <= 1,
          f"lengths {lengths}, {missing} scan flops in no chain {broken[:3]}")

    # SLVT share of the logic cells
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    check("slvt share", share <= SLVT_SHARE, f"{slvt} of {len(cells)} cells, {share:.1f}%, limit {SLVT_SHARE}%")

    print(f"check_floorplan: {len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


main()
