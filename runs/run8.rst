Run 8: the sign-off again, on timing views with early and late arcs
===================================================================

Run 7 (``runs/run7.rst``) signed both levels off from an empty build
folder, but the project's flat timing failed its 10 ps comparison with the
hierarchical slack in three of its four runs. The cause was the tile's
timing model: one clock-to-output arc per output, late in the slow view and
early in the fast and typical views, so that hold at SS from a tile output
read 10 to 19 ps kinder through the model than flat, and setup at FF from a
tile scan output 12.5 to 17.6 ps kinder.

What changed (68228f4)
----------------------

``flow/timing_views.tcl`` writes each output's clock-to-output timing
group twice, once with the late tables that ``write_timing_model`` gives
and once with the early ones. The early tables are the late ones less the
gap between the late and early arrival at the output's driver, taken at
each load of the table without derates. A timer that sees two groups
between the same pins with the same condition keeps one of them, so the
two carry ``sdf_cond : "late"`` and ``sdf_cond : "early"``; neither has a
``when``, and OpenSTA reads both, taking the later for setup and the
earlier for hold. OpenSTA's report_edges on the tile's fast view, one instance
with its output unloaded:

.. code-block:: text

   clk -> queue_credit Reg Clk to Q     (early group)
     ^ -> ^ 238.75:238.75
     ^ -> v 239.06:239.06
   clk -> queue_credit Reg Clk to Q     (late group)
     ^ -> ^ 245.54:245.54
     ^ -> v 245.97:245.97

The tile's views stage (``flow/tile/views.tcl``) writes these two-arc
views as ``dda_tile_CORNER_early_late.lib`` beside the one-arc layout
views ``dda_tile_CORNER.lib``, which the cluster's layout flow reads and
which came out byte for byte as before (MD5), so no stage of the cluster's
layout ran again. The cluster's sign-off (``signoff/dda_cluster.toml``)
and both hand-offs read the two-arc views, and the cluster's own hand-off
models carry two arcs too. ``tests/views/test_timing_views.tcl`` checks
the rewrite on a small model, and that a missing gap, an early arrival
after the late one, a short table, a clock group without an edge type and
a model that ends inside a group each stop it (``make views-test``, in
CI).

The gaps (``views:`` lines of the views stage):

=======  ============================  ===============================
Corner   Tile outputs, early by        Cluster outputs, early by
=======  ============================  ===============================
SS       21.5 ps at most               256.4 ps at most (``ray_ready``)
TT       14.3 ps at most               205.8 ps at most (``ray_ready``)
FF       10.4 ps at most               174.5 ps at most (``ray_ready``)
=======  ============================  ===============================

Run
---

In run 7's clone, moved on to 68228f4, with its build folder as run 7
left it:

.. code-block:: text

   $ make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

from 23:33 to 01:08. The tile's views stage ran again (its script had
changed); every other layout stage of both levels kept its stamp, since
no input's content had changed, so the layouts are run 7's, which are
run 4's (tile) and run 6's (cluster). This is not a run from an empty
build folder: run 7 was, on the same layouts.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dda_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dda_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS   +0.012187 ns        hold/func/FF   +0.005197 ns
   port_skew/func/SS/clk  0.049097 ns (at most 0.05), u_dispatch.entry_skid[211]$_SDFF_PP0_/CLK
   slew/func/TT (clock)   33.892 ps (at most 60); 0 of 8597 pins over
   drop/VDD        1.3349 % (at most 1.8), 9.34 mV at u_base0.u_macro (445.112, 71.28)
   drop/VSS        1.4111 % (at most 1.8), 9.88 mV at clkbuf_sram_u_base0_u_macro (456.03, 82.08)
   power           142.94 mW

Every figure is run 7's; ``runs/signoff.csv``, which ``--record`` wrote
again, came out unchanged. The worst hold at SS is still +11.4 ps, so the
early arcs, which read the tile outputs' hold at SS up to 21.5 ps tighter,
left it where it was. The tile's run found the specification's limits
beside the clone this time (lock 2 of 2).

Own checks
----------

``make -k -j2 checks`` on the same layouts:

.. code-block:: text

   SCAN SHIFT PASS: 2 chains, 7063 flops, 277 s                     (tile)
   SCAN SHIFT PASS: 20 chains, 65101 flops, 1121 s                 (cluster)
   FOURSTATE PASS: dda_tile netlist, 10 s
   FOURSTATE PASS: dda_cluster netlist, 112 s
   PASS build/dda_tile/6_eco.v: 11033 SLVT of 45296 cells, 24.4% (limit 28.0%)
   PASS build/dda_cluster/6_final.v: 0 SLVT of 45925 cells, 0.0% (limit 28.0%)
   ir_instances: 16 passed, 0 failed (worst VDD 1.046% at u_tile1, VSS 1.041%, against 2.4%)
   PASS func slow: setup 0.0122 ns, hold 0.0114 ns
   PASS shift slow: setup 0.6273 ns, hold 0.0114 ns
   PASS func fast: setup 0.2411 ns, hold 0.0033 ns
   PASS shift fast: setup 0.8191 ns, hold 0.0033 ns
   4 passed, 0 failed

The reference model's self-test passed as well (15 of 15), and ``make
signoff`` ended with exit 0 after 95 minutes (23:33 to 01:08), the first
``make signoff`` in which every check passed.

Flat timing against the hierarchical slack of the same paths (the 10 worst
setup and 10 worst hold paths through the tiles in each run; the
hierarchical figures are the sign-off's, the flat ones the script's):

============  ===============================================  ============  =========  ============  =========
Mode, corner  Path                                             Hierarchical  Flat       Diff (ps)     Run 7
============  ===============================================  ============  =========  ============  =========
func SS       hold u_tile5/tile_ivl_data[34] to the collector  +49.5 ps      +50.2 ps   +0.7          -19.2
func SS       hold u_tile4/tile_ivl_data[39] to the collector  +49.6 ps      +51.1 ps   +1.5          -18.1
func SS       hold u_tile4/req_addr[10] to the spine request   +51.3 ps      +57.3 ps   +6.0          -8.3
func SS       hold u_tile4/req_addr[9] to the spine request    +47.8 ps      +52.7 ps   +4.9          -10.0
shift FF      setup u_tile7/scan_out[1] to scan_out[15]        5.2163 ns     5.2072 ns  -9.1          -17.6
shift FF      setup u_tile6/scan_out[1] to scan_out[13]        5.2575 ns     5.2484 ns  -9.1          -17.5
shift FF      setup u_tile6/scan_out[0] to scan_out[12]        5.1645 ns     5.1607 ns  -3.8          -12.5
shift SS      setup u_tile7/scan_out[1] to scan_out[15]        4.5513 ns     4.5416 ns  -9.7          -9.7
func SS       setup, worst 10 paths into the tiles             +58.0 ps      +59.1 ps   -9.1 to +2.9  same
func FF       setup u_tile1/tile_ivl_valid to a collector ICG  +535.7 ps     +535.0 ps  -0.7          -9.6
func FF       hold, worst 10 paths out of the tiles            +11.6 ps      +11.1 ps   -0.5 to +0.7  same
============  ===============================================  ============  =========  ============  =========


Hold at SS from the tile outputs now reads 0.7 to 6.0 ps tighter through
the model than flat, where it read up to 19.2 ps kinder, and setup at FF
from the tile scan outputs 3.8 to 9.1 ps kinder, where it read up to
17.6 ps kinder. The closest path to the limit, 9.7 ps on the tile scan-out
at SS, was the same in run 7: it is a slow-view late arc, and the slow
model's late tables did not change. The same four tables came out of a
trial on the same layouts before the run, in a folder of its own.

Hand-off views
--------------

``make views NUM_CORES=4`` in the same clone, after the run (01:21 to
01:28), built ``build/handoff/dda_tile`` and ``build/handoff/dda_cluster``.
The tile's three Liberty models there are its two-arc views (the same MD5
as ``dda_tile_CORNER_early_late.lib``). The cluster's models carry two
arcs for each output: 153 outputs in ``func`` and 56 in ``shift``, early
by up to 256.4 ps at SS, 205.8 ps at TT and 174.5 ps at FF
(``ray_ready``); they came out the same (MD5) as in the trial before the
run. The cluster's flow ran its views stage again for this (its script
and the tile views that it reads had changed); no layout stage ran.

Release runs
------------

``signoff run --release`` at both levels in the same clone, each in a
folder of its own (``build/signoff/NAME_release``), with
``signoff/pending`` empty. The tile's (``-j 6``, 00:54 to 01:16) ran beside
the cluster's own-check runs, the cluster's (``-j 8``, 01:09 to 02:10)
beside the hand-off views:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dda_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 3621 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dda_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI
--

``.ci/run`` in a fresh clone of 68228f4 with an empty HOME, beside this
run's sign-off: exit 0 in 20 min 44 s, the new timing views' self-test
among its steps (``timing views self-test: all passed``).

The layout flow on the two-arc views
------------------------------------

The cluster's layout flow still reads the one-arc layout views. Whether it
would lay the cluster out the same on the two-arc views was tried at the
clock tree stage: ``flow/cluster/cts.tcl`` at eight threads in a folder of
its own, from the build's ``3_place.odb``, once with the one-arc views (the
control) and once with the two-arc views:

.. code-block:: text

   cts: 4_cts.odb trial 4769d2ae08ce025dbd30ba38f298d17f build 4769d2ae08ce025dbd30ba38f298d17f IDENTICAL   (one-arc)
   cts: 4_cts.odb trial 9d1f8e0b6fc63d2e962da7167c2dd8f5 build 4769d2ae08ce025dbd30ba38f298d17f DIFFERENT   (two-arc)

The control repeats the stage bit for bit, so the difference is the
views'. The two logs differ in one line, the setup repair's total negative
slack at its start (-19,699.3 against -19,700.8 ps, worst -137.4 ps in
both); the database has the same 55,983 cells with the same masters, 3,819
hold cells in both, and 762 cells at other positions. Laying the cluster
out on the two-arc views therefore gives another layout, to be closed and
signed off from the clock tree on (about four hours), and was not done in
this run. The same trial of the global route and ECO stages was started
and stopped once the clock tree stage had differed.
