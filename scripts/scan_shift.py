#!/usr/bin/env python3
"""Scan shift simulation through every chain."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCHES = {"dda_tile": "tests/scan/dda_tile_scan_tb.sv", "dda_cluster": "tests/scan/dda_cluster_scan_tb.sv"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.loads = {}
        self.aliases = {}


def split_items(text):
    return [item.strip() for item in text.split(",") if item.strip()]


def expand_names(declaration, module):
    match = re.match(r"^\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", declaration, re.S)
    if match:
        msb, lsb, names = int(match.group(1)), int(match.group(2)), match.group(3)
    else:
        msb, lsb, names = None, None, declaration
    result = []
    for name in split_items(names):
        name = name.lstrip("\\").strip()
        if msb is not None:
            module.widths[name] = (msb, lsb)
        result.append(name)
    return result


def bits(expression, module):
    """Bit names of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        result = []
        for item in split_items(expression[1:-1]):
            result.extend(bits(item, module))
        return result
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width = int(constant.group(1))
        value = constant.group(3).replace("_", "")
        if constant.group(2) == "h":
            value = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "xxxx" for digit in value)
        value = value.rjust(width, "0")[-width:]
        return [f"constant_{digit}" for digit in value]
    if expression.startswith("\\"):
        match = re.match(r"^\\(\S+)\s*(\[\d+\])?$", expression)
        name, index = match.group(1), match.group(2)
        return [name + index] if index else expand_bus(name, module)
    match = re.match(r"^([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", expression)
    if match:
        name, high = match.group(1), int(match.group(2))
        low = int(match.group(3)) if match.group(3) else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return expand_bus(expression, module)


def expand_bus(name, module):
    if name not in module.widths:
        return [name]
    msb, lsb = module.widths[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            for statement in match.group(3).split(";"):
                parse_statement(statement.strip(), module)
            modules[module.name] = module
    return modules


def parse_statement(statement, module):
    if not statement:
        return
    keyword = re.match(r"^(input|output|inout|wire)\b\s*(.*)$", statement, re.S)
    if keyword:
        for name in expand_names(keyword.group(2), module):
            if keyword.group(1) != "wire":
                module.ports.append(name)
                module.directions[name] = keyword.group(1)
        return
    assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
    if assign:
        module.assigns.append((bits(assign.group(1), module), bits(assign.group(2), module)))
        return
    instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
    if not instance:
        return
    connections = {}
    for pin in re.finditer(r"\.(\\\S+|\w+)\s*\(\s*([^)]*?)\s*\)", instance.group(3)):
        connections[pin.group(1).lstrip("\\")] = pin.group(2)
    module.instances.append([instance.group(1), instance.group(2).lstrip("\\").strip(), connections])


def connect(modules):
    """Resolve every instance's pins to bit nets and index the loads."""
    for module in modules.values():
        for instance in module.instances:
            cell, name, connections = instance
            pins = {}
            for pin, expression in connections.items():
                nets = bits(expression, module)
                child = modules.get(cell)
                if child and pin in child.widths:
                    pins.update(zip(expand_bus(pin, child), nets))
                elif nets:
                    pins[pin] = nets[0]
            instance[2] = pins
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS or cell in modules:
                    module.loads.setdefault(net, []).append((instance, pin))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                module.aliases.setdefault(source, []).append(target)


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_flop(cell):
    return re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", cell) is not None


def transparent(cell):
    """Inversion of a buffer or inverter cell, None for any other cell."""
    if re.match(r"^(BUF|HB)", cell):
        return 0
    if re.match(r"^(INV|CKINV)", cell):
        return 1
    return None


def next_sink(module, modules, start):
    """Follow a net through buffers and inverters to the scan inputs it feeds."""
    sinks = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.match(r"^scan_out\[\d+\]$", net) and module.directions.get(net.split("[")[0]) == "output":
            sinks.append(("port", net, None, parity))
        for target in module.aliases.get(net, []):
            stack.append((target, parity))
        for instance, pin in module.loads.get(net, []):
            cell = instance[0]
            if cell in modules:
                if pin.startswith("scan_in["):
                    sinks.append(("block", instance, pin, parity))
            elif is_scan_flop(cell) and pin == "SI":
                sinks.append(("flop", instance, pin, parity))
            elif pin == "A" and transparent(cell) is not None and "Y" in instance[2]:
                stack.append((instance[2]["Y"], parity ^ transparent(cell)))
    return sinks


def trace(module, modules, start, memo):
    """Flops from a scan input to the scan output it reaches, its inversion and the blocks it passes."""
    key = (module.name, start)
    if key in memo:
        return memo[key]
    flops = []
    blocks = []
    visited = set()
    net, parity = start, 0
    while True:
        sinks = next_sink(module, modules, net)
        where = flops[-1] if flops else start
        if not sinks:
            fail(f"chain from {start} in {module.name} stops after {where}")
        if len(sinks) > 1:
            fail(f"chain from {start} in {module.name} branches after {where} to {len(sinks)} scan inputs")
        kind, item, pin, link = sinks[0]
        parity ^= link
        if kind == "port":
            end = item
            break
        name = item[1]
        if name in visited:
            fail(f"chain from {start} in {module.name} loops at {name}")
        visited.add(name)
        if kind == "flop":
            flops.append(name)
            parity ^= 1
            net = item[2].get("QN")
            if net is None:
                fail(f"scan flop {name} has no QN net")
            continue

        # Through a block's own chain
        blocks.append(name)
        inner, inner_parity, exit_port, _ = trace(modules[item[0]], modules, pin, memo)
        flops.extend(f"{name}/{flop}" for flop in inner)
        parity ^= inner_parity
        net = item[2].get(exit_port)
        if net is None:
            fail(f"{name} has no net on {exit_port}")
    memo[key] = (flops, parity, end, blocks)
    return memo[key]


def count_flops(module, modules, prefix=""):
    flops = set()
    plain = []
    for cell, name, _ in module.instances:
        if cell in modules:
            inner, inner_plain = count_flops(modules[cell], modules, prefix + name + "/")
            flops |= inner
            plain.extend(inner_plain)
        elif is_scan_flop(cell):
            flops.add(prefix + name)
        elif is_flop(cell):
            plain.append(prefix + name)
    return flops, plain


def output_pins(instance, modules):
    child = modules.get(instance[0])
    if child:
        return [pin for pin in instance[2] if child.directions.get(pin.split("[")[0]) == "output"]
    return [pin for pin in instance[2] if pin in OUTPUT_PINS]


def shift_cone(module, modules, cones, idle=frozenset()):
    """Instances and input ports that can reach a flop's scan input, enable or clock, less the idle blocks."""
    if module.name in cones:
        return cones[module.name]
    active = [instance for instance in module.instances if instance[1] not in idle]
    drivers = {}
    for instance in active:
        for pin in output_pins(instance, modules):
            drivers[instance[2][pin]] = instance
    sources = {}
    for left, right in module.assigns:
        for target, source in zip(left, right):
            sources[target] = source

    # Start from the pins that act in shift
    # With SE high a scan flop ignores D and a clock gate ignores ENA, so
    # the functional logic behind those pins is left out.
    stack = expand_bus("scan_out", module) if "scan_out" in module.directions else []
    kept = set()
    for instance in active:
        cell, pins = instance[0], instance[2]
        if cell in modules:
            child_ports = shift_cone(modules[cell], modules, cones)[1]
            stack.extend(net for pin, net in pins.items() if pin in child_ports)
        elif is_scan_flop(cell):
            stack.extend(pins[pin] for pin in ("SI", "SE", "CLK") if pin in pins)
        elif cell.startswith("ICG"):
            stack.extend(pins[pin] for pin in ("SE", "CLK") if pin in pins)
        else:
            continue
        kept.add(id(instance))

    # Walk back through the logic to the state and the ports
    ports = set()
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.directions.get(net.split("[")[0]) == "input" or module.directions.get(net) == "input":
            ports.add(net)
        if net in sources:
            stack.append(sources[net])
        instance = drivers.get(net)
        if instance is None or id(instance) in kept:
            continue
        kept.add(id(instance))
        stack.extend(instance[2].values())
    cones[module.name] = (kept, ports)
    return cones[module.name]


def net_text(name, module):
    if name.startswith("constant_"):
        return "1'b" + name[-1]
    match = re.match(r"^(\w+)\[\d+\]$", name)
    if match and match.group(1) in module.widths:
        return name
    if re.match(r"^[A-Za-z_]\w*$", name):
        return name
    return "\\" + name + " "


def write_shift_netlist(modules, top, path, idle):
    """The design cut down to the cone of its scan shift, as a netlist."""
    cones = {}
    shift_cone(modules[top], modules, cones, idle)
    lines = []
    cells = set()
    for name, (kept, _) in cones.items():
        module = modules[name]
        lines.append(f"module {name} ({', '.join(net_text(port, module) for port in module.ports)});")
        for port in module.ports:
            width = module.widths.get(port)
            bus = f" [{width[0]}:{width[1]}]" if width else ""
            lines.append(f"  {module.directions[port]}{bus} {net_text(port, module)};")
        used = set()
        body = []
        for instance in module.instances:
            if id(instance) not in kept:
                continue
            cell, instance_name, pins = instance
            child = modules.get(cell)
            connections = []
            if child:
                for port in child.ports:
                    nets = [pins.get(bit) for bit in expand_bus(port, child)]
                    if all(nets):
                        connections.append(f".{port}({{{', '.join(net_text(net, module) for net in nets)}}})")
                        used.update(nets)
            else:
                cells.add(cell)
                for pin, net in pins.items():
                    connections.append(f".{pin}({net_text(net, module)})")
                    used.add(net)
            label = instance_name if re.match(r"^[A-Za-z_]\w*$", instance_name) else "\\" + instance_name + " "
            body.append(f"  {cell} {label} ({', '.join(connections)});")
        for left, right in module.assigns:
            for target, source in zip(left, right):
                body.append(f"  assign {net_text(target, module)} = {net_text(source, module)};")
                used.update((target, source))
        buses = set()
        for net in sorted(used):
            base = net.split("[")[0]
            if net.startswith("constant_") or base in module.directions or net in module.directions:
                continue
            if base in module.widths and re.match(r"^\w+\[\d+\]$", net):
                if base not in buses:
                    buses.add(base)
                    lines.append(f"  wire [{module.widths[base][0]}:{module.widths[base][1]}] {base};")
            else:
                lines.append(f"  wire {net_text(net, module)};")
        lines.extend(body)
        lines.append("endmodule\n")
    Path(path).write_text("\n".join(lines))
    return sorted(cells)


def chain_groups(chains, jobs):
    """Chains in up to jobs groups, the chains through one block in one group."""
    components = []
    loose = {"chains": [], "blocks": set(), "weight": 0}
    for index, (flops, _, blocks) in enumerate(chains):
        if not blocks:
            loose["chains"].append(index)
            loose["weight"] += len(flops)
            continue
        group = {"chains": [index], "blocks": set(blocks), "weight": len(flops)}
        for other in [component for component in components if component["blocks"] & group["blocks"]]:
            components.remove(other)
            group["chains"] += other["chains"]
            group["blocks"] |= other["blocks"]
            group["weight"] += other["weight"]
        components.append(group)
    if loose["chains"]:
        components.append(loose)
    bins = [{"chains": [], "blocks": set(), "weight": 0} for _ in range(min(jobs, len(components)))]
    for component in sorted(components, key=lambda item: -item["weight"]):
        target = min(bins, key=lambda item: item["weight"])
        target["chains"] += component["chains"]
        target["blocks"] |= component["blocks"]
        target["weight"] += component["weight"]
    return bins


def used_cells(modules):
    return sorted({instance[0] for module in modules.values() for instance in module.instances if instance[0] not in modules})


def untimed_flop(text):
    """A kit flop without its timing checks, with a 10 ps output delay."""
    # Drop the gates that only feed the timing checks
    # They cost more simulation time than the flop's function.
    text = re.sub(r"\n\s*// Additional timing wires.*?(?=\n\s*specify)", "", text, flags=re.S)
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "", text, flags=re.S)

    # Feed the delayed copies that the timing checks drove
    declared = re.search(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", text)
    copies = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in split_items(declared.group(1)))
    text = re.sub(r"\nendmodule$", "\n" + copies + "endmodule", text)

    # Delay the output
    # Clock buffers have no delay here, so a flop clocked a few buffers
    # later would otherwise sample the data of one clocked earlier.
    return re.sub(r"\bbuf\s*\((QN?),", r"buf #0.01 (\1,", text)


def write_cell_models(cells, path, kit, extra_sources=()):
    """Verilog models of the used cells, from the kit's RVT files for every threshold flavor."""
    blocks = {}
    primitives = []
    for source in sorted(Path(kit).glob("asap7sc7p5t_*.v")):
        text = source.read_text()
        primitives.extend(re.findall(r"^primitive\b.*?^endprimitive", text, re.S | re.M))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            blocks[match.group(1)] = match.group(0)
    icg = (ROOT / "tb/models/ICGx1_ASAP7_75t_R.v").read_text()
    blocks["ICGx1"] = re.search(r"^module\s+ICGx1_ASAP7_75t_R\b.*?^endmodule", icg, re.S | re.M).group(0)
    known = set()
    for source in extra_sources:
        known.update(re.findall(r"^\s*module\s+(\w+)", Path(source).read_text(), re.M))

    lines = ["`timescale 1ns/10ps", ""] + primitives + [""]
    missing = []
    for cell in cells:
        if cell in known:
            continue
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", cell)
        if match and PHYSICAL_CELLS.match(match.group(1)):
            lines.append(f"module {cell};\nendmodule\n")
            continue
        if not match or match.group(1) not in blocks:
            missing.append(cell)
            continue
        text = blocks[match.group(1)].replace(f"{match.group(1)}_ASAP7_75t_R", cell, 1)
        if "altos_dff" in text:
            text = untimed_flop(text)
        lines.append(text + "\n")
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")
    Path(path).write_text("\n".join(lines))


def write_netlist(odb, out):
    """Netlist of a layout database, written by OpenROAD."""
    out.parent.mkdir(parents=True, exist_ok=True)
    script = out.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {out}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        fail(f"openroad could not write a netlist from {odb}: {result.stdout[-400:]}{result.stderr[-400:]}")


def stimulus(chains, longest, seed):
    """A walking one, then a random stream longer than the longest chain.

    A chain of length N shows the input of cycle t at cycle t + N, so the
    first N cycles fill it and the stream runs N cycles past its end.
    """
    generator = random.Random(seed)
    walk_start = 8
    random_start = walk_start + 9
    cycles = random_start + 2 * longest + 64
    streams = []
    for _ in range(chains):
        stream = [0] * cycles
        stream[walk_start] = 1
        for cycle in range(random_start, random_start + longest + 64):
            stream[cycle] = generator.randint(0, 1)
        streams.append(stream)
    return streams, walk_start, cycles


def run_simulation(top, netlists, cells, extra_sources, streams, cycles, work):
    bench = ROOT / BENCHES[top]
    chains = len(streams)
    stimulus_file = work / "stimulus.txt"
    trace_file = work / "scan_out.txt"
    with open(stimulus_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    binary = work / "scan.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), f"-Pscan_tb.CYCLES={cycles}", "-s", "scan_tb",
               str(bench), str(cells), *map(str, extra_sources), *map(str, netlists)]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog failed, see {work / 'compile.log'}: {result.stderr.strip().splitlines()[-1:]}")
    result = subprocess.run(["vvp", "-n", str(binary), f"+stimulus={stimulus_file}", f"+trace={trace_file}"],
                            capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not trace_file.exists():
        fail(f"vvp failed, see {work / 'simulation.log'}")
    rows = trace_file.read_text().split()
    if len(rows) != cycles:
        fail(f"bench wrote {len(rows)} of {cycles} cycles")
    return [[row[chains - 1 - chain] for row in rows] for chain in range(chains)]


def check_chain(index, length, parity, stream, observed, walk_start):
    """Compare one chain's output with its input delayed by its length."""
    expected = [str(bit ^ parity) for bit in stream]
    unknown = [cycle for cycle in range(length, len(observed)) if observed[cycle] not in "01"]
    if unknown:
        return f"unknown at scan_out[{index}] from cycle {unknown[0]} ({len(unknown)} cycles)"
    walk = [cycle - walk_start for cycle in range(walk_start, len(observed))
            if observed[cycle] == str(1 ^ parity)]
    delay = walk[0] if walk else None
    if delay != length:
        return f"walking one emerged after {delay} cycles, chain length {length}"
    wrong = [cycle for cycle in range(length, len(observed)) if observed[cycle] != expected[cycle - length]]
    if wrong:
        return f"{len(wrong)} mismatches, first at cycle {wrong[0]}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=sorted(BENCHES))
    parser.add_argument("--out", help="work folder (default build/dft/scan_TOP)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true", help="simulate the whole netlist, not only the cone of the shift")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once, each on a group of blocks")
    parser.add_argument("--chains", type=int, help="expected number of chains (default 2 for the tile, 20 for the cluster)")
    parser.add_argument("sources", nargs="+", help="netlists (.v) or layout databases (.odb), top first")
    arguments = parser.parse_args()
    work = Path(arguments.out or ROOT / f"build/dft/scan_{arguments.top}")
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")

    # Netlists, written from a database where one is given
    netlists = []
    for source in map(Path, arguments.sources):
        if not source.is_file():
            fail(f"missing {source}")
        if source.suffix == ".odb":
            netlist = work / f"{source.stem}_{len(netlists)}.v"
            print(f"scan_shift: writing {netlist.name} from {source}", flush=True)
            write_netlist(source, netlist)
            source = netlist
        netlists.append(source)
    modules = parse_netlists(netlists)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(map(str, netlists))}")
    connect(modules)
    top = modules[arguments.top]

    # Chains from the netlist
    chain_count = len(expand_bus("scan_in", top)) if "scan_in" in top.widths else 0
    expected_count = arguments.chains or (20 if arguments.top == "dda_cluster" else 2)
    if chain_count != expected_count:
        fail(f"{arguments.top} has {chain_count} scan inputs, expected {expected_count}")
    memo = {}
    chains = []
    for index in range(chain_count):
        flops, parity, end, blocks = trace(top, modules, f"scan_in[{index}]", memo)
        if end != f"scan_out[{index}]":
            fail(f"chain {index} ends at {end}")
        chains.append((flops, parity, blocks))
        print(f"scan_shift: chain {index} has {len(flops)} flops, {'inverting' if parity else 'not inverting'}", flush=True)
    all_flops, plain = count_flops(top, modules)
    chained = [flop for flops, _, _ in chains for flop in flops]
    if plain:
        fail(f"{len(plain)} flops without scan, first {plain[0]}")
    if len(set(chained)) != len(chained) or set(chained) != all_flops:
        fail(f"chains hold {len(set(chained))} of {len(all_flops)} scan flops")
    with open(work / "chains.txt", "w") as handle:
        for index, (flops, parity, _) in enumerate(chains):
            handle.write(f"chain {index} length {len(flops)} inversion {parity}\n")
            handle.writelines(f"  {flop}\n" for flop in flops)

    # Cut the design into groups of chains, a cone of the shift for each
    sources = []
    if arguments.full:
        groups = [{"chains": list(range(chain_count)), "netlists": netlists}]
        (work / "group0").mkdir(exist_ok=True)
        cells_used = set(used_cells(modules))
        if arguments.top == "dda_cluster":
            sources = sorted((ROOT / "rtl/models").glob("*.sv"))
    else:
        groups = chain_groups(chains, arguments.jobs)
        blocks = {block for _, _, chain_blocks in chains for block in chain_blocks}
        cells_used = set()
        for number, group in enumerate(groups):
            group_work = work / f"group{number}"
            group_work.mkdir(exist_ok=True)
            group["netlists"] = [group_work / "shift.v"]
            cells_used |= set(write_shift_netlist(modules, arguments.top, group["netlists"][0], blocks - group["blocks"]))
        print(f"scan_shift: {len(groups)} simulations, chains {' | '.join(' '.join(map(str, group['chains'])) for group in groups)}",
              flush=True)
    cells = work / "cells.v"
    write_cell_models(sorted(cells_used), cells, Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell", sources)

    # Shift every group at once
    longest = max(len(flops) for flops, _, _ in chains)
    streams, walk_start, cycles = stimulus(chain_count, longest, arguments.seed)
    print(f"scan_shift: shifting {cycles} cycles through {chain_count} chains", flush=True)
    with ThreadPoolExecutor(max_workers=len(groups)) as pool:
        runs = [pool.submit(run_simulation, arguments.top, group["netlists"], cells, sources, streams, cycles,
                            work / f"group{number}") for number, group in enumerate(groups)]
        observed = [run.result() for run in runs]

    # Every chain against its input
    failures = 0
    owner = {index: number for number, group in enumerate(groups) for index in group["chains"]}
    for index, (flops, parity, _) in enumerate(chains):
        problem = check_chain(index, len(flops), parity, streams[index], observed[owner[index]][index], walk_start)
        print(f"scan_shift: chain {index} {'FAIL ' + problem if problem else 'ok'}")
        failures += problem is not None
    seconds = time.time() - started
    if failures:
        print(f"SCAN SHIFT FAIL: {failures} of {chain_count} chains, {seconds:.0f} s")
        return 1
    print(f"SCAN SHIFT PASS: {chain_count} chains, {len(chained)} flops, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
