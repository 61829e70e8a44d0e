Run 12: release 1.2, one make signoff from an empty build folder
================================================================

Release 1.2's layouts are run 10's tile (``runs/run10.rst``) and run 11's
cluster (``runs/run11.rst``), each made stage by stage in one build
folder at eight threads, and their sign-off figures are recorded in
``runs/signoff.csv`` at 6f247a0. This run builds both levels again from
the committed files of 6f247a0, in a clean clone beside the
specification's lock, whose ``build/`` was an empty folder:

.. code-block:: text

   $ make signoff NUM_CORES=8

from 01:01 to 06:53 (exit 2, from the flat timing check below). Once the tile's
sign-off inside it had ended, ``signoff run --release`` ran for the tile
beside the cluster's layout, and once the cluster's sign-off had begun,
``signoff run --release`` for the cluster and ``make views NUM_CORES=8``
ran beside it, in the same clone, each sign-off in a folder of its own:

.. code-block:: text

   $ signoff run signoff/dda_tile.toml -j 6 --release --out build/signoff/dda_tile_release
   $ signoff run signoff/dda_cluster.toml -j 4 --release --out build/signoff/dda_cluster_release
   $ make views NUM_CORES=8

The clone stayed at 6f247a0 throughout, with no change to its files
(``git status`` clean at the end, so the IR maps that the checks draw into
``runs/`` came out byte for byte as committed).

Stages
------

"Identical" means the same MD5 sum as the file that runs 10 and 11 left in
their build folder (the tile's from run 10, the cluster's from run 11).
Each stage ran at eight threads, as there.

==================================  =====  =======  ===================================================================================
Stage                               Ended  Minutes  Output against runs 10 and 11                                                      
==================================  =====  =======  ===================================================================================
tile synthesis                      01:03  2        identical: synth.v
tile floorplan, placement           01:07  3        identical: 2_floorplan.odb, 3_place.odb
tile clock tree                     01:09  3        identical: 4_cts.odb
tile global and detailed route      01:28  19       identical: 5_route.odb
tile final, ECO                     01:30  2        identical: 6_eco.odb, 6_eco.v
tile views, three corners           01:36  7        identical: dda_tile.lef, dda_tile_slow.lib, dda_tile_typical.lib, dda_tile_fast.lib
cluster synthesis                   01:38  1        identical: synth.v
cluster floorplan, grid, placement  01:48  10       identical: 2_3_pdn.odb, 3_place.odb
cluster clock tree                  01:55  7        identical: 4_cts.odb
cluster global route, two sessions  02:38  43       identical: 5_1_repair.odb, 5_1_grt.odb
cluster detailed route              03:17  39       identical: 5_route.odb
cluster ECO pass 1                  04:18  60       identical: 5_2_eco.odb
cluster ECO pass 2                  04:41  23       identical: 5_3_eco.odb
cluster ECO pass 3                  05:01  20       identical: 5_4_eco.odb
cluster sizing stage                05:25  24       identical: 5_5_eco.odb
cluster final, GDS                  05:29  4        identical: 6_final.odb, 6_final.v
==================================  =====  =======  ===================================================================================

The cluster's ECO passes ran once each, with no ``DRT-1231`` retry. The
GDS files are not compared: they carry the dates of their writing.

Sign-off inside ``make signoff``
--------------------------------

The tile's sign-off (``signoff run -j 6``) ran from 01:37 to 01:57 beside
the cluster's layout, the cluster's (``-j 12``) from 05:29 to 06:30:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s                       (tile)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dda_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s                       (cluster)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dda_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each of the 109 figures of the tile's report and the 113 of the
cluster's is the same as in runs 10 and 11, but for the wall time of the
RTL simulation.

Release runs
------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s                       (tile, 01:57 to 02:17)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dda_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s                       (cluster, 05:31 to 07:38)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dda_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``release: true`` and an empty list of checks not
run. The cluster's release run took 2 h 7 min at four cores beside the
sign-off, ``make views`` and the checks; its design-rule deck was the
last check to end.

The release figures, each the same as recorded from runs 10 and 11:

==========================================  ==============  ==============
Figure                                      ``dda_tile``    ``dda_cluster``
==========================================  ==============  ==============
setup, SS (func)                            +20.1 ps        +6.1 ps
hold, SS / TT / FF                          +18.5 / +11.7   +6.1 / +10.3
                                            / +5.3 ps       / +5.0 ps
peak power, TT, ``test=peak``               9.856 mW        128.04 mW
static IR drop, own (VDD)                   0.316%          1.346%
port-register skew                          12.3 ps         32.9 ps
clock slew, TT                              36.8 ps         38.9 ps
synthesized cells                           44,981          31,555
cell area                                   6,422 um2       6,702 um2
die area                                    11,262 um2      175,556 um2
wire length                                 234,071 um      1,121,268 um
==========================================  ==============  ==============

The project's own checks
------------------------

``make -k -j2 checks`` inside ``make signoff``:

================================  ======  ==================================================
Check                             Result  Figure
================================  ======  ==================================================
model self-test                   pass    15 of 15
four-state outputs, both levels   pass    tile 10 s, cluster 90 s
scan shift, tile                  pass    2 chains, 7,063 flops, 283 s
scan shift, cluster               pass    20 chains, 65,101 flops, 1,035 s
SLVT share                        pass    tile 25.3% (11,217 of 44,381 cells), top 0%
IR drop at each tile, top + tile  pass    16 of 16, at most 0.884% (VDD), 0.779% (VSS)
                                          against 2.4%
flat timing                       FAIL    1 passed, 3 failed: func fast passes; func slow,
                                          shift slow and shift fast fail the 10 ps
                                          comparison
================================  ======  ==================================================

.. code-block:: text

   FAIL func slow: setup 0.0061 ns, hold 0.0061 ns, 5435 drivers without a load excused (2 of 20 paths differ from the hierarchical slack by more than 10 ps)
   FAIL shift slow: setup 0.6139 ns, hold 0.0061 ns, 5435 drivers without a load excused (5 of 20 paths differ from the hierarchical slack by more than 10 ps)
   PASS func fast: setup 0.2166 ns, hold 0.0050 ns, 5435 drivers without a load excused
   FAIL shift fast: setup 0.8116 ns, hold 0.0050 ns, 5435 drivers without a load excused (2 of 20 paths differ from the hierarchical slack by more than 10 ps)

These are run 11's results on the same layouts, for the same paths
(``runs/run11.rst``): every flat slack is met, and the comparison fails
on setup into tile inputs, pessimistic in the views by 11 to 25 ps, and
on ``u_tile5/scan_out[0]`` to ``scan_out[10]``, 12.6 ps worse flat. The
check stays failing and listed, so ``make signoff`` ends with exit 2, as release 1.1's run 7 did.

Hand-off views
--------------

``make views NUM_CORES=8`` ran from 05:30 to 05:54 (exit 0) beside the
cluster's sign-off. Every layout stage kept its stamp; the cluster's
views stage ran (six timing models, one a session, and the constraints of
each mode) and both hand-off folders were filled:

.. code-block:: text

   build/handoff/dda_tile:     dda_tile.gds .lef .v, dda_tile_{slow,typical,fast}.lib and .spef,
                               dda_tile_{func,shift}.sdc
   build/handoff/dda_cluster:  dda_cluster.gds .lef .v, dda_cluster_{func,shift}_{slow,typical,fast}.lib,
                               dda_cluster_{slow,typical,fast}.spef, dda_cluster_{func,shift}.sdc

   views: 1548 input constraints timed, 1548 raised, by up to 92.0 ps (ray_data[271] setup rise) at slow, mode func
   views: 153 outputs carry a late and an early clock-to-output arc at slow, early by up to 256.3 ps (ray_ready)
   views: 170 input constraints timed, 170 raised, by up to 120.8 ps (scan_in[12] setup rise) at slow, mode shift

What is left open
-----------------

- Flat timing's 10 ps comparison fails in three of its four runs, with
  every flat slack met (``runs/run11.rst``).
- The cluster's setup at SS (+6.1 ps) and hold at SS (+6.1 ps) and FF
  (+5.0 ps) are below release 1.1's (+12.2, +11.4 and +5.2 ps); their
  causes are in ``runs/run11.rst``.
- ``shrink_hold_cells`` in the sizing stage reads a path's endpoint where
  it means its start, so paths from inputs get no extra margin; fixing it
  changes the layout, and release 1.2 is made with it as it stands.
