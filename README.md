# Hangzhou-DDA

Hangzhou-DDA is the ray traversal cluster of a neural-rendering accelerator.
It walks rays through a 128 x 128 x 128 occupancy grid with a three-level
DDA (macrocells, bricks, voxels), skips empty space, and returns the
occupied intervals along each ray. It is built in ASAP7 for a 1.0 GHz core
clock at SS: eight hardened tiles (`dda_tile`, 6 ray contexts each) and a top
(`dda_cluster`) with the dispatch, memory arbiter, interval collector, update
writer, BIST, APB registers and eight SRAMs.

![routed tile](runs/dda_tile_routed.png)

The routed tile, 149.0 x 75.6 um (`runs/dda_tile_routed.png`, run run3).

![routed cluster](runs/cluster_routed.png)

The routed cluster, with the tiles and SRAMs drawn as their abstracts
(`runs/cluster_routed.png`, run run3).

**Status: not signed off.** The tile is signed off on the frozen RTL
(`SIGNOFF PASS`, all 27 checks, run run3). The cluster is routed to GDS,
and its whole sign-off in both modes ends `SIGNOFF FAIL`: 22 checks pass,
four fail on configuration alone and pass when run again with it
corrected, and three are open. Setup and hold are met at every corner in
both modes, and DRC, LVS, equivalence and the gate-level runs pass. Open,
each in `signoff/pending` with its figure and cause: slew on 282 pins of
long routed nets and two scan-out port buffers (electrical), port-register
skew on 4 of 758 registers and clock slew on 14 clock pins (clocks), and
the top's own IR drop (ir). Flat timing across both levels still fails on
paths from the spine into the tiles whose nets carry those slow slews
(`runs/run3.rst`).

**RTL freeze: 546f497.** On this RTL the cluster's sign-off meets setup
and hold, and its open items lie in the layout and the grid. Later RTL
changes need a reason from a report, a review or a failing test, named in
the commit message.

## Targets and results

Figures come from the runs named in the last column; `runs/` holds their
records. "run3" is the full pass on the frozen RTL (546f497) with the flow
of 1f0046d: the tile's whole sign-off (`SIGNOFF PASS`), the
cluster's routed layout and its whole sign-off, and the project's own
checks on both; "ci" the CI steps (`make ci` steps) on the same RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | all pass | 10 of 10 runs, 14 of 14 items (cluster), 13 of 13 (tile) | ci, run3 |
| Sustained steps per cycle, scaled to 8 contexts | 5.0 or more | 5.409 at 6 contexts, 7.21 scaled | bench, `+test=sustained` |
| Memory return latency without contention | 8 cycles | 7 cycles (RTL assertion) | bench |
| Tile cells | plan 26,000; size check 52,000 planned, at most 78,000 | 44,810 synthesized | run3 |
| Top cells | plan 15,000; size check 30,000 planned, at most 45,000 | 31,555 synthesized | run3 |
| Placement setup at SS (ideal clocks) | -50 ps or better | tile +34.7 ps; cluster -1.8 ps (2 endpoints) | run3 |
| Tile setup at SS, 5% OCV, func and shift | 0 ps or more | +10.9 ps | run3 |
| Tile hold at SS, TT and FF | 0 ps or more | +11.0 ps (FF) | run3 |
| Tile slew at SS | 320 ps | 284 ps | run3 |
| Tile static IR drop, peak workload | 0.6% | VDD 0.552%, VSS 0.412% at 11.93 mW | run3 |
| Tile DRC, LVS, equivalence, gate-level runs | clean | clean | run3 |
| Cluster detailed route, ECO route | no violations | 0 after 6 iterations; ECO 0 after 8 | run3 |
| Cluster setup at SS, func and shift | 0 ps or more | +4.4 ps (func, SS); +240 ps (shift) | run3 |
| Cluster hold at SS, TT, FF | 0 ps or more | +33.5, +15.8, +1.2 ps | run3 |
| Cluster slew at SS | 320 ps | 968 ps, 282 pins over (open) | run3 |
| Cluster port-register skew at SS | 50 ps | 93.9 ps, 4 of 758 registers (open) | run3 |
| Cluster clock slew at TT | 60 ps | 152 ps, 14 of 8,597 pins (open) | run3 |
| Cluster power, peak workload (TT) | for the grid | 144.6 mW, of which the eight tiles 95.4 mW (power and IR run again once the tile's run had ended) | run3 |
| Cluster static IR drop, own | 1.8% | VDD 1.943% at `u_base0` (open), VSS 1.73% | run3 |
| IR drop at each tile, top plus tile | 2.4% | at most 1.235% (VDD, `u_tile1`) | `scripts/ir_instances.py`, run3 |
| Cluster DRC, LVS, equivalence, gate-level runs | clean | DRC 0 (deck on 358 of 1,786 windows), LVS 0 shorts and 0 opens, equivalence proved, gate-level 20 of 20 | run3 |
| Flat timing, both levels, func and shift | 0 ps or more | fails: setup -173 ps (func, SS) on spine-to-tile paths whose tile pins see slow slews, hold -9.2 ps (FF) (open) | `scripts/flat_timing.py`, run3 |
| Scan shift through every chain | all 20 | 20 chains, 65,101 flops; tile alone 2 chains, 7,063 flops | `scripts/scan_shift.py`, run3 |
| Control outputs known after reset | all | all, at both levels | `scripts/fourstate.py`, run3 |
| SLVT share | 28% at most | tile 22.5%; cluster top 0% (L and R only) | `scripts/slvt_share.py`, run3 |
| Mutants caught (all / control) | 85% / 70% | tile 100% / 95%, cluster 100% / 100% | ci |
| Coverage (lines / branches) | 90% | tile 99.7% / 99.6%, cluster 99.7% / 99.5% | ci |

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

- The cluster is not signed off: slew, clock and IR items miss, each in
  `signoff/pending` with its figure and cause, and `runs/run3.rst` gives
  the paths. The cluster flow repairs slew only at placement, and the
  top's scan-out port buffers stand at their chains' last flops, up to
  800 um from their ports.
- The cluster of run3 was laid out against the tile views of the tile's
  first layout in that run; the tile's two fixes changed those timing views
  slightly (clock pin capacitance by 0.5%, some arcs by about 1 ps) and not
  its abstract. The cluster's sign-off reads the final views; a clean
  rebuild lays the cluster out against them, so its figures can differ
  slightly from run3's.
- The tree stage's late clock slew repair, after its hold repair, moves
  the clocks of the registers on the repaired leaf nets; in run3 the
  routed-database ECO stage mended the timing that it broke. It should
  come before the hold repair.
- The cluster's ECO routes again the nets of every cell within 1 um of a
  changed cell, clock nets included; whether that rerouting moved the
  port registers' clocks (the open port skew) is not traced.
- The clock buffers added after the tree take one name for the buffer and
  its net (`common.tcl`), which the ECO and final stages rename so that
  the SPEF reader and yosys accept them. The names should differ at
  insertion; that change reruns every cluster stage, so it waits for the
  next cluster run.
- The tile's mutant run leaves one control mutant alive:
  `level != 2'd0` stuck at 1 in `voxel_return` of context 2 of the
  context file. It makes a brick-level return also load the voxel bitmap.
  By reading the context file, every voxel-level step loads that bitmap
  from its own return before it reads it, so the mutant looks unobservable;
  this is not proved, and no test catches it.
- The step unit ties the top bit of the context file's write-back port low,
  since six contexts need three bits. The tile is synthesized with its
  hierarchy kept, so an inverter on that constant drives 39 loads; the
  tile's route stage splits it into three. The port width should follow
  `CONTEXTS` in the RTL.
- The tile's static drop on VDD is 0.552% against 0.6% (run3), up from
  0.353% on the previous netlist; the margin is small.
- The tile's timing views are written in func mode and carry no scan arcs,
  so the cluster's shift-mode timing stops at the tile pins. The flat
  timing script (`scripts/flat_timing.py`) is what covers those paths.
- The cluster's top has 31,555 own cells against the plan's 15,000, and the
  tile 44,810 against 26,000 (`runs/tile_first_synthesis.rst`,
  `runs/run3.rst`).
- `make ci` took 15.5 minutes in a clean clone with an empty HOME (`.ci/run` at 8fe4736, exit 0), most of it the mutant runs and the tile flow through global placement.
