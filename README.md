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
(`runs/cluster_routed.png`, run run5, after ECO pass 3).

**Status: not signed off.** The tile is signed off (`SIGNOFF PASS`, 28
checks, run run5 on the layout of run4, RTL of 5337dcd). The cluster is
routed to GDS against the tile's final views, and its whole sign-off in
both modes ends `SIGNOFF FAIL` with three small misses open
(`runs/run5.rst`): setup -10.3 ps at SS on one endpoint, hold -1.43 ps at
FF on five scan hops, one pin at 332 ps against the 320 ps slew limit, and
one register clock pin (`u_mbist.fail`) at 122.6 ps against 60 ps at TT.
Run5 closed routing, LVS, parasitics, port-register skew (41.5 ps against
50), the gate-level runs (20 of 20) and setup up to the ECO's third pass;
the layout after the second pass met setup and missed hold by 0.97 ps,
slew on 9 pins and clock slew by 11 ps. Flat timing fails on the same
misses as the sign-off, and the tile-output hold paths that read 9 to
19 ps worse flat in run4 now agree within 2.7 ps at FF.

**RTL freeze: 546f497**, with two changes since: 2f0f212 narrows the step
unit's write-back context port to the width that `CONTEXTS` needs (reason:
run3's electrical report, an inverter on the tied bit with 39 loads), and
5337dcd arms the ray setup's queue-credit assertion after the first reset
(reason: run4's gate-level runs of the final netlist, which stopped on it
2 ns in; the tile's netlist is unchanged).
Later RTL changes need a reason from a report, a review or a failing
test, named in the commit message.

## Targets and results

Figures come from the runs named in the last column; `runs/` holds their
records. "run5" is the second closure pass: the tile's views and sign-off
again on run4's layout and RTL of 5337dcd, and the cluster from its tree
stage on with the flow of 6e85c08 (ECO in three passes), its whole
sign-off after the second and the third pass, and the project's own
checks. "run4" is the closure pass on the RTL of 2f0f212 with the flow
of cb3b0b2 (the cluster's ECO with its slew repair run ahead of the incremental global route, a version that was not committed): the tile's layout and whole sign-off (`SIGNOFF PASS`), the
cluster's layout from its floorplan against the tile's final views and its
whole sign-off, and the project's own checks; "run3" the pass before it,
for comparison; "ci" the CI steps (`make ci`) on the same RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | all pass | 14 of 14 items (cluster), 13 of 13 (tile) | run5 |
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
| Hold buffers, tree and route stages | fewer toggling cells | tile 1,874 (run3 4,795); top 3,855 at the tree stage (run4 1,216, run3 9,413) | run5 |
| Cluster detailed route, ECO route | no violations | 0 after 7 iterations; each ECO pass 0 | run5 |
| Cluster setup at SS, func and shift | 0 ps or more | -10.3 ps, 1 endpoint (`u_tile6/ret_valid`), after ECO pass 3 (open); +3.2 ps after pass 2 (run4: -110.6 ps) | run5 |
| Cluster hold at SS, TT, FF | 0 ps or more | -1.43 ps at FF, 5 scan hops (open; run4: -11.8 ps, 7) | run5 |
| Cluster slew at SS | 320 ps | 332 ps, 1 pin over (open; run4: 420 ps, 27 pins; run3: 968 ps, 282) | run5 |
| Cluster port-register skew at SS | 50 ps | 41.5 ps, 0 of 758 registers over (run4: 57.6 ps, 1) | run5 |
| Cluster clock slew at TT | 60 ps | 122.6 ps on 1 of 8,597 pins, `u_mbist.fail` (open; 71.0 ps after ECO pass 2; run4: 131.9 ps, 6) | run5 |
| Cluster power, peak workload (TT) | for the grid | 142.98 mW, the eight tiles at 11.69 mW each (run4: 142.6 mW) | run5 |
| Cluster static IR drop, own | 1.8% | VDD 1.335% at `u_base0`, VSS 1.435% (run3: 1.943%, 1.73%) | run5 |
| IR drop at each tile, top plus tile | 2.4% | at most 1.046% (VDD), 1.041% (VSS) | `scripts/ir_instances.py`, run5 |
| Cluster DRC | clean | 0 violations (258 rules) | run5 |
| Cluster LVS, equivalence, gate-level runs | clean | clean; gate-level 20 of 20 (run4: 26 nets open, 10 of 20) | run5 |
| Flat timing, both levels, func and shift | 0 ps, within 10 ps of the hierarchical slack | fails on the sign-off's own misses (setup -8.9 ps flat against -10.3 ps, hold -1.4 ps at FF); tile-output hold paths agree within 2.7 ps at FF (run4: 9 to 19 ps); at SS those read 8 to 18 ps worse flat on 56 ps of slack, and scan paths into and out of the tiles differ by 22 to 38 ps on 4.5 ns (open) | `scripts/flat_timing.py`, run5 |
| Scan shift through every chain | all 20 | 20 chains, 65,101 flops; tile alone 2 chains, 7,063 flops | `scripts/scan_shift.py`, run5 (after ECO pass 2) |
| Control outputs known after reset | all | all, at both levels | `scripts/fourstate.py`, run5 |
| SLVT share | 28% at most | tile 24.4%; cluster top 0% (L and R only) | `scripts/slvt_share.py`, run5 |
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

- The cluster is not signed off (`signoff/pending`, `runs/run5.rst`).
  The ECO's third pass repaired slew on the routed parasitics with wires
  of the new buffers estimated from placement, and once routed it left
  setup -10.3 ps on one spine return path and hold -1.43 ps on five scan
  hops; the layout after the second pass had met setup.
- `u_mbist.fail` hangs on a clock leaf whose other loads lie about 138 um
  away; its clock pin reads 122.6 ps at TT. The clock slew repair buffers
  a leaf at its loads' centre, which does not reach a far register. A
  trial that gave it a buffer of its own fixed its slew (16.8 ps at SS),
  but the next ECO pass's hold buffers on the `upd_data[92]` port path
  cost 32.9 ps of setup once routed (`runs/run5.rst`): no hold repair of
  the flow keeps a setup margin.
- The global-route stage's repair is followed by an incremental route that
  detoured the changed nets (setup -20.9 ps before it, -88.9 ps after); a
  trial with a full second global route kept -35.2 ps. Nine slew misses
  after the second ECO pass lay on such nets.
- Tree-stage hold buffers at the top rose from 1,216 (run4) to 3,855, with
  the gate balance now active and the tile views' early clock-to-output at
  FF; not yet traced path by path.
- The tile views carry one arc per output, so the fast and typical views
  take the early clock-to-output and read setup at those corners up to
  10.4 and 14.3 ps kind, and the slow view reads hold at SS 8 to 18 ps
  kind; the flat timing script covers both.
- The tile's surviving mutant 92 is proved equivalent only under the rule
  that a return follows its context's request (`tests/formal/README.rst`);
  with free inputs it is not equivalent, so the sign-off's draw still
  lists it.
- The tile's VSS drop peaks at its east core edge (0.493% against 0.6%),
  3.5 um from the last VSS strap.
- The cluster's top has 31,555 own cells against the plan's 15,000, and
  the tile 44,717 against 26,000.
- `make ci` took 14.8 minutes in a clean clone with an empty HOME
  (`.ci/run` at 5787ba0, exit 0), while the machine was also running a
  layout stage; most of it is the mutant runs and the tile flow through
  global placement.
