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

**Status: not signed off.** The tile has passed its whole sign-off but for
the VSS drop (SIGNOFF OPEN); the cluster has reached global route. The open items are
listed in `signoff/pending`. The RTL is not frozen yet: the cluster's worst
path, `ray_valid` into the ray input buffer's clock-gate enables, needs an
RTL change.

## Targets and results

Figures come from the runs named in the last column; `runs/` holds their
records. "tile_eco" is the whole tile sign-off after the slew ECO (SIGNOFF OPEN, only the VSS drop open), "tile_full2" the one before it;
"bench" is `signoff run --only lock,design,bench` at ec34863.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | all pass | 10 of 10 | bench, both levels |
| Sustained steps per cycle, scaled to 8 contexts | 5.0 or more | 5.409 at 6 contexts, 7.21 scaled | bench, `+test=sustained` |
| Memory return latency without contention | 8 cycles | 7 cycles (RTL assertion) | bench |
| Tile cells | plan 26,000; limit 52,000 | 44,716 synthesized, 48,598 placed | tile_full2 |
| Top cells | plan 15,000; limit 30,000 | 32,201 synthesized | cluster synthesis |
| Tile setup at SS, 5% OCV, func and shift | 0 ps or more | +6.2 ps | tile_full2 |
| Tile hold at SS and FF | 0 ps or more | +9.2 ps (FF) | tile_full2 |
| Tile clock slew (TT) and port-register skew | 60 ps; 50 ps | 30.2 ps; 14.7 ps | tile_full2 |
| Tile slew at SS | 320 ps | 262 ps | tile_eco |
| Tile SLVT share | 28% at most | 22.1% | `scripts/slvt_share.py` on the routed tile |
| Tile static IR drop, peak workload | 0.6% | VDD 0.551%, VSS 0.605% (open); 0.35% estimated with the denser M6 grid now committed, not yet signed off | tile_eco |
| Tile DRC, LVS, equivalence, gate-level runs | clean | clean | tile_full2 |
| Mutants caught (all / control) | 85% / 70% | tile 100% / 95%, cluster 97% / 100% | mutants runs |
| Coverage (lines / branches) | 90% | tile 99.7% / 99.6%, cluster 99.6% / 99.3% | coverage runs |
| Cluster setup and hold at SS, global route | 0 ps or more | -186 ps setup, -61 ps hold (open) | cluster_clock_tree |
| Cluster global-route overflow | none | none | cluster_clock_tree |
| Cluster IR, DRC, LVS, whole sign-off | as above | not run: the cluster is not routed yet | see `signoff/pending` |

## Building

You need the installed tools of this machine: `signoff` (the project's
sign-off command; only `SIGNOFF PASS` is signed off), Yosys, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit, Verilator, Icarus
Verilog, KLayout and Python 3.

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, the tile flow through global placement, early sign-off at both levels, floorplan and scan checks |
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

- The step unit ties the top bit of the context file's write-back port low,
  since six contexts need three bits. The tile is synthesized with its
  hierarchy kept, so an inverter and 46 gates of the context file sit on
  that constant. The ECO stage resized the inverter for slew; the port
  width should follow `CONTEXTS` in the RTL.
- The tile's timing views are written in func mode and carry no scan arcs,
  so the cluster's shift-mode timing stops at the tile pins. The flat
  timing script (`scripts/flat_timing.py`) is what covers those paths.
- The cluster's top has 32,201 own cells against the plan's 15,000, and the
  tile 44,716 against 26,000 (`runs/tile_first_synthesis.rst`,
  `runs/cluster_first_placement.rst`).
- `make ci` takes about 25 to 30 minutes, mostly the cluster's mutants.
