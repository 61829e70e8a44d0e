Run 15: main from an empty build folder, signed off at both levels
==================================================================

This run takes ``main`` at 784da74 (the STATUS repair, the flow changes
since release 1.2 and the closing ECO stage) through one layout, in a
clean clone beside the specification's lock whose ``build/`` was an empty
folder:

.. code-block:: text

   $ make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

from 10:05 on 2026-12-29 to 14:39, the end of the project's own checks
(exit 0). Once the tile's sign-off inside it had ended, ``signoff run
--release`` ran for the tile beside the cluster's layout, in a folder of
its own:

.. code-block:: text

   $ signoff run signoff/dda_tile.toml -j 6 --release --out build/signoff/dda_tile_release

Stages
------

================================  =====  =======  =====================================================
Stage                             Ended  Minutes  Output
================================  =====  =======  =====================================================
tile synthesis to route           10:28  23       identical to run 13's (``synth.v``, ``6_eco.def``)
tile final, ECO                   10:30  2
tile views, three corners         10:48  18       identical to run 13's
cluster synthesis                 10:49  1        31,673 cells, identical to run 13's
cluster floorplan, placement      10:57  8
cluster clock tree                11:02  5
cluster global route, two         11:28  26
sessions
cluster detailed route            11:53  25
cluster ECO passes 1 to 3         13:05  72
cluster sizing stage              13:23  18
cluster closing ECO               13:41  18       13 hold cells, 1 wire split, as in run 14
cluster final, GDS                13:44  3
================================  =====  =======  =====================================================

Each cluster database from placement to ``6_final.odb`` has the same
content (MD5) as the same stage of runs 13 and 14, which made it in
steps, so this run is their layout made by one command. The GDS and SPEF
files differ from run 14's in their bytes; their figures do not.

Sign-off
--------

The tile's sign-off (``-j 6``) ran from 10:48 to 11:02 beside the
cluster's layout, its release run from 11:36 to 11:50, and the cluster's
sign-off (``-j 12``) from 13:44 to 14:23:

.. code-block:: text

   SIGNOFF PASS dda_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dda_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  electrical   13 of 13 items passed, 444 s
   PASS  slack        36 of 36 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 1302 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2324 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dda_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The second block is the tile's release run. ``--record`` wrote both
levels' figures to ``runs/signoff.csv``, which came out byte for byte as
committed at 784da74 (run 14's). The cluster's mutants are caught 30 of
30 with the BIST bench (``tests/bist/dda_cluster_bist_tb.sv``, an extra
bench that is not counted at a release), which takes mutant 23
(``u_mbist.fail`` stuck at 0) in its run with ``+sram_fault=1``; by the
specification's bench alone 29 of 30 (96.7%).

==========================================  ==================  ==================
Figure (``dda_cluster``)                    Release 1.2         Run 15
==========================================  ==================  ==================
setup, SS (func)                            +6.1 ps             +0.7 ps
hold, SS / TT / FF                          +6.1 / +10.3 /      +28.1 / +20.0 /
                                            +5.0 ps             +8.6 ps
slew, worst pin                             under 320 ps        under 320 ps
peak power, TT, ``test=peak``               128.04 mW           128.05 mW
static IR drop, own (VDD)                   1.346%              1.330%
port-register skew                          32.9 ps             38.8 ps
clock slew, TT                              38.9 ps             37.1 ps
synthesized cells                           31,555              31,673
cell area                                   6,702 um2           6,844 um2
wire length                                 1,121,268 um        1,123,886 um
mutants caught (all / control)              100% / 100%         100% / 100% with the
                                                                BIST bench; 96.7% /
                                                                100% without
==========================================  ==================  ==================

The tile's recorded figures are release 1.2's: setup +20.1 ps at SS, hold
+5.3 ps at FF, 9.86 mW, 44,981 cells.

The project's own checks
------------------------

``make -k -j2 checks`` inside ``make signoff`` ran from 14:23 to 14:39:

================================  ======  ==================================================
Check                             Result  Figure
================================  ======  ==================================================
model self-test                   pass    15 of 15
four-state outputs, both levels   pass    tile 7 s, cluster 75 s
scan shift, tile                  pass    2 chains, 7,063 flops, 189 s
scan shift, cluster               pass    20 chains, 65,105 flops, 687 s
SLVT share                        pass    tile 25.3% (11,217 of 44,381 cells), top 0%
IR drop at each tile, top + tile  pass    16 of 16, at most 0.885% (VDD, ``u_tile1``),
                                          0.779% (VSS) against 2.4%
flat timing                       pass    4 of 4; largest difference from the
                                          hierarchical slack 4.2 ps
================================  ======  ==================================================

.. code-block:: text

   PASS func slow: setup 0.0007 ns, hold 0.0210 ns, 5432 drivers without a load excused
   PASS shift slow: setup 0.6720 ns, hold 0.0210 ns, 5432 drivers without a load excused
   PASS func fast: setup 0.2005 ns, hold 0.0053 ns, 5432 drivers without a load excused
   PASS shift fast: setup 0.8339 ns, hold 0.0053 ns, 5432 drivers without a load excused

The largest difference, 4.2 ps, is on ``u_tile6/scan_out[0]`` to
``scan_out[12]`` in shift at FF, as in run 14. The IR maps that the check
writes to ``runs/`` came out byte for byte as committed (run 14's).

Release run of the cluster and hand-off views
---------------------------------------------

After the checks, in the same clone, each in a folder of its own:

.. code-block:: text

   $ signoff run signoff/dda_cluster.toml -j 8 --release --out build/signoff/dda_cluster_release
   PASS  drc          3 of 3 items passed, 3210 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dda_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   $ make views NUM_CORES=8

The release run took from 14:43 to about 15:36; ``make views`` beside it
ended at 15:32 with exit 0 and wrote both levels' views to
``build/handoff/``.

Readings on run 15's databases afterwards
-----------------------------------------

On 2026-12-30, in a clone of 784da74 whose ``build/`` held this run's
folder, for the integration notes:

- ``make power-idle`` (``tests/power/idle_tb.sv``, 2,000 cycles from
  2,000.25 ns): an idle cluster takes 39.23 mW at TT, each tile 1.30 mW
  (release 1.2: 39.20 mW in run 11, each tile 1.30 mW in run 10).
- The tiles' clock pins read 26.2 to 26.5 ps of slew at SS on
  ``6_final.odb`` with ``6_final_slow.spef``, in a session set up by
  ``scripts/cluster_timer.tcl`` with the project's constraints (``func``).

What is left open
-----------------

- Setup at SS keeps +0.7 ps, below release 1.2's +6.1 and release 1.1's
  +12.2 ps, from ``u_update_writer.broadcast_valid`` to
  ``u_dispatch.u_bus_east.data_out[15]``.
