# Hangzhou-DDA

Hangzhou-DDA is the ray traversal cluster of a neural-rendering accelerator.
It walks rays through a 128 x 128 x 128 occupancy grid with a three-level
DDA (macrocells, bricks, voxels), skips empty space, and returns the
occupied intervals along each ray. It is built in ASAP7 for a 1.0 GHz core
clock at SS: eight hardened tiles (`dda_tile`, 6 ray contexts each) and a top
(`dda_cluster`) with the dispatch, memory arbiter, interval collector, update
writer, BIST, APB registers and eight SRAMs.

![routed tile](runs/dda_tile_routed.png)

The routed tile, 149.0 x 75.6 um (`runs/dda_tile_routed.png`, run run4).

![routed cluster](runs/cluster_routed.png)

The routed cluster, with the tiles and SRAMs drawn as their abstracts
(`runs/cluster_routed.png`, run run4).

**Status: not signed off.** The tile is signed off (`SIGNOFF PASS`, 28
checks, run run4, RTL of 2f0f212). The cluster is routed to GDS against
the tile's final views, and its whole sign-off in both modes ends
`SIGNOFF FAIL` (`runs/run4.rst`). The closure changes of run4 took the
top's slew misses from 282 pins to 27, its port-register skew from 93.9 to
57.6 ps, its clock slew misses from 14 pins to 6 and its IR drop under the
limit (VDD 1.334% and VSS 1.427% against 1.8%). The cluster's ECO stage then broke what the earlier stages
had met: its slew repair on the routed database left 26 nets without
global routes, so they were never routed (LVS opens), and its new
buffers cost setup (-110.6 ps at SS). The stage without that repair was
tried on the same routed database (`runs/run4.rst`: setup met, routing
and LVS clean, hold -12.2 ps at FF, 76 slew pins); it is the committed
flow, and a pinned rebuild and sign-off with it is the next run. Flat
timing now agrees with the hierarchical slack on the spine-to-tile paths
within 10.1 ps (run3: 173 ps), and fails on the ECO's misses and on hold
from the tiles' outputs.

**RTL freeze: 546f497**, with one change since: 2f0f212 narrows the step
unit's write-back context port to the width that `CONTEXTS` needs (reason:
run3's electrical report, an inverter on the tied bit with 39 loads).
Later RTL changes need a reason from a report, a review or a failing
test, named in the commit message.

## Targets and results

Figures come from the runs named in the last column; `runs/` holds their
records. "run4" is the closure pass on the RTL of 2f0f212 with the flow
of cb3b0b2 (the cluster's ECO with its slew repair run ahead of the incremental global route, a version that was not committed): the tile's layout and whole sign-off (`SIGNOFF PASS`), the
cluster's layout from its floorplan against the tile's final views and its
whole sign-off, and the project's own checks; "run3" the pass before it,
for comparison; "ci" the CI steps (`make ci`) on the same RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | all pass | 14 of 14 items (cluster), 13 of 13 (tile) | run4 |
| Sustained steps per cycle, scaled to 8 contexts | 5.0 or more | 5.409 at 6 contexts, 7.21 scaled | bench, `+test=sustained` |
| Memory return latency without contention | 8 cycles | 7 cycles (RTL assertion) | bench |
| Tile cells | plan 26,000; size check 52,000 planned, at most 78,000 | 44,717 synthesized | run4 |
| Top cells | plan 15,000; size check 30,000 planned, at most 45,000 | 31,555 synthesized (28,603 by the size check, buffers and ties aside) | run4 |
| Tile die area | 11,300 um2 at most | 11,262 um2 (149.002 x 75.581 um) | run4 |
| Cluster die area | 175,600 um2 at most | 175,556 um2 (936.9 x 187.38 um) | run4 |
| Placement setup at SS (ideal clocks) | -50 ps or better | tile +13.1 ps; cluster +3.9 ps | run4 |
| Tile setup at SS, 5% OCV, func and shift | 0 ps or more | +13.0 ps | run4 |
| Tile hold at SS, TT and FF | 0 ps or more | +3.3 ps (FF) | run4 |
| Tile slew at SS | 320 ps | 282 ps | run4 |
| Tile static IR drop, peak workload | 0.6% | VDD 0.376%, VSS 0.493% at 11.69 mW (run3: 0.552%, 0.412%) | run4 |
| Tile DRC, LVS, equivalence, gate-level runs | clean | clean | run4 |
| Hold buffers, tree and route stages | fewer toggling cells | tile 1,874 (run3 4,795); top 1,216 at the tree stage (run3 9,413) | run4 |
| Cluster detailed route, ECO route | no violations | 0 after 5 iterations; ECO 0 after 7 | run4 |
| Cluster setup at SS, func and shift | 0 ps or more | -110.6 ps, 115 endpoints (func, SS), from the ECO's slew repair (open) | run4 |
| Cluster hold at SS, TT, FF | 0 ps or more | -11.8 ps at FF, 7 endpoints (open) | run4 |
| Cluster slew at SS | 320 ps | 420 ps, 27 pins over (open; run3: 968 ps, 282 pins) | run4 |
| Cluster port-register skew at SS | 50 ps | 57.6 ps, 1 of 758 registers (open; run3: 93.9 ps, 4) | run4 |
| Cluster clock slew at TT | 60 ps | 131.9 ps, 6 of 8,597 pins (open; run3: 152 ps, 14) | run4 |
| Cluster power, peak workload (TT) | for the grid | 142.6 mW, the eight tiles at 11.69 mW each (run3: 144.6 mW) | run4 |
| Cluster static IR drop, own | 1.8% | VDD 1.334% at `u_base0`, VSS 1.427% (run3: 1.943%, 1.73%) | run4 |
| IR drop at each tile, top plus tile | 2.4% | at most 1.046% (VDD), 1.041% (VSS) | `scripts/ir_instances.py`, run4 |
| Cluster DRC | clean | 0 violations (258 rules) | run4 |
| Cluster LVS, equivalence, gate-level runs | clean | LVS 26 nets open (the ECO's unrouted nets, open); equivalence proved; gate-level 10 of 20, the final netlist's runs stop on a tile assertion at 2 ns (open) | run4 |
| Flat timing, both levels, func and shift | 0 ps, within 10 ps of the hierarchical slack | fails: setup -110.6 ps (func, SS, the ECO's path), hold -11.8 ps (func, FF) and -21.4 ps (shift, FF) on tile-to-collector paths that read 9 to 19 ps worse flat than through the view, 20 unrouted drivers; spine-to-tile setup paths within 10.1 ps of the hierarchical slack (run3: 173 ps) (open) | `scripts/flat_timing.py`, run4 |
| Scan shift through every chain | all 20 | 20 chains, 65,101 flops; tile alone 2 chains, 7,063 flops | `scripts/scan_shift.py`, run4 |
| Control outputs known after reset | all | all, at both levels | `scripts/fourstate.py`, run4 |
| SLVT share | 28% at most | tile 24.4%; cluster top 0% (L and R only) | `scripts/slvt_share.py`, run4 |
| Mutants caught (all / control) | 85% / 70% | tile 100% / 95% (survivor 92 proved equivalent under the return rule, `make formal`), cluster 100% / 100% | run4, ci |
| Coverage (lines / branches) | 90% | tile 99.7% / 99.6%, cluster 99.7% / 99.5% | run4, ci |

## Building

You need the installed tools of this machine: `signoff` (the project's
sign-off command; only `SIGNOFF PASS` is signed off), Yosys, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit, Verilator, Icarus
Verilog, KLayout and Python 3.

| Command | Result |
|---|---|
| `make ci` | the test command: the routing ECO helpers' self-test, lock, design, bench, mutants and coverage at both levels, the tile flow through global placement, early sign-off at both levels, floorplan and scan checks |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make cluster-place` | a level through placement |
| `make final` | both levels to GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` (the tile's run before the cluster's) and the project's own checks |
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

- The cluster is not signed off (`signoff/pending`, `runs/run4.rst`).
  Its ECO stage repaired slew on the routed database before starting the
  incremental global route, so the 26 nets that this repair made got no
  global route and were never routed (LVS opens, parasitics), and the
  repair's buffers, judged with wires estimated from placement, cost
  setup (-110.6 ps at SS on the dispatch registers). The repair is out of
  the committed ECO; a trial of that stage on run4's routed database is in
  `runs/run4.rst`, and the next run rebuilds the cluster with it.
- After the ECO, 27 pins still miss the 320 ps slew limit at SS, one port
  register lies 57.6 ps from the mean (50 ps allowed) and six register
  clock pins switch in 131.9 ps at TT (60 ps allowed), at the center's
  reset stage `u_dispatch_reset` among them. These are not yet traced.
- Hold at FF misses by 11.8 ps on seven endpoints after the ECO rerouted
  7,757 nets; the ECO repairs hold before it routes, so the detours of
  the new wires are not seen by that repair.
- The cluster's gate-level runs of the final netlist stop in every test,
  from the first random start, on the assertion at line 219 of
  `dda_ray_setup.sv` in `u_tile2`, 2 ns into the run. That assertion is
  not behind `dda_check_enable`, so it can fire before reset has acted;
  run3's netlist passed the same runs. The cause is not proved.
- The tile's surviving mutant 92 is proved equivalent only under the rule
  that a return follows its context's request (`tests/formal/README.rst`);
  with free inputs it is not equivalent, so the sign-off's draw still
  lists it.
- The tile's VSS drop peaks at its east core edge (0.493% against 0.6%),
  3.5 um from the last VSS strap.
- The cluster's top has 31,555 own cells against the plan's 15,000, and
  the tile 44,717 against 26,000.
- `make ci` took 17.2 minutes in a clean clone with an empty HOME
  (`.ci/run` at 4ea981e, exit 0), while the machine was also running a
  sign-off; most of it is the mutant runs and the tile flow through global
  placement.
