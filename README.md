# Hangzhou-DDA

Hangzhou-DDA is the ray traversal cluster of a neural-rendering accelerator.
It walks rays through a 128 x 128 x 128 occupancy grid with a three-level
DDA (macrocells, bricks, voxels), skips empty space, and returns the
occupied intervals along each ray. It is built in ASAP7 for a 1.0 GHz core
clock at SS: eight hardened tiles (`dda_tile`, 6 ray contexts each) and a top
(`dda_cluster`) with the dispatch, memory arbiter, interval collector, update
writer, BIST, APB registers and eight SRAMs.

![routed cluster](runs/cluster_routed.png)

The routed cluster, 936.9 x 187.4 um, with the eight tiles and the SRAM
columns drawn as their abstracts (`runs/cluster_routed.png`, run14, the same database as run15, drawn by `make cluster-image`).
The routed tile of run10, with its cells, power straps and pins, is in
`runs/dda_tile_routed.png`.

**Status: release 1.3 (784da74) is signed off at both levels by one `make
signoff` from an empty `build/`, and `signoff run --release` passed at
both levels (run15).** Commits after 784da74 change documents only. Release
1.3 adds to release 1.2 the STATUS repair (a153fca), the flow changes since
release 1.2 (timing views by clock slew and input slew, the tree stage
reading the tile's insertion delay from them), the closing ECO stage
(`flow/cluster/eco_close.tcl`) and the BIST bench
(`tests/bist/dda_cluster_bist_tb.sv`). Release 1.1 (ddd8983) and release
1.2 (6f247a0) stay as they were released.

**RTL freeze: 546f497**, with four changes since: 2f0f212 narrows the step
unit's write-back context port to the width that `CONTEXTS` needs (reason:
run3's electrical report, an inverter on the tied bit with 39 loads),
5337dcd arms the ray setup's queue-credit assertion after the first reset
(reason: run4's gate-level runs of the final netlist, which stopped on it
2 ns in; the tile's netlist is unchanged), 1f838d2 puts the step
unit's stage payloads and the level switch's registers behind clock gates
(reason: `runs/power_baseline.rst`, 1,832 of the tile's 7,063 flip-flops
clocked at idle), and a153fca registers the cluster's STATUS bits beside
its idle bit and ends BIST pending or running in the cycle that sees the
test end (reason: the cluster testbench's `+test=frames` read STATUS
0x00000011, idle beside frame open, and a read at a BIST's end could
return 0x00000006, done beside running).
Later RTL changes need a reason from a report, a review or a failing
test, named in the commit message.

## Targets and results

Release 1.3's cluster figures (784da74, run15's sign-off), where they
differ from release 1.2's below:

| Target | Limit | Release 1.3 | Run |
|---|---|---|---|
| Cluster setup at SS, func and shift | 0 ps or more | +0.7 ps, `u_update_writer.broadcast_valid` to `u_dispatch.u_bus_east.data_out[15]` | run15 |
| Cluster hold at SS, TT, FF | 0 ps or more | +28.1, +20.0, +8.6 ps | run15 |
| Cluster slew, each corner | 320 ps | 0 pins over | run15 |
| Cluster port-register skew | 50 ps in func, 500 ps in shift | 36.4 ps in func (`u_collector_reset/rst_out`, FF); 38.8 ps in shift (`core_up_link[0]`, FF), the recorded figure | run15 |
| Cluster clock slew at TT | 60 ps | 37.1 ps | run15 |
| Cluster power, peak workload (TT) | for the grid | 128.05 mW | run15 |
| Cluster static IR drop, own | 1.8% | VDD 1.330% at the SRAM `u_base0.u_macro`, VSS 1.319% | run15 |
| Cluster power, idle | for information | 39.23 mW, each tile 1.30 mW | `make power-idle` on run15's databases |
| Top cells | plan 15,000; size check 30,000 planned, at most 45,000 | 31,673 synthesized | run15 |
| Hold buffers in the top | fewer toggling cells | 1,580 (`hold*`), and 13 from the closing ECO | `scripts/hold_buffers.tcl`, run14 (the same database as run15) |
| Cluster DRC, LVS, equivalence, gate-level runs | clean | clean; gate-level 20 of 20 | run15 |
| Bench runs on the RTL | all pass | 14 of 14 items (cluster) | run15 |
| Flat timing, both levels, func and shift | 0 ps, within 10 ps of the hierarchical slack | passes in all four runs: setup +0.7 ps at SS, hold +5.3 ps at FF (inside the tiles); largest difference 4.2 ps (`u_tile6/scan_out[0]` to `scan_out[12]`, shift at FF) | `scripts/flat_timing.py`, run15 |
| Tile | as release 1.2 | the same recorded figures, `SIGNOFF PASS`, release run passed (record 22 of 22) | run15 |
| Release runs | `SIGNOFF PASS` | tile 29 passed, record 22 of 22; cluster 30 passed, record 24 of 24 | run15 |
| Mutants caught, cluster (all / control) | 85% / 70% | 100% / 100% with the BIST bench; 96.7% / 100% by the specification's bench alone, which binds at a release (survivor 23) | run15 |

The rest of this section holds release 1.2's figures.

The table holds release 1.2's signed-off figures, with release 1.1's in
parentheses where they differ. Figures come from the runs named in the
last column; `runs/` holds their records. "run12" is one `make signoff`
from an empty `build/` in a clean clone of 6f247a0: both levels from
synthesis to GDS, both whole sign-offs, the project's own checks, then
`signoff run --release` at both levels and `make views`. Every layout
stage's output was identical to that of the step-by-step runs that made
the layouts: "run10" (the tile, and the cluster's stage methods) and
"run11" (the cluster laid out on the tile views that it is signed off
with). "ci" is the CI steps (`make ci`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | all pass | 14 of 14 items (cluster), 13 of 13 (tile) | run12 |
| Sustained steps per cycle | 5.0 or more | 5.409 at 6 contexts | bench, `+test=sustained` |
| Memory return latency without contention | 8 cycles | 7 cycles (RTL assertion) | bench |
| Tile cells | plan 26,000; size check 52,000 planned, at most 78,000 | 44,981 synthesized (40,574 by the size check) (44,717) | run12 |
| Top cells | plan 15,000; size check 30,000 planned, at most 45,000 | 31,555 synthesized (28,603 by the size check, buffers and ties aside) | run12 |
| Tile die area | 11,300 um2 at most | 11,262 um2 (149.002 x 75.581 um) | run12 |
| Cluster die area | 175,600 um2 at most | 175,556 um2 (936.9 x 187.38 um) | run12 |
| Placement setup at SS (ideal clocks) | -50 ps or better | tile +8.3 ps; cluster -2.0 ps (+13.1, +3.9) | run12 |
| Tile setup at SS, 5% OCV, func and shift | 0 ps or more | +20.1 ps (+13.0) | run12 |
| Tile hold at SS, TT and FF | 0 ps or more | +5.3 ps at FF (+3.3) | run12 |
| Tile slew at SS | 320 ps | 265.6 ps (282) | run12 |
| Tile static IR drop, peak workload | 0.6% | VDD 0.316%, VSS 0.314% at 9.86 mW (0.376%, 0.493% at 11.69 mW) | run12 |
| Tile DRC, LVS, equivalence, gate-level runs | clean | clean; gate-level 20 of 20 | run12 |
| Hold buffers, final databases | fewer toggling cells | tile 622 (1,874); top 1,558 (4,212), one chain from a tile output (413) | `scripts/hold_buffers.tcl`, run11 |
| Cluster detailed route, ECO route | no violations | 0 after detailed route; each ECO pass and the sizing stage 0 | run11 |
| Cluster setup at SS, func and shift | 0 ps or more | +6.1 ps, `upd_data[47]` to `u_update_writer.beat[47]` (+12.2) | run12 |
| Cluster hold at SS, TT, FF | 0 ps or more | +6.1, +10.3, +5.0 ps, scan hops (+11.4, +9.9, +5.2) | run12 |
| Cluster slew, each corner | 320 ps (tile inputs: 80, 60, 45 ps by their views) | 0 pins over; nearest its limit `u_tile5/ret_base[5]`, 69.8 ps against 80 at SS | run12 |
| Cluster port-register skew | 50 ps | 32.9 ps at FF (`u_update_writer.state[1]`), 31.3 ps at SS, 0 of 758 registers over (49.1 ps) | run12 |
| Cluster clock slew at TT | 60 ps | 38.9 ps, 0 of 8,597 pins over (33.9) | run12 |
| Cluster power, peak workload (TT) | for the grid | 128.04 mW, the eight tiles at 9.86 mW each (142.94, 11.69) | run12 |
| Cluster static IR drop, own | 1.8% | VDD 1.346% at `clkbuf_leaf_14_clk`, VSS 1.324% (1.335%, 1.411%) | run12 |
| IR drop at each tile, top plus tile | 2.4% | at most 0.884% (VDD, `u_tile1`), 0.779% (VSS) (1.046%, 1.041%) | `scripts/ir_instances.py`, run12 |
| Cluster DRC | clean | 0 violations (258 rules) | run12 |
| Cluster LVS, equivalence, gate-level runs | clean | clean; gate-level 20 of 20 | run12 |
| Flat timing, both levels, func and shift | 0 ps, within 10 ps of the hierarchical slack | **fails**: every check met flat (setup +6.1 ps at SS, hold +5.0 ps at FF); the 10 ps comparison fails in three of four runs, setup into tile inputs up to 24.6 ps more pessimistic in the views (release 1.1, run8: passed, within 9.7 ps) | `scripts/flat_timing.py`, run12 |
| Scan shift through every chain | all 20 | 20 chains, 65,101 flops; tile alone 2 chains, 7,063 flops | `scripts/scan_shift.py`, run12 |
| Control outputs known after reset | all | all, at both levels | `scripts/fourstate.py`, run12 |
| SLVT share | 28% at most | tile 25.3%; cluster top 0% (L and R only) (24.4%, 0%) | `scripts/slvt_share.py`, run12 |
| Mutants caught (all / control) | 85% / 70% | tile 100% / 95% (survivor 92 proved equivalent under the return rule, `make formal`); cluster 100% / 100% in release 1.2 | run12, ci |
| Coverage (lines / branches) | 90% | tile 99.7% / 99.6%, cluster 99.7% / 99.5% | run12, ci |

## Release 1.3

Release 1.3 is commit 784da74 on `main` (the repository keeps no tags).
Its layouts are run15's (`runs/run15.rst`): one `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record` of 784da74 from an empty `build/` in
a clean clone beside the specification's lock, from 10:05 to 14:39 UTC on
2026-12-29. Both sign-offs ended `SIGNOFF PASS`, the project's own checks
passed (flat timing among them), and `runs/signoff.csv` came out as
committed. Every cluster database from placement to `6_final.odb` has the
same content as the steps of run13 and run14 that made it first. In the
same clone `signoff run --release` ran at both levels, each in a folder of
its own, and `make views` built the hand-off views.

| Level | `signoff run --release` | Layout |
|---|---|---|
| `dda_tile` | `SIGNOFF PASS`, 29 passed, 5 not applicable; record 22 of 22 | run15 |
| `dda_cluster` | `SIGNOFF PASS`, 30 passed, 4 not applicable; record 24 of 24 | run15 |

| Figure | Release 1.2 | Release 1.3 | Source |
|---|---|---|---|
| Cluster setup at SS | +6.1 ps | +0.7 ps (listed) | cluster sign-off, run12, run15 |
| Cluster hold at SS, TT, FF | +6.1, +10.3, +5.0 ps | +28.1, +20.0, +8.6 ps | cluster sign-off, run12, run15 |
| Port-register skew, func | 32.9 ps | 36.4 ps | cluster sign-off, run12, run15 |
| Clock slew at TT | 38.9 ps | 37.1 ps | cluster sign-off, run12, run15 |
| Cluster power, peak workload (TT) | 128.04 mW | 128.05 mW | cluster sign-off, run12, run15 |
| Cluster power, idle | 39.20 mW | 39.23 mW | `make power-idle`, run11, run15 |
| Cluster static IR drop, own | 1.346% (VDD), 1.324% (VSS) | 1.330%, 1.319% | cluster sign-off, run12, run15 |
| IR drop at each tile, top plus tile | 0.884% | 0.885% | `scripts/ir_instances.py`, run12, run15 |
| Top cells (synthesized), cell area | 31,555, 6,702 um2 | 31,673, 6,844 um2 | synthesis, sign-off |
| Flat timing, 10 ps comparison | fails in 3 of 4 runs | passes in 4 of 4, within 4.2 ps | `scripts/flat_timing.py`, run12, run15 |
| Scan chains, flops | 20, 65,101 | 20, 65,105 | `scripts/scan_shift.py`, run12, run15 |
| Mutants caught, cluster (all / control) | 100% / 100% | 96.7% / 100% by the specification's bench, which binds at a release; 100% / 100% with the BIST bench | cluster sign-off, run12, run15 |
| Tile | release 1.2's figures | the same recorded figures | tile sign-off, run12, run15 |

## Release 1.2

Release 1.2 is commit 6f247a0 on `main` (the repository keeps no tags).
It recovers power and hold cells that release 1.1's closure spent: tile
flip-flops behind clock gates (1f838d2), the tile clock branches delayed
at the top's tree stage so that the top's registers no longer clock after
the tiles' at FF, the cluster laid out on the same two-arc tile views
that it is signed off with (the one-arc set retired), and the ECO and
sizing stages of runs 10 and 11. Its layouts are run10's tile
(`runs/run10.rst`) and run11's cluster (`runs/run11.rst`), whose figures
were recorded in `runs/signoff.csv` and are held in 6f247a0. Run12
(`runs/run12.rst`) is one `make signoff NUM_CORES=8` of 6f247a0 from an
empty `build/` in a clean clone beside the specification's lock, from
01:01 to 06:53 UTC on 2026-12-28: every layout stage's output was identical to runs 10
and 11, both sign-offs ended `SIGNOFF PASS`, and of the own checks only
flat timing failed (listed). `signoff run --release` ran at both
levels in the same clone, each in a folder of its own, and `make views`
built the hand-off views. The baseline is `runs/power_baseline.rst`.

| Level | `signoff run --release` | Layout |
|---|---|---|
| `dda_tile` | `SIGNOFF PASS`, 29 passed, 5 not applicable; lock 3 of 3, record 22 of 22 | run12 (run10's layout) |
| `dda_cluster` | `SIGNOFF PASS`, 30 passed, 4 not applicable; lock 3 of 3, record 24 of 24 | run12 (run11's layout) |

| Figure | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|
| Cluster power, peak workload (TT) | 142.94 mW | 128.04 mW | cluster sign-off, run11, run12 |
| Tile power, peak workload | 11.69 mW (clock network 3.13, registers 3.86, logic 4.60) | 9.86 mW (2.98, 2.76, 4.02) | tile sign-off, `make power-breakdown`, run10 |
| Top power, peak workload, own cells and SRAMs | 34.40 mW | 34.19 mW (clock network 5.31, registers 3.01, logic 3.20) | `make power-breakdown`, run11 |
| Cluster power, idle | 71.66 mW | 39.20 mW | `make power-idle`, run11 |
| Tile power, idle | 5.38 mW | 1.30 mW | `make power-idle`, run10 |
| Tile flip-flops on the free clock | 1,832 of 7,063 | 78 | synthesis |
| Tile hold buffers | 1,874 | 622 (359 behind inputs, 263 behind registers) | `scripts/hold_buffers.tcl`, run10 |
| Top hold buffers | 4,212 | 1,558 | `scripts/hold_buffers.tcl`, run11 |
| Top hold chains from tile outputs | 413 | 1 | `scripts/hold_buffers.tcl`, run11 |
| Tile setup at SS, hold at FF | +13.0 ps, +3.3 ps | +20.1 ps, +5.3 ps | tile sign-off, run10, run12 |
| Cluster setup at SS | +12.2 ps | +6.1 ps (from `upd_data`; below release 1.1, listed) | cluster sign-off, run11, run12 |
| Cluster hold at SS, TT, FF | +11.4 ps, +9.9 ps, +5.2 ps | +6.1 ps, +10.3 ps, +5.0 ps (scan hops, repaired to 5 ps; SS and FF below release 1.1, listed) | cluster sign-off, run11, run12 |
| Port-register skew, worst corner | 49.1 ps of 50 (SS) | 32.9 ps (FF; 31.3 ps at SS) | cluster sign-off, run11, run12 |
| Clock slew at TT | 33.9 ps of 60 | 38.9 ps | cluster sign-off, run11, run12 |
| Clock gap, tile flops to top registers, FF | +24.9 to +43.2 ps | -23.7 to -5.3 ps | `scripts/tile_clock_offset.tcl`, run11 |
| Cluster static IR drop, own | 1.335%, 1.411% | 1.346% (VDD, `clkbuf_leaf_14_clk`), 1.324% (VSS) | cluster sign-off, run11, run12 |
| IR drop at each tile, top plus tile | 1.046% | 0.884% | `scripts/ir_instances.py`, run11, run12 |
| SLVT share | tile 24.4%, top 0% | tile 25.3%, top 0% | `scripts/slvt_share.py`, run11, run12 |
| Tile cells, top cells (synthesized) | 44,717, 31,555 | 44,981, 31,555 | synthesis |
| Cell area, tile and top | 6,436 um2, 6,864 um2 | 6,422 um2, 6,702 um2 | sign-off, run12 |
| Flat timing, both levels, func and shift | passes | every check met flat (setup +6.1 ps, hold +5.0 ps); 3 of 4 runs fail the 10 ps comparison: setup into tile inputs up to 24.6 ps more pessimistic in the views (listed) | `scripts/flat_timing.py`, run11, run12 |

## Release 1.1

Release 1.1 is commit ddd8983 on `main` (the repository keeps no tags):
RTL of 5337dcd, the
cluster flow of 2451ed7, the layouts of run7 (one `make signoff` from an
empty `build/` in a clean clone of ac99b3c, which rebuilt run4's tile and
run6's cluster bit for bit), and the timing views of 68228f4, with a late
and an early clock-to-output arc for each output, against which run8
signed the cluster off again and flat timing passed. Its views are built
from the final databases by `make views` (run8's built in its clone) and
are not committed. Each release run had a folder of its own, in run8's
clone at 68228f4.

| Level | `signoff run --release` | Layout |
|---|---|---|
| `dda_tile` | `SIGNOFF PASS`, 29 passed, 5 not applicable, record 22 of 22 | run8 (run4's layout) |
| `dda_cluster` | `SIGNOFF PASS`, 30 passed, 4 not applicable, record 24 of 24 | run8 (run6's layout) |

Release 1.0 (8e3d2fd) had the same layouts and release
verdicts, with one-arc tile timing views, and flat timing failed its 10 ps
comparison in three of its four runs (`runs/run7.rst`).

## Building

You need the installed tools of this machine: `signoff` (the project's
sign-off command; only `SIGNOFF PASS` is signed off), Yosys, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit, Verilator, Icarus
Verilog, KLayout and Python 3.

| Command | Result |
|---|---|
| `make ci` | the test command: the self-tests of the routing ECO helpers, the timing views' rewrite and the flat timing script, lock, design, bench, mutants and coverage at both levels, the tile flow through global placement, early sign-off at both levels, floorplan and scan checks |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make cluster-place` | a level through placement |
| `make final` | both levels to GDS |
| `make views` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF with a late and an early clock-to-output arc for each output, netlist, SPEF, the SDC of each mode; `doc/integration.rst`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own checks; the tile's sign-off runs beside the cluster's layout and ends before the cluster's sign-off starts. Run15, `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from empty, took 4 h 34 min (tile to its views 43 min, cluster layout 2 h 56 min, cluster sign-off 39 min, checks 16 min); run13, the same command, 3 h 53 min to the cluster's failed sign-off; run12 used `make signoff NUM_CORES=8`: 5 h 52 min here (tile to its views 36 min, cluster layout 3 h 53 min, cluster sign-off 61 min beside its release run and `make views`, checks 23 min); run7, with `SIGNOFF_FLAGS=--record`, 5 h 23 min; run8, the same command in run7's build after a change to the tile's views script, took 95 min (views 4 min, the two sign-offs, checks) |
| `make power-breakdown`, `make power-idle`, `make power-peak` | power by group of both levels' final databases: the sign-off's peak tables, an idle cluster (`tests/power/idle_tb.sv`), and the peak run again by the project's own method, in `build/power/` (`POWER_OUT`) |
| `make formal` | the proof that the tile's surviving mutant 92 cannot change the tile's ports while returns follow their requests (about 6 minutes) |
| `make image` | the tile's pictures, placed and routed; `make cluster-image` the cluster's |

Every build product goes under `build/`. CI runs `.ci/run`, which calls
`make ci`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the specification: function, number formats, memories, latency, resets, clocks, throughput, power, floorplan |
| `doc/interface.rst` | ports, records, registers, and the outcome where requests meet |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | the table of runs and a record of each run that decided something |

## Pending

| Item | Best value | Reason |
|---|---|---|
| Cluster setup at SS at release 1.1's margin (+12.2 ps) | +0.7 ps in run15, `u_update_writer.broadcast_valid` to `u_dispatch.u_bus_east.data_out[15]` | the sizing stage's repair, with 20 ps asked, left it; not reworked |

## Known weaknesses

- The timing models of both levels hold each input's setup and hold as
  tables by clock slew (5 to 80 ps) and input slew (1/16 to 1 of a
  limit); a timer extrapolates beyond those ends. The cluster's own input
  slew limit (115 ps at SS) is the slowest edge that the constraints'
  driver gave in run 10, not a figure of the chip's drivers
  (`doc/integration.rst`).
- The project's flat timing failed its 10 ps comparison on release 1.2's
  layout in three of its four runs (setup into tile inputs up to 24.6 ps
  more pessimistic in the single-slew views, `runs/run12.rst`). On
  release 1.3's layout, with views by clock slew and input slew, it
  passes all four within 4.2 ps (run15).
- The tree stage reads its port budgets with the reference register
  picked before the tree exists; the later stages read the constraints
  again on their wires. In run13 that register
  (`u_dispatch.entry_head[142]`) clocked 46 ps after the register mean at
  SS once the tree stood, so the stage read paths from the inputs 46 ps
  tighter, stopped its setup repair at -27.7 ps and inserted 16 hold
  buffers, where a try of the same flow at 803d80c inserted 586
  (`runs/run13.rst`).
- The closing ECO stage reads a net whose pins it changed as a wire of
  no length until it routes: reading the routed parasitics again over
  estimates stops the timer (`EST-0104`). Its choices of hold cells on
  nets of several loads, and its readings of their other loads, are
  therefore wrong before routing, and it is judged only on its own
  extraction after routing (`runs/run14.rst`). Its stop on a routed miss
  was seen to fail once, on run14's input with the clock at 990 ps
  (`eco close: setup misses by 20.8 ps once routed`).
- The tree stage's clock-slew repair moves all loads of a slow leaf onto
  one new buffer below it, which adds a stage. The ECO takes such a stage
  out only for port registers more than 35 ps late (13 `ivl_data`
  registers in run11); other registers behind such stages stay a stage
  late.
- The global router's incremental pass stops with GRT-0183 (heap underflow)
  on some nets: in run10 in the slew repair after the second global route
  (`net30990`), in run9's trial in the first session's repair. The repair
  then falls back (placement estimates in the first session; the route
  kept unrepaired in the second, 17 pins over the slew limit, repaired in
  the ECO's third pass). The second full route runs in a session of its
  own, which cured the GRT-0187 stop of run9 (`runs/run10.rst`). In
  run11 it stopped the first session's repair again (`_23610_`), and in
  run13 both sessions' repairs (`_24050_`, `net31989`); the second left
  one pin at 366 ps, which the closing ECO stage splits. The router's
  cause was not found.
- The cluster's setup at SS keeps +0.7 ps in release 1.3 (run15; release 1.2
  +6.1, release 1.1 +12.2), from `u_update_writer.broadcast_valid` across
  the spine to `u_dispatch.u_bus_east.data_out[15]`; the sizing stage's
  repair asks for 20 ps and left it there. Release 1.2's cluster kept less
  margin than release 1.1 in hold at SS (+6.1 ps against +11.4) and FF
  (+5.0 against +5.2), on scan hops; in release 1.3 they read +28.1 and +8.6 ps.
- Release 1.2's remaining top hold buffers (1,558; 1,580 in release 1.3) are mostly scan hops (954
  chains behind a register, 414 into a scan input) and port inputs (381),
  whose minimum budget carries the derates of both clock paths with no
  common-path credit. The offset sweep finds 300 of them unneeded with
  10 ps in hand at every corner; the flow leaves them (`runs/run11.rst`).
- The tile's 622 hold buffers: 359 behind an input port, repaired to
  15 ps since the top's arrival is not known to the tile, and 263 behind a
  register (95 of them into a scan input).
- The SRAMs' power is counted twice at the peak workload: the kit's
  Liberty charges 2.82 mW a macro whatever its access, and the sign-off
  adds the full-access estimates (37.58 mW against 15 mW,
  `runs/power_baseline.rst`).
- The two clock-to-output groups of each output in the timing models of
  both levels are told apart only by `sdf_cond`, which Liberty means to
  stand beside a `when`. OpenSTA reads both (the later for setup, the
  earlier for hold); no other timer has read them here.
- The cluster's mutant 23 (`u_mbist.fail` stuck at 0 into the STATUS
  register) survives the specification's bench, where no run makes an
  SRAM fail, so STATUS bit 3 is never seen set: 96.7% (29 of 30) there,
  which is the figure that binds at a release. The BIST bench
  (`tests/bist/dda_cluster_bist_tb.sv`, an extra bench in the sign-off
  configuration) gives the SRAM models a cell stuck at 1 by
  `+sram_fault` and catches it.
- The tile's surviving mutant 92 is proved equivalent only under the rule
  that a return follows its context's request (`tests/formal/README.rst`);
  with free inputs it is not equivalent, so the sign-off's draw still
  lists it.
- Release 1.1's tile VSS drop peaked at its east core edge (0.493% against
  0.6%), 3.5 um from the last VSS strap; run10's tile reads 0.316%.
- The cluster's top has 31,673 own cells in release 1.3 (31,555 in release
  1.2) against the plan's 15,000, and
  the tile 44,981 against 26,000.
- The kit's SRAMs have typical timing views only and no layout; their
  paths are timed with a doubled derate, and their power is estimated.
- `make ci` took 1,410 s in a clean clone of 1a2d64d with an empty HOME
  (`.ci/run`, exit 0, beside `make power-idle` for 7 of its minutes; 1,099 s at
  784da74 beside run15's cluster layout); most of it is the mutant runs
  and the tile flow through global placement. Its `lock` check reads N/A in a
  clone without the specification's lock beside it.
- `make` takes `BUILD` relative to the checkout: an absolute path is
  prefixed with the project's root in the synthesis targets.
