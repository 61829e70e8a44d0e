#!/usr/bin/env python3
"""Switching activity of a gate-level bench run, pin by pin."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, bits, expand_bus, fail, parse_netlists, used_cells, write_cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DUMP = ROOT / "tests/power/activity_dump.sv"
MEMORY_MODELS = sorted((ROOT / "rtl/models").glob("*.sv"))
SCOPES = {"cluster": ("bench.dut", "dda_cluster"), "tile": ("bench.dut.u_tile0", "dda_tile")}

# The kit's scan flop orders itself behind zero-delay clock buffers by a 10 ps
# output delay; in the Verilator build a plain model with a nonblocking
# update does that instead.
SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule
"""

# Dump only the cluster's nets and tile 0's. A file with tracing off hides
# the instances that it holds as well, so the bench and the wrapper stay on.
TRACE_CONFIG = """`verilator_config
tracing_off -file "{cells}"
{memories}
{tiles}
"""


def compile_bench(simulator, bench, top, netlists, modules, work):
    cells = work / "cells.v"
    write_cell_models(used_cells(modules), cells, Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell",
                      MEMORY_MODELS)
    log = work / "compile.log"
    if simulator == "icarus":
        # The wrapper goes first: its timescale then holds for a bench that has none
        binary = work / "bench.vvp"
        command = ["iverilog", "-g2012", f"-DPOWER_BENCH={top}", "-o", str(binary), "-s", "power_top",
                   "-I", str(ROOT / "tb"), str(DUMP), str(bench), str(cells), *map(str, MEMORY_MODELS),
                   *map(str, netlists)]
        result = subprocess.run(command, capture_output=True, text=True)
        log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
        if result.returncode != 0:
            fail(f"iverilog failed, see {log}: {result.stderr.strip().splitlines()[-1:]}")
        return ["vvp", "-n", str(binary)]

    # Verilator: plain scan flops, tracing limited by a configuration file
    text = cells.read_text()
    for name in sorted(set(re.findall(r"^module\s+(SDFHx1_ASAP7_75t_\w+)", text, re.M))):
        text = re.sub(rf"^module\s+{name}\b.*?^endmodule\n", SCAN_FLOP.format(name=name), text, flags=re.S | re.M)
    leftover = [name for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M)
                if re.search(r"\baltos_", body)]
    if leftover:
        fail(f"no Verilator model for the sequential cells {' '.join(leftover[:5])}")
    cells.write_text(text)
    tiles = [instance[1] for instance in modules["dda_cluster"].instances if instance[0] == "dda_tile"]
    config = work / "trace.vlt"
    config.write_text(TRACE_CONFIG.format(
        cells=cells,
        memories="\n".join(f'tracing_off -file "{model}"' for model in MEMORY_MODELS),
        tiles="\n".join(f'tracing_off -scope "power_top.bench.dut.{name}{suffix}"'
                        for name in tiles if name != "u_tile0" for suffix in ("", ".*"))))
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000", "-j", "3",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", f"-DPOWER_BENCH={top}", "--top-module", "power_top",
               "--Mdir", str(objects), "-o", "bench", "-I" + str(ROOT / "tb"), str(config), str(DUMP), str(bench),
               str(cells), *map(str, MEMORY_MODELS), *map(str, netlists)]
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not (objects / "bench").is_file():
        errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
        fail(f"verilator failed, see {log}: {errors[:1]}")
    return [str(objects / "bench"), "+verilator+seed+1", "+verilator+rand+reset+2"]


def run_bench(runner, plusargs, work):
    """Run from the project root, where the bench finds its cases."""
    command = [*runner, *plusargs]
    figures = {}
    verdict = None
    with open(work / "simulation.log", "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            log.flush()
            if line.startswith(("FIGURE", "activity_dump:", "idle:")) or "BENCH" in line:
                print(f"power_activity: {line.rstrip()}", flush=True)
            if line.startswith("FIGURE "):
                name, value = line.split()[1:3]
                figures[name] = value
            if re.search(r"\bBENCH (PASS|FAIL)", line):
                verdict = line.strip()
        process.wait()
    if process.returncode != 0 or verdict is None or not verdict.endswith("BENCH PASS"):
        fail(f"bench did not pass: {verdict or 'no verdict'}, see {work / 'simulation.log'}")
    return figures


def read_vcd(path, scopes, from_ps, to_ps):
    """Toggle count and time at 1 of every bit in the scopes, within the window."""
    codes = {}
    names = {scope: {} for scope in scopes}
    stack = []
    scale = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = words[1] if len(words) > 1 else next(vcd).strip()
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                scale = int(match.group(1)) * {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1,
                                               "fs": 10**-3}[match.group(2)]
            elif words[0] == "$scope":
                stack.append(words[2].lstrip("\\"))
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                scope = ".".join(stack[1:])
                if scope in names:
                    width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                    range_match = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if width == 1:
                        bit_names = [name]
                    else:
                        msb, lsb = (width - 1, 0)
                        if range_match:
                            msb, lsb = int(range_match.group(1)), int(range_match.group(2))
                        step = -1 if msb >= lsb else 1
                        bit_names = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    codes.setdefault(code, width)
                    for position, bit_name in enumerate(bit_names):
                        names[scope][bit_name] = (code, position)
            elif words[0] == "$enddefinitions":
                break
        if scale is None:
            fail(f"{path} has no timescale")

        # Per code: value, time of the last change, toggles, time at 1
        state = {code: [["x"] * width, [from_ps] * width, [0] * width, [0] * width] for code, width in codes.items()}
        now = from_ps
        complete = False
        for line in vcd:
            head = line[0]
            if head == "#":
                now = int(line[1:]) * scale
                if now >= to_ps:
                    complete = True
                    break
                continue
            if head in "01xzXZ":
                code = line[1:].strip()
                values = head.lower()
            elif head in "bB":
                value, code = line[1:].split()
                record = state.get(code)
                if record is None:
                    continue
                width = len(record[0])
                value = value.lower()
                values = value.rjust(width, value[0] if value[0] in "xz" else "0")[-width:]
            else:
                continue
            record = state.get(code)
            if record is None:
                continue
            current, since, toggles, high = record
            for position, value in enumerate(values):
                old = current[position]
                if old == value:
                    continue
                if old == "1":
                    high[position] += now - since[position]
                if old in "01" and value in "01" and now > from_ps:
                    toggles[position] += 1
                current[position] = value
                since[position] = now
    if not complete:
        fail(f"{path} ends at {now} ps, before the window's end at {to_ps} ps")
    for current, since, toggles, high in state.values():
        for position, value in enumerate(current):
            if value == "1":
                high[position] += to_ps - since[position]
    return names, state


def pin_nets(module, modules):
    """Every pin of every instance with the bit net it is on, and the module's ports."""
    result = []
    for cell, name, connections in module.instances:
        child = modules.get(cell)
        for pin, expression in connections.items():
            nets = bits(expression, module)
            if child is not None and pin in child.widths:
                pins = expand_bus(pin, child)
            elif len(nets) > 1:
                pins = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
            else:
                pins = [pin]
            for pin_name, net in zip(pins, nets):
                result.append((f"{name}/{pin_name}", net))
    for port in module.ports:
        for bit_name in expand_bus(port, module):
            result.append((bit_name, bit_name))
    return result


def write_activity(path, scope, module, modules, names, state, window_ps):
    """Density per ns and duty of each pin, as a Tcl array.

    A net that stays unknown through the window (an SRAM output that no read
    has set since power-up, and the logic behind it) never switches, so it
    gets no transitions and a duty of one half.
    """
    counts = {"dump": 0, "constant": 0, "unknown": 0, "missing": 0}
    missing = []
    with open(path, "w") as out:
        out.write(f"# activity of {scope} over {window_ps} ps\n")
        for pin, net in pin_nets(module, modules):
            if net in ("constant_0", "constant_1"):
                density, duty = 0.0, 1.0 if net == "constant_1" else 0.0
                counts["constant"] += 1
            elif net in names:
                code, position = names[net]
                current, _, toggles, high = state[code]
                density = toggles[position] / (window_ps / 1000.0)
                duty = high[position] / window_ps
                if current[position] not in "01" and toggles[position] == 0 and high[position] == 0:
                    duty = 0.5
                    counts["unknown"] += 1
                else:
                    counts["dump"] += 1
            else:
                counts["missing"] += 1
                missing.append(f"{pin} ({net})")
                continue
            out.write(f"set {{activity({pin})}} {{{density:.6g} {duty:.6g}}}\n")
    return counts, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="bench source (tests/power/idle_tb.sv, tb/dda_cluster_tb.sv)")
    parser.add_argument("--top", required=True, help="bench module")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--plusarg", action="append", default=[], help="passed to the bench, without the +")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--window-figures", help="START,END: the bench's figures that must give the same window")
    parser.add_argument("--keep-vcd", action="store_true", help="keep the window's dump, window.vcd")
    parser.add_argument("--from-dump", action="store_true", help="count a kept window.vcd again, without simulating")
    parser.add_argument("netlists", nargs=2, help="the cluster's final netlist, then the tile's")
    arguments = parser.parse_args()
    work = Path(arguments.out)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    if arguments.to_ns <= arguments.from_ns:
        fail(f"window {arguments.from_ns} to {arguments.to_ns} ns is empty")
    netlists = [Path(name) for name in arguments.netlists]
    for path in netlists + [Path(arguments.bench)]:
        if not path.is_file():
            fail(f"missing {path}")

    # Read and compile
    modules = parse_netlists(netlists)
    for _, module_name in SCOPES.values():
        if module_name not in modules:
            fail(f"no module {module_name} in {' '.join(map(str, netlists))}")
    print(f"power_activity: {len(modules['dda_cluster'].instances)} cluster and "
          f"{len(modules['dda_tile'].instances)} tile instances", flush=True)
    vcd = work / "window.vcd"
    figures = {}
    if not arguments.from_dump:
        runner = compile_bench(arguments.simulator, Path(arguments.bench).resolve(), arguments.top,
                               [path.resolve() for path in netlists], modules, work)
        print(f"power_activity: compiled in {time.time() - started:.0f} s", flush=True)

        # Simulate, dumping the window
        plusargs = [f"+{item}" for item in arguments.plusarg]
        plusargs += [f"+dump_from_ns={arguments.from_ns}", f"+dump_to_ns={arguments.to_ns}", f"+dump_file={vcd}"]
        figures = run_bench(runner, plusargs, work)
        print(f"power_activity: simulated in {time.time() - started:.0f} s, {vcd.stat().st_size / 1e6:.0f} MB dump",
              flush=True)
    elif not vcd.is_file():
        fail(f"no {vcd} to count again")
    if arguments.window_figures and not arguments.from_dump:
        for figure, expected in zip(arguments.window_figures.split(","), (arguments.from_ns, arguments.to_ns)):
            if figure not in figures or abs(float(figures[figure]) - expected) > 0.05:
                fail(f"the bench gives {figure} {figures.get(figure, 'no figure')}, the window {expected} ns")
        print(f"power_activity: the bench's {arguments.window_figures} match the window", flush=True)

    # Count and write each scope's pins
    from_ps = round(arguments.from_ns * 1000)
    to_ps = round(arguments.to_ns * 1000)
    names, state = read_vcd(vcd, [scope for scope, _ in SCOPES.values()], from_ps, to_ps)
    failed = False
    for level, (scope, module_name) in SCOPES.items():
        if not names[scope]:
            fail(f"the dump has no scope {scope}")
        counts, missing = write_activity(work / f"{level}_activity.tcl", scope, modules[module_name], modules,
                                         names[scope], state, to_ps - from_ps)
        print(f"power_activity: {level} ({scope}): {counts['dump']} pins from the dump, {counts['constant']} on "
              f"constants, {counts['unknown']} unknown through the window, {counts['missing']} not in the dump",
              flush=True)
        if missing:
            (work / f"{level}_missing.txt").write_text("\n".join(missing) + "\n")
            print(f"power_activity: first not in the dump: {', '.join(missing[:3])}", flush=True)
            failed = True
    with open(work / "window.txt", "a" if arguments.from_dump else "w") as out:
        out.write(f"from_ns {arguments.from_ns}\nto_ns {arguments.to_ns}\n")
        for name, value in figures.items():
            out.write(f"{name} {value}\n")
    if not arguments.keep_vcd and not arguments.from_dump:
        vcd.unlink()
    seconds = time.time() - started
    if failed:
        print(f"POWER ACTIVITY FAIL: pins whose nets are not in the dump, {seconds:.0f} s")
        return 1
    print(f"POWER ACTIVITY PASS: {arguments.to_ns - arguments.from_ns:.1f} ns window, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"POWER ACTIVITY FAIL: {error}")
        sys.exit(1)
