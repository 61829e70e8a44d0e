Run 14: the closing ECO stage on run 13's build
===============================================

Run 13 (``runs/run13.rst``) laid out 2b67c41 from an empty build folder
and failed the cluster's sign-off on hold at FF (-10.0 ps from
``upd_valid`` to ``u_update_writer.ready_q``, and three SRAM data inputs
by up to 0.6 ps) and on one slew pin (366 ps at ``place20907/A``). This
run adds a closing ECO stage after the sizing stage
(``flow/cluster/eco_close.tcl``, 5_5_eco to 5_6_eco) and goes on in run
13's clone and build folder, at 81998cd:

.. code-block:: text

   $ make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

Every stage up to the sizing stage kept its stamp (their inputs'
content is that of 2b67c41), so the run made the closing ECO stage, the
final stage and both sign-offs. It is not one ``make signoff`` from an
empty build folder: that stays open.

Tries of the stage
------------------

Three tries of the same command came first, each stopped in or after
the closing ECO stage:

- 8567e92 read the routed parasitics again over estimates after each
  new cell, and the timer stopped on the second reading (``EST-0104``).
  A trial of that stage before it, which read nothing again, put an
  HB4xp67 on ``u_ready_mask``'s input from ``upd_valid``, a net of seven
  loads; the other loads then read as if the net had no wire, and
  ``u_update_writer.state[1]`` took a hold cell it did not need and routed
  to -48.0 ps of setup.
- 258b707 put hold cells only on nets of one load. ``ready_q`` took an
  HB1xp67 at its D pin (hold 1.6 ps, setup through it 36.8 ps) and an
  HB2xp67 on ``upd_valid``'s net into its input buffer (``input406/A``,
  hold 6.4 ps, setup through it 32.7 ps). Routed, the stage read hold
  +8.6 ps and setup -5.1 ps at ``u_update_writer.state[1]``: the port's
  net had read as a wire of no length with no driver's load.

- 0f7a9a0 put no cell on an input port's net, and let endpoints still
  short of hold after the one-load round take cells on nets of several
  loads, after every other endpoint and with 40 ps more setup in hand.
  ``ready_q`` took an HB4xp67 on ``u_ready_mask``'s input from
  ``upd_valid`` (hold 13.6 ps, setup through it 97.1 ps); that net's
  other loads then read as if it had no wire, and the stage stopped on
  its own check before routing: ``u_update_writer.hold[1]`` read
  -16.8 ps after its hold cell.

81998cd prints the readings before routing and judges the stage on its
own extraction after routing, where a setup or hold miss stops it.

The stage as run
----------------

.. code-block:: text

   eco close: place20907/A, 129.9 um from its driver wire31770, split at (324.5, 92.9) by eco_slew_0
   eco close: u_update_writer.ready_q$_SDFF_PP0_/D at u_update_writer.ready_q$_SDFF_PP0_/D: eco_hold_932241 (HB1xp67_ASAP7_75t_R), hold now 1.6 ps, setup through it 36.8 ps
   eco close: u_update_writer.ready_q$_SDFF_PP0_/D at u_update_writer.u_ready_mask/_2_/A1: u_update_writer.u_ready_mask/eco_hold_1132243 (HB4xp67_ASAP7_75t_R), hold now 13.6 ps, setup through it 97.1 ps
   eco close: 13 hold cells
   eco close: 14 cells added, 187 nets to route again, 21 neighbouring clock nets kept
   eco close: after
   worst slack max 0.7
   worst slack min 8.6

Eight SRAM data inputs under 8 ps, ``u_update_writer.hold[1]`` and
``u_update_writer.state[1]`` took an HB1xp67 each at the endpoint, and
``ready_q`` an HB1xp67 at its D pin and an HB4xp67 on its AOI21 input
from ``upd_valid``. ``state[1]`` also took an HB2xp67 at ``_51718_/A``
in the last round, on a reading of the net that had lost its wire. The
stage ran from 03:02 to 03:18, the final stage to 03:20.

Sign-off
--------

The tile's sign-off (``-j 6``) ran again beside the closing ECO stage,
the cluster's (``-j 12``) from 03:21 to 03:57:

.. code-block:: text

   SIGNOFF PASS dda_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

   PASS  electrical   13 of 13 items passed, 334 s
   PASS  slack        36 of 36 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 1119 s
           note: survivor 23 (all): rtl/dda_cluster.sv:777: u_mbist.fail stuck at 0 in 'if (rst_center) begin', in the logic of status_bist_fail
   PASS  drc          3 of 3 items passed, 2062 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dda_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the figures to ``runs/signoff.csv``, so its check
compared nothing in this run.

==========================================  ==================  ==================
Figure (``dda_cluster``)                    Release 1.2         Run 14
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
top hold buffers (``hold*``)                1,558               1,580, and 13
                                                                ``eco_hold*``
mutants caught (all / control)              100% / 100%         96.7% / 100%
==========================================  ==================  ==================

The hold buffer count is ``scripts/hold_buffers.tcl`` on the final
database, which counts cells named ``hold*`` (1,514 chains: 870 behind a
register, 381 behind a port); the closing ECO's cells are named
``eco_hold*``. Setup at SS, +0.7 ps from
``u_update_writer.broadcast_valid`` to
``u_dispatch.u_bus_east.data_out[15]``, is run 13's, which the closing
ECO did not touch.

The project's own checks
------------------------

``make -k -j2 checks`` inside ``make signoff`` ended at 04:13, and
``make signoff`` with exit 0:

================================  ======  ==================================================
Check                             Result  Figure
================================  ======  ==================================================
model self-test                   pass    15 of 15
four-state outputs, both levels   pass    tile 8 s, cluster 67 s
scan shift, tile                  pass    2 chains, 7,063 flops, 178 s
scan shift, cluster               pass    20 chains, 65,105 flops, 766 s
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

Flat timing's comparison failed three of four runs on release 1.2's
layout with views at one clock slew (24.6 ps at most, ``runs/run12.rst``);
here the largest difference is 4.2 ps, on ``u_tile6/scan_out[0]`` to
``scan_out[12]`` in shift at FF. The IR maps (``runs/ir_cluster_VDD.png``,
``runs/ir_cluster_VSS.png``) and the layout picture
(``runs/cluster_routed.png``, ``make cluster-image``) are this run's.

What is left open
-----------------

- One ``make signoff`` of ``main`` from an empty build folder, which
  would make the closing ECO stage part of a single run, and
  ``signoff run --release`` of the cluster, have not run.
- ``make views`` did not run on this layout.
- Setup at SS keeps +0.7 ps, below release 1.2's +6.1 and release 1.1's
  +12.2 ps.
- The closing ECO stage's readings before routing are wrong on the nets
  whose pins it changes; ``u_update_writer.state[1]`` took an HB2xp67 for
  a hold miss that such a reading showed.
- The closing ECO stage's own stop on a routed miss was seen to fail
  once, beside this run's checks, on the same input with the constraints'
  ``clk`` period at 990 ps in a copy outside the repository: ``eco close:
  setup misses by 20.8 ps once routed``. No other bad input was tried.
