# Hangzhou-DDA

Hangzhou-DDA is the ray traversal cluster of a neural-rendering accelerator.
It walks rays through a 128 x 128 x 128 occupancy grid with a three-level
DDA (macrocells, bricks, voxels), skips empty space, and returns the
occupied intervals along each ray. It is built in ASAP7 for a 1.0 GHz core
clock at SS: eight hardened tiles (`dda_tile`, 6 ray contexts each) and a top
(`dda_cluster`) with the dispatch, memory arbiter, interval collector, update
writer, BIST, APB registers and eight SRAMs.

![placed tile](runs/dda_tile_placed.png)

**Status: not signed off.** The open items are listed in `signoff/pending`.

## Targets and results

STATUS_TABLE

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
