# Hangzhou-DDA

Hangzhou-DDA is the ray traversal cluster of a neural-rendering accelerator.
It walks rays through a 128 x 128 x 128 occupancy grid with a three-level
DDA (macrocells, bricks, voxels), skips empty space, and returns the
occupied intervals along each ray. It is built in ASAP7 for a 1.0 GHz core
clock at SS: eight hardened tiles (`dda_tile`, 6 ray contexts each) and a top
(`dda_cluster`) with the dispatch, memory arbiter, interval collector, update
writer, BIST, APB registers and eight SRAMs.

![routed tile](runs/dda_tile_routed.png)

The routed tile, 148.9 x 75.5 um (`runs/dda_tile_routed.png`).

![routed cluster](runs/cluster_routed.png)

The routed cluster, 936.9 x 187.4 um, with the tiles and SRAMs drawn as
their abstracts (`runs/cluster_routed.png`, run cluster_route).

**Status: not signed off.** The tile is signed off (`SIGNOFF PASS`, all 27
checks, `runs/tile_signoff.rst`). The cluster is routed to GDS with no
routing violations, and its whole sign-off in both modes ends `SIGNOFF
OPEN`: 24 checks pass (DRC, LVS, equivalence, levels and power among
them), and setup, hold, slew, clock, IR and gate-level items miss, each
listed with its figure and cause in `signoff/pending`
(`runs/cluster_route.rst`). **The RTL is not frozen**: the routed cluster's worst
paths run from the center's single reset synchronizer into every clock-gate
enable and reset gate of the center, which calls for a reset stage per unit
in the RTL (a first try moved the ports' closing after `rst_n` one cycle
later than the interface allows and was not kept).

## Targets and results

Figures come from the runs named in the last column; `runs/` holds their
records. "tile_signoff" is the whole tile sign-off at 52199d8 (SIGNOFF
PASS); "cluster_route" the cluster's routed layout from e0332ed's RTL with
the flow of e5af835 and its whole sign-off; "ci" the CI runs (`make ci`
steps) on e0332ed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | all pass | 10 of 10 runs, 14 of 14 items, both levels | ci |
| Sustained steps per cycle, scaled to 8 contexts | 5.0 or more | 5.409 at 6 contexts, 7.21 scaled | bench, `+test=sustained` |
| Memory return latency without contention | 8 cycles | 7 cycles (RTL assertion) | bench |
| Tile cells | plan 26,000; size check 52,000 planned, at most 78,000 | 44,716 synthesized; 40,517 by the size check (buffers and ties aside) | tile_signoff |
| Top cells | plan 15,000; size check 30,000 planned, at most 45,000 | 31,459 synthesized; 28,446 by the size check (buffers and ties aside) | cluster_route |
| Placement setup at SS (ideal clocks) | -50 ps or better | tile +15.6 ps; cluster -67.2 ps (one reset wire, 4 endpoints) | tile_route_signoff, cluster_route |
| Tile setup at SS, 5% OCV, func and shift | 0 ps or more | +6.7 ps | tile_signoff |
| Tile hold at SS, TT and FF | 0 ps or more | +7.3 ps (FF) | tile_signoff |
| Tile slew at SS | 320 ps | 259 ps | tile_signoff |
| Tile static IR drop, peak workload | 0.6% | VDD 0.353%, VSS 0.350% at 11.87 mW | tile_signoff |
| Tile DRC, LVS, equivalence, gate-level runs | clean | clean | tile_signoff |
| Cluster detailed route | no violations | 0 after 6 iterations (31.5 min at 8 threads) | cluster_route |
| Cluster setup at SS, func | 0 ps or more | -222 ps (open) | cluster_route |
| Cluster hold at SS, TT, FF | 0 ps or more | -20, -34, -43 ps (open) | cluster_route |
| Cluster power, peak workload (TT) | for the grid | 144.3 mW, of which the eight tiles 95.0 mW | cluster_route |
| Cluster static IR drop, own | 1.8% | VDD 6.22%, VSS 2.28% (open: 101 pins in row pieces between the SRAMs) | cluster_route |
| IR drop at each tile, top plus tile | 2.4% | at most 1.03% (VDD, `u_tile1`) | `scripts/ir_instances.py`, `runs/cluster_own_checks.rst` |
| Cluster DRC, LVS, equivalence | clean | clean (DRC on 358 of 1,786 windows) | cluster_route |
| Flat timing, both levels, func and shift | 0 ps or more | top -222 ps setup, -56 ps hold (open); inside the tiles +1.5 ps, +9.0 ps | `scripts/flat_timing.py` |
| Scan shift through every chain | all 20 | 20 chains, 65,095 flops | `scripts/scan_shift.py` |
| Control outputs known after reset | all | all, at both levels | `scripts/fourstate.py` |
| SLVT share | 28% at most | tile 22.1%; cluster top 0% (L and R only) | `scripts/slvt_share.py` |
| Mutants caught (all / control) | 85% / 70% | tile 100% / 95%, cluster 100% / 100% | ci |
| Coverage (lines / branches) | 90% | tile 99.7% / 99.6%, cluster 99.7% / 99.5% | ci |

## Building

You need the installed tools of this machine: `signoff` (the project's
sign-off command; only `SIGNOFF PASS` is signed off), Yosys, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit, Verilator, Icarus
Verilog, KLayout and Python 3.

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage at both levels, the tile flow through global placement, early sign-off at both levels, floorplan and scan checks |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make tile-place`, `make cluster-place` | a level through placement |
| `make final` | both levels to GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own checks |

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

- The cluster misses timing, slew, clock, IR and gate-level items; each is
  in `signoff/pending` with its figure and cause, and
  `runs/cluster_route.rst` gives the paths. Two of them (the unbuffered
  `scan_en` and a missing port buffer) are fixed in the flow but not yet
  carried through routing; the others need the RTL and grid changes named
  there.
- The tile's context file and interval merger arm their assertions on
  `!rst` alone, which fails the cluster's gate-level runs with random
  initial values (`dda_context_file.sv` line 89). The fix changes the
  tile's synthesized netlist, so it waits for the next tile layout run.
- The tile's mutant run leaves one control mutant alive:
  `level != 2'd0` stuck at 1 in `voxel_return` of context 2 of the
  context file. It makes a brick-level return also load the voxel bitmap.
  By reading the context file, every voxel-level step loads that bitmap
  from its own return before it reads it, so the mutant looks unobservable;
  this is not proved, and no test catches it.
- The step unit ties the top bit of the context file's write-back port low,
  since six contexts need three bits. The tile is synthesized with its
  hierarchy kept, so an inverter and 46 gates of the context file sit on
  that constant. The ECO stage resized the inverter for slew; the port
  width should follow `CONTEXTS` in the RTL.
- The tile's timing views are written in func mode and carry no scan arcs,
  so the cluster's shift-mode timing stops at the tile pins. The flat
  timing script (`scripts/flat_timing.py`) is what covers those paths.
- The cluster's top has 31,459 own cells against the plan's 15,000, and the
  tile 44,716 against 26,000 (`runs/tile_first_synthesis.rst`,
  `runs/cluster_route.rst`).
- `make ci` took 15 minutes in a clean clone with an empty HOME (`.ci/run` at bb769bc), most of it the mutant runs and the tile flow through global placement.
