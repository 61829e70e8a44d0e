Tile route and sign-off
=======================

The tile was rebuilt from synthesis on RTL 6, which registers ``rst`` once
at the port (``rst_local``) before its fan-out, with every signal pin on M5,
the early clock-gate branches delayed, and fill and GDS streamed for the
first time. ``signoff run signoff/dda_tile.toml`` was then run on the whole
tile.

.. figure:: dda_tile_routed.png

   The routed and filled tile, ports along the north edge at the east end.

Pins
----

The earlier pins mixed M3 and M5, so a mirrored copy could sit on the
cluster's tracks for one layer only. All 480 signal pins now stand on M5 at
the east 60% of the north edge, on M5 tracks and three tracks (0.144 um)
apart, which leaves two free tracks between pins for the escape into the
core. M5 was chosen over M3 because M3 carries most of the cells' local
wiring (99 mm of the 235 mm) while M5 carries 7 mm. The pin script reads
the M5 straps from the grid and keeps each strap's width and a track at
each side free, so no pin stands above a strap's end.

.. code-block:: text

   [INFO PPL-0001] Number of available slots 565
   [INFO PPL-0002] Number of I/O             480

The abstract has 480 signal pins on M5 and the two supply pins on M7.

Clock tree
----------

The tree report shows the cause of the spread between gated branches. The
tree builder hangs the 131 clock gates on a tree of their own and balances
that tree against the 1,832 free registers only as a whole:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 131 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1831 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 18 delay buffers

A gate with a short branch therefore clocks its registers early. At SS,
after the stock tree, the registers spread from 284 to 347 ps around a mean
of 315 ps, and the dispatch register's branch (272 port registers) arrived
at 291 to 301 ps, 24 ps before the mean. The clock tree script now measures
each gate's registers after the tree is built and puts a BUFx4 ahead of
every gate whose registers arrive, on average, more than 12 ps early, in up
to three rounds:

.. code-block:: text

   clock balance: round 0, mean 314.0 ps, 29 branches delayed
   clock balance: round 1, mean 320.8 ps, 9 branches delayed
   clock balance: round 2, mean 322.6 ps, 7 branches delayed

The spread at placement parasitics fell from 63 to 36 ps, and the
constraints are read again afterwards, since the port budgets count from
the new mean. Sign-off's clock check on the routed tile:

.. code-block:: text

   pass port_skew/func/SS/clk 0.012329 ns (at most 0.05), u_level_switch/return_valid$_SDFF_PP0_/CLK at 0.3012, mean 0.3136; 0 of 471 port registers over
   pass port_skew/func/FF/clk 0.0084023 ns (at most 0.05)
   pass slew/func/TT 30.527 ps (at most 60)

For ASAP7 at 1 ns the bar is the larger of 5% of the period and 30 ps, so
50 ps from the mean. The earlier routed tile, measured by the same check,
had 30.7 ps, with ``rst`` making every register a port register.

Route and fill
--------------

Hold repair after the tree added 4,795 buffers (5.5% of the area), nearly
all on scan inputs, since the flow's own mode leaves ``scan_en`` free. The
global route needed no congestion report, and the detailed route converged
to no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16085.
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 16.3
   worst slack min 10.5

The fill step had never run. It stopped at first because the fill list held
only LVT cells:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

It now fills with the fill and decap cells of all three flavors, writes the
DEF and netlist, and streams the GDS with the platform's KLayout script from
a technology file that names the LEFs by absolute path.

Sign-off
--------

``signoff run signoff/dda_tile.toml -j 4 --out build/so/tile_full`` on the
first route took about 20 minutes and ended in ``SIGNOFF FAIL``. Twenty
checks passed, among them DRC, LVS, equivalence, crossings, power (11.86 mW on
``+test=peak``), mutants and coverage. Timing passes in both modes at every
corner:

.. code-block:: text

   pass setup/func/SS 0.01625 ns (at least 0), u_setup/phase[4]$_SDFFE_PP0P_/QN to u_setup/g_axis[1].u_axis/work[6]$_SDFFE_PP0P_/D
   pass hold/func/FF 0.011187 ns (at least 0), u_level_switch/far_plane[67]$_SDFF_PP0_/QN to u_step/s3_t_cur[22]$_SDFF_PP0_/SI

The structure check first failed on two constant outputs and an unread
input. The sign bits of ``t_exit`` and ``t_enter`` are always zero and the
tile has no logic on ``test_mode``, so these are listed under ``[[allow]]``
with their reasons. The checks that still fail:

.. code-block:: text

   fail slew/func/SS: 48 pins over; worst u_contexts/_16846_/B 0.3994 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   fail drop/VSS 0.60543 % (at most 0.6), 4.24 mV at clkbuf_leaf_64_clk_regs (107.73, 39.96)
   fail synth/test=sustained fails from seed2, ones: %Error: dda_cluster.sv:809: Assertion failed

* Slew. Long nets in the context file and the step unit came out of the
  detailed route about a fifth slower than the global route's estimate,
  and the route stage had no slew repair.
* Port buffers. Scan stitching joins each ``scan_out`` port to its chain's
  last flop after the port buffers are made.
* IR drop. VSS drops 0.605% against the specification's 0.6% (VDD
  0.552%), at the clock leaf buffers in the middle of the tile. The tile
  draws 11.9 mW against the planned 10 mW, so the narrow M5 and M6 straps
  need another look, which means a new floorplan.
* Gate simulation. From random and all-ones starts the cluster's request
  and dispatch assertions fired at 2 ns, before the reset had reached the
  tiles. The cluster's RTL changed those assertions before the second run,
  in which all 20 gate-level runs passed.
* Record. ``runs/signoff.csv`` had no row for the tile.

A post-route repair in the fill step, with an incremental global route and
a detailed route of the changed nets, was tried first on the earlier routed
tile. The detailed route grew to 1.48 million markers and crashed, so the
repair moved ahead of the detailed route. The route script now buffers
every output that a flop or gate drives directly, and runs
``repair_design`` after global routing with a 25% slew margin:

.. code-block:: text

   route: buffered scan_out[0] after SDFHx1_ASAP7_75t_L
   route: buffered scan_out[1] after SDFHx1_ASAP7_75t_L
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 9 nets.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 6.2
   worst slack min 8.6

The route stage was run again from the same clock tree database, and the
second sign-off run (``--record``, ``build/so/tile_full2``) passes the port
buffers, routing, timing, clocks, DRC, LVS and gate simulation. Two misses remain:

.. code-block:: text

   fail slew/func/SS: 40 pins over; worst u_contexts/_16806_/B 0.4038 ns (at most 0.32)
   fail drop/VSS: 0.60529 % (at most 0.6), 4.24 mV at clkbuf_leaf_64_clk_regs (107.73, 39.96)

All 40 slew misses are loads of one context-file net, 39 loads over 20 x
10 um driven by an INVx1 (``u_contexts/_15595_``), which ``repair_design``
leaves alone at placement and after global routing even with the margin.
TT and FF pass. The net needs a look at why the resizer does not see it,
or a sized driver. Both misses stand in the pending list.

Figures
-------

=====================  ==================  ==================  ==================
Figure                 earlier route,      first route,        second route,
                       RTL 5               RTL 6               RTL 6
=====================  ==================  ==================  ==================
pins                   M3 and M5           M5, 3-track pitch   M5, 3-track pitch
setup, sign-off (ps)   +16.2 (SS)          +16.2 (SS)          +6.2 (SS)
hold, sign-off (ps)    +4.1 (shift, FF)    +11.2 (FF)          +9.2 (FF)
port skew (ps)         30.7                15.2                14.7
clock skew (ps)        49.2                42.3                43.9
slew over the limit    40 pins (SS)        48 pins (SS)        40 pins (SS)
unbuffered ports       scan_out[0]         scan_out[0], [1]    none
router violations      0                   0                   0
VSS drop               not run             0.605%              0.605%
cell area (um2)        6,680 (62.5%)       6,689 (62.6%)       6,692 (62.6%)
=====================  ==================  ==================  ==================

The earlier route's sign-off figures come from a run of the same checks on
that layout, filled by the new fill step.

Port and clock skew are the worst over both modes and all corners. The
second run wrote ``runs/signoff.csv``. Not run here: flat timing with the
cluster, the SLVT share and the scan shift simulation.
