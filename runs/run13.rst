Run 13: main's flow from an empty build folder, sign-off failed
===============================================================

This run takes the STATUS repair (a153fca) and the flow changes made since
release 1.2 (78230c6 to 803d80c: tile and cluster views by clock slew and
input slew, flow budgets read on the wires, scan hops repaired to 12 ps,
the tree stage reading the tile's insertion delay from the views' tables)
through one layout. It ran in a clean clone of 2b67c41 beside the
specification's lock, whose ``build/`` was an empty folder:

.. code-block:: text

   $ make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

from 21:42 on 2026-12-28 to 01:35 (exit 2, from the cluster's sign-off).
Once the tile's sign-off inside it had ended, ``signoff run --release``
ran for the tile beside the cluster's layout, in a folder of its own:

.. code-block:: text

   $ signoff run signoff/dda_tile.toml -j 6 --release --out build/signoff/dda_tile_release

An earlier try of the same flow, at 803d80c in another build folder, was
stopped by the end of its session after the global-route stage's repair;
the tree stage's figures of that try (the tiles' clock pins at 123 ps
before the clock-slew repair) are named in ``flow/cluster/cts.tcl``.

Stages
------

================================  =====  =======  =====================================================
Stage                             Ended  Minutes  Output
================================  =====  =======  =====================================================
tile synthesis to route           22:06  24       the same tile as release 1.2 (``runs/signoff.csv``
                                                  unchanged by the tile's ``--record``)
tile final, ECO                   22:08  2
tile views, three corners         22:26  18       four clock slews, four input slews
cluster synthesis                 22:27  1        31,673 cells (31,555)
cluster floorplan, placement      22:34  7
cluster clock tree                22:38  4        setup -27.7 ps, hold -52.5 ps (placement estimates)
cluster global route, two         23:06  28       both sessions' slew repairs stopped in the router
sessions                                          (GRT-0183 on ``_24050_`` and ``net31989``)
cluster detailed route            23:31  25       setup -95.2 ps, hold -35.9 ps
cluster ECO pass 1                00:13  42       one ``DRT-1231`` retry; setup +7.5, hold -12.4 ps
cluster ECO pass 2                00:28  15       setup +7.5, hold -14.6 ps
cluster ECO pass 3                00:45  17       setup +8.0, hold -14.5 ps
cluster sizing stage              01:03  18       setup +0.7, hold -11.1 ps
cluster final, GDS                01:06  3
================================  =====  =======  =====================================================

Figures after each stage are the flow's own, SS and FF in one session.

The tree stage read its port budgets from a reference register picked
before the tree existed (``u_dispatch.entry_head[142]``, 46 ps later at SS
than the register mean of 716.1 ps once the tree stood), so paths from the
inputs read 46 ps tighter there than in the later stages, which read the
constraints again on their wires. Its setup repair stopped at -27.7 ps on
those paths, and its hold repair, which keeps 30 ps of setup in hand,
inserted 16 buffers where the try at 803d80c inserted 586.

Sign-off
--------

The tile's sign-off (``-j 6``) ran from 22:26 to 22:40 beside the
cluster's layout, the cluster's (``-j 12``) from 01:06 to 01:35:

.. code-block:: text

   SIGNOFF PASS dda_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

   FAIL  electrical   7 of 13 items passed, 173 s
           fail slew/func/SS: 1 pins over; worst place20907/A 0.3658 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 178 s
           fail hold/func/FF: -0.010041 ns (at least 0), upd_valid to u_update_writer.ready_q$_SDFF_PP0_/D; 4 of 21017 endpoints miss, by 0.01104 ns in all
           fail hold/shift/FF: -0.010041 ns (at least 0), upd_valid to u_update_writer.ready_q$_SDFF_PP0_/D; 4 of 21021 endpoints miss, by 0.01104 ns in all
   PASS  mutants      2 of 2 items passed, 992 s
           note: survivor 23 (all): rtl/dda_cluster.sv:777: u_mbist.fail stuck at 0 in 'if (rst_center) begin', in the logic of status_bist_fail
   SIGNOFF FAIL dda_cluster (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The tile's release run (22:52 to 23:07) ended
``SIGNOFF PASS dda_tile: 29 passed; not applicable: macros, antenna,
rebuilt, levels, faults``, with its record compared (22 of 22 figures).
``make signoff`` stopped at the cluster's sign-off, so the project's own
checks did not run.

Causes
------

- Hold at FF, -10.0 ps from ``upd_valid`` to ``u_update_writer.ready_q``.
  The register's clock arrives through two port balance buffers, 70 ps
  after the reference register at FF while 96 ps before it at SS, since
  its branch ends in a long wire and the reference's in gates. Every hold
  repair from the tree stage on reported ``RSZ-0064`` on it and inserted
  no buffer. Three SRAM data inputs (``u_base1.u_macro/wd_in``) missed by
  up to 0.6 ps.
- Slew, 366 ps at ``place20907/A`` against 320 ps, at the end of 130 um of
  wire from a BUFx24 (``wire31770``). The second global route's slew repair
  stopped in the router (GRT-0183) and kept the route unrepaired, and the
  sizing stage found no larger drive.
- Setup at SS is +0.7 ps, from ``u_update_writer.broadcast_valid`` to
  ``u_dispatch.u_bus_east.data_out[15]`` (release 1.2: +6.1 ps).

Run 14 (``runs/run14.rst``) adds a closing ECO stage for the first two
and goes on in this build.

Figures of the failed sign-off
------------------------------

==========================================  ==================  ==================
Figure                                      Release 1.2         Run 13
==========================================  ==================  ==================
setup, SS (func)                            +6.1 ps             +0.7 ps
hold, SS / TT / FF                          +6.1 / +10.3 /      +28.1 / +7.4 /
                                            +5.0 ps             -10.0 ps
peak power, TT, ``test=peak``               128.04 mW           128.05 mW
static IR drop, own (VDD)                   1.346%              1.330%
port-register skew                          32.9 ps             38.8 ps
clock slew, TT                              38.9 ps             37.1 ps
synthesized cells                           31,555              31,673
cell area                                   6,702 um2           6,843 um2
wire length                                 1,121,268 um        1,123,915 um
mutants caught (all / control)              100% / 100%         96.7% / 100%
==========================================  ==================  ==================
