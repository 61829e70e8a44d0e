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
columns drawn as their abstracts (`runs/cluster_routed.png`, run run7).
The routed tile of release 1.1 (run7), with its cells, power straps and
pins, is in `runs/dda_tile_routed.png`.

**Status: release 1.1 (ddd8983) is signed off at both levels; the work
for release 1.2 since then is not.** Release 1.1's layouts came from one
`make signoff` from an empty `build/` (run7, record `runs/run7.rst`) and
were signed off again on two-arc tile views in run8 (`runs/run8.rst`):
cluster `SIGNOFF PASS` (setup +12.2 ps at SS, hold +5.2 ps at FF,
port-register skew 49.1 ps against 50, 142.94 mW at the peak workload),
tile `SIGNOFF PASS`. Since then the RTL and both flows have changed for
power and hold (`runs/power_baseline.rst`, `runs/run9.rst`): the step unit
and level switch are clock gated, the tiles are clocked four buffers later
at the top, hold repair uses the kit's hold cells, the cluster is laid out
on the two-arc views, and the ECO's third pass estimates its new nets. A
tile laid out on the gated RTL (run9) reads 610 hold cells against 1,874
and misses hold by 7.4 ps at FF on one input; with the input margin
raised again (4894177) a second tile layout ends its ECO with +4.9 ps of
hold in the flow's view, not yet signed off. The cluster has been
tried to its global route only. No layout of the current commit is signed
off.

**RTL freeze: 546f497**, with three changes since: 2f0f212 narrows the step
unit's write-back context port to the width that `CONTEXTS` needs (reason:
run3's electrical report, an inverter on the tied bit with 39 loads),
5337dcd arms the ray setup's queue-credit assertion after the first reset
(reason: run4's gate-level runs of the final netlist, which stopped on it
2 ns in; the tile's netlist is unchanged), and 1f838d2 puts the step
unit's stage payloads and the level switch's registers behind clock gates
(reason: `runs/power_baseline.rst`, 1,832 of the tile's 7,063 flip-flops
clocked at idle).
Later RTL changes need a reason from a report, a review or a failing
test, named in the commit message.

## Targets and results

The table holds release 1.1's signed-off figures. Figures come from the
runs named in the last column; `runs/` holds their records. "run7" is one `make signoff` from an empty `build/` in a clean
clone of ac99b3c (RTL of 5337dcd, cluster flow of 2451ed7): both levels
from synthesis to GDS, both whole sign-offs, and the project's own checks.
It rebuilt bit for bit the layouts that earlier passes had made step by
step: the tile's of "run4" (the closure pass on the RTL of 2f0f212) and
the cluster's of "run6" (the third closure pass: far registers on their own
clock buffer, a setup margin on every hold repair, a full second global
route, and a sizing stage after the ECO's third pass). "run8" is `make
signoff` again in run7's clone at 68228f4, on the same layouts, with the
cluster's sign-off reading tile views that carry a late and an early
clock-to-output arc for each output; every sign-off figure and every own
check's result came out as run7's, and flat timing passed. "ci" is the CI
steps (`make ci`) on 68228f4.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | all pass | 14 of 14 items (cluster), 13 of 13 (tile) | run7 |
| Sustained steps per cycle, scaled to 8 contexts | 5.0 or more | 5.409 at 6 contexts, 7.21 scaled | bench, `+test=sustained` |
| Memory return latency without contention | 8 cycles | 7 cycles (RTL assertion) | bench |
| Tile cells | plan 26,000; size check 52,000 planned, at most 78,000 | 44,717 synthesized | run7 |
| Top cells | plan 15,000; size check 30,000 planned, at most 45,000 | 31,555 synthesized (28,603 by the size check, buffers and ties aside) | run7 |
| Tile die area | 11,300 um2 at most | 11,262 um2 (149.002 x 75.581 um) | run7 |
| Cluster die area | 175,600 um2 at most | 175,556 um2 (936.9 x 187.38 um) | run7 |
| Placement setup at SS (ideal clocks) | -50 ps or better | tile +13.1 ps; cluster +3.9 ps | run7 |
| Tile setup at SS, 5% OCV, func and shift | 0 ps or more | +13.0 ps | run7 |
| Tile hold at SS, TT and FF | 0 ps or more | +3.3 ps (FF) | run7 |
| Tile slew at SS | 320 ps | 282 ps | run7 |
| Tile static IR drop, peak workload | 0.6% | VDD 0.376%, VSS 0.493% at 11.69 mW (run3: 0.552%, 0.412%) | run7 |
| Tile DRC, LVS, equivalence, gate-level runs | clean | clean | run7 |
| Hold buffers, tree and route stages | fewer toggling cells | tile 1,874 (run3 4,795); top 3,820 at the tree stage, 2 at global route, 40 in the ECO (run5 3,855 at the tree stage, run3 9,413) | run7 |
| Cluster detailed route, ECO route | no violations | 0 after detailed route; each ECO pass and the sizing stage 0 | run7 |
| Cluster setup at SS, func and shift | 0 ps or more | +12.2 ps (`u_update_writer.broadcast_valid` to `u_dispatch.u_bus_east`) (run5: -10.3 ps; run4: -110.6 ps) | run7 |
| Cluster hold at SS, TT, FF | 0 ps or more | +5.2 ps at FF, a scan hop (run5: -1.43 ps; run4: -11.8 ps) | run7 |
| Cluster slew at SS | 320 ps | 311.2 ps, 0 pins over (run5: 332 ps, 1; run4: 420 ps, 27; run3: 968 ps, 282) | run7 |
| Cluster port-register skew at SS | 50 ps | 49.1 ps, 0 of 758 registers over, `u_dispatch.entry_skid[211]` (run5: 41.5 ps; run4: 57.6 ps) | run7 |
| Cluster clock slew at TT | 60 ps | 33.9 ps, 0 of 8,597 pins over (run5: 122.6 ps on `u_mbist.fail`; run4: 131.9 ps) | run7 |
| Cluster power, peak workload (TT) | for the grid | 142.94 mW, the eight tiles at 11.69 mW each (run5: 142.98 mW) | run7 |
| Cluster static IR drop, own | 1.8% | VDD 1.335% at `u_base0`, VSS 1.411% (run5: 1.335%, 1.435%; run3: 1.943%, 1.73%) | run7 |
| IR drop at each tile, top plus tile | 2.4% | at most 1.046% (VDD, `u_tile1`), 1.041% (VSS) | `scripts/ir_instances.py`, run7 |
| Cluster DRC | clean | 0 violations (258 rules) | run7 |
| Cluster LVS, equivalence, gate-level runs | clean | clean; gate-level 20 of 20 | run7 |
| Flat timing, both levels, func and shift | 0 ps, within 10 ps of the hierarchical slack | met flat in every run (setup +12.2 ps at SS, hold +3.3 ps at FF); the 10 worst setup and 10 worst hold paths through the tiles in each of the four runs within 9.7 ps of the hierarchical slack (run7, one-arc tile views: 19.2 ps) | `scripts/flat_timing.py`, run8 |
| Scan shift through every chain | all 20 | 20 chains, 65,101 flops; tile alone 2 chains, 7,063 flops | `scripts/scan_shift.py`, run7 |
| Control outputs known after reset | all | all, at both levels | `scripts/fourstate.py`, run7 |
| SLVT share | 28% at most | tile 24.4%; cluster top 0% (L and R only) | `scripts/slvt_share.py`, run7 |
| Mutants caught (all / control) | 85% / 70% | tile 100% / 95% (survivor 92 proved equivalent under the return rule, `make formal`), cluster 100% / 100% | run7, ci |
| Coverage (lines / branches) | 90% | tile 99.7% / 99.6%, cluster 99.7% / 99.5% | run7, ci |

## Release 1.2 (in progress)

Release 1.2 recovers power and hold cells that release 1.1's closure
spent. It is not made yet: no layout of the current commit is signed off,
and its release run has not been started. The baseline and the trials so
far are in `runs/power_baseline.rst` and `runs/run9.rst`.

| Figure | Release 1.1 | Now | Run |
|---|---|---|---|
| Tile power, peak workload (TT) | 11.69 mW | 9.86 mW (clock network 2.98, registers 2.76, logic 4.03) | run9, tile sign-off |
| Tile power, idle | 5.38 mW | 1.30 mW | run9, `make power-idle` |
| Tile flip-flops on the free clock | 1,832 of 7,063 | 78 | run9, synthesis |
| Tile hold cells | 1,874 | 610 | run9 |
| Tile setup at SS, hold at FF | +13.0 ps, +3.3 ps | +24.3 ps, -7.4 ps (one input; margin raised since) | run9 |
| Tile cells (synthesized) | 44,717 | 44,981 | run9 |
| Top hold cells, tree stage | 3,820 (4,212 final) | 1,621 | run9, cluster trial |
| Top hold chains from tile outputs, tree stage | about 400 (413 final) | 0 | run9, cluster trial |
| Worst port register off the mean, tree stage | 58.1 ps | 19.8 ps | run9, cluster trial |
| Cluster power, peak workload | 142.94 mW | about 128.3 mW with release 1.1's top (estimate) | run9 |
| Cluster power, idle | 71.66 mW | about 38.98 mW with release 1.1's top (estimate) | run9 |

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own checks; the tile's sign-off runs beside the cluster's layout and ends before the cluster's sign-off starts. Run 7 used `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`: 5 h 23 min here (tile 32 min, cluster layout 3 h 46 min, cluster sign-off 46 min, checks 19 min); run8, the same command in run7's build after a change to the tile's views script, took 95 min (views 4 min, the two sign-offs, checks) |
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

## Known weaknesses

- No layout of the current commit is signed off. The cluster flow of
  release 1.2 stopped twice in the global router's 3D maze pass on a
  placement made on the two-arc views: GRT-0183 in repair_design's
  incremental route, after which the stage now repairs on placement
  estimates, and GRT-0187 in the full second route, which no retry cured
  (a 30% layer adjustment stopped with GRT-0171, and perturbed capacities
  abort the router in this build). The cause was not found
  (`runs/run9.rst`).
- Release 1.1's cluster margins are thin: port-register skew 49.1 ps
  against 50 at SS (`u_dispatch.entry_skid[211]`, on a clock buffer of
  its own 129 um from its leaf), hold +5.2 ps at FF and setup +12.2 ps at
  SS. The tree stage now moves such a register to a leaf in reach before
  the port balance (worst port register 19.8 ps off the mean at the tree
  stage, placement estimates); its routed figure is not known yet.
- The top's remaining hold cells at the tree stage (1,621) are mostly scan
  hops whose clock paths part in the trunk's delay buffers, and port
  inputs whose minimum budget carries the derates of both clock paths with
  no common-path credit (40 ps at FF). Neither was changed
  (`runs/run9.rst`).
- The tile's first layout on the gated RTL missed hold by 7.4 ps at FF on
  `disp_data[66]` with a 5 ps input margin. With 15 ps again, a second
  layout ended its ECO at +20.1 ps setup and +4.9 ps hold in the flow's
  view, with 622 hold cells; it was not signed off.
- The SRAMs' power is counted twice at the peak workload: the kit's
  Liberty charges 2.82 mW a macro whatever its access, and the sign-off
  adds the full-access estimates (37.58 mW against 15 mW,
  `runs/power_baseline.rst`).
- The two clock-to-output groups of each output in the timing models of
  both levels are told apart only by `sdf_cond`, which Liberty means to
  stand beside a `when`. OpenSTA reads both (the later for setup, the
  earlier for hold); no other timer has read them here.
- The tile's surviving mutant 92 is proved equivalent only under the rule
  that a return follows its context's request (`tests/formal/README.rst`);
  with free inputs it is not equivalent, so the sign-off's draw still
  lists it.
- The tile's VSS drop peaks at its east core edge (0.493% against 0.6%),
  3.5 um from the last VSS strap.
- The cluster's top has 31,555 own cells against the plan's 15,000, and
  the tile 44,981 against 26,000.
- The kit's SRAMs have typical timing views only and no layout; their
  paths are timed with a doubled derate, and their power is estimated.
- `make ci` took 23.5 minutes in a clean clone of 0214716 with an empty
  HOME (`.ci/run`), while the machine also ran a tile layout, a cluster
  global route and a tile sign-off; most of it is the mutant runs and the
  tile flow through global placement.
- `make` takes `BUILD` relative to the checkout: an absolute path is
  prefixed with the project's root in the synthesis targets.
