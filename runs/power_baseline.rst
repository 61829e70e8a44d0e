Power baseline of release 1.1
=============================

This record breaks the power of release 1.1 down by group, for the tile
and for the top, at the peak workload and with the cluster idle, and counts
the hold buffers of both levels by class. Every figure comes from release
1.1's final databases (``dda_tile/6_eco.odb`` and ``dda_cluster/6_final.odb``,
the layouts of run7) and, for the peak workload, from the sign-off of run8
on those layouts. In the commands below, ``$RELEASE`` is that build folder
(run7's, with run8's sign-off folders) and ``$OUT`` a folder of its own, so
nothing is written into the release build.

Groups
------

``scripts/power_breakdown.tcl`` reads a level's final database and a table
of power by instance (the sign-off's ``power/instances.tsv``, or one made
the same way), and sums the table by group:

=====================  ==================================================================
Group                  Cells
=====================  ==================================================================
clock network          buffers and inverters on the nets reached from ``clk`` and ``pclk``
                       through buffers, inverters and clock gates: the tree, the delay and
                       balance buffers, and the tree's dummy loads
registers              flip-flops (all ``SDFHx1``, synchronizers included)
clock gates            ``ICGx1``
hold buffers           cells whose leaf name begins with ``hold``
combinational logic    the rest: logic, repair buffers, tie cells
SRAMs                  ``fakeram*``
tiles                  ``dda_tile``, whole
physical cells         taps, fillers, decaps (no power in the tables)
=====================  ==================================================================

The script stops with exit 1 on a missing file, a line that does not parse
(field count, number, header), a row whose three parts do not make its
total, a repeated instance, an instance of the table that is not in the
database or the other way round, a cell that differs between the two, and
groups that do not add up to the table's total. Given the tile's table and
the SRAM estimates of ``signoff/dda_cluster.limits.toml``, it also adds them
as the sign-off does and prints the cluster's figure.

A table cut short in the middle of a line stops it:

.. code-block:: text

   $ make power-breakdown BUILD=$RELEASE SIGNOFF_TILE_OUT=$BAD POWER_OUT=$OUT/bad
   power_breakdown: FAIL .../power/instances.tsv line 32485 has 3 fields, not 6:
     u_setup/g_multiply[1].u_multiplier/_1280_  XNOR2x1_ASAP7_75t_SL  2.145
   make: *** [flow/checks.mk:80: power-breakdown] Error 1

(``$BAD/power/instances.tsv`` is the tile's table cut at 4,000,000 bytes.)
The same table cut at line 50,000 stops it with ``47453 instances of the
database are not in the table``, one extra row with ``1 instances of the
table are not in the database, first ghost_buffer``, and a missing table
with ``no table``, each with exit 1.

Commands
--------

.. code-block:: text

   $ make power-breakdown BUILD=$RELEASE POWER_OUT=$OUT      # the sign-off's peak tables, 30 s
   $ make power-idle BUILD=$RELEASE POWER_OUT=$OUT           # idle, 10 min
   $ make power-peak BUILD=$RELEASE POWER_OUT=$OUT           # the peak run again, own method, 30 min
   $ HOLD_DB=$RELEASE/dda_tile/6_eco.odb openroad -exit -no_init -threads 1 scripts/hold_buffers.tcl
   $ HOLD_DB=$RELEASE/dda_cluster/6_final.odb openroad -exit -no_init -threads 1 scripts/hold_buffers.tcl

The first writes ``dda_tile_peak_signoff.tsv`` and
``dda_cluster_peak_signoff.tsv`` in ``$OUT``; the other two write the
activity, the tables (``dda_tile.tsv``, ``dda_cluster.tsv``) and the
breakdowns in ``$OUT/idle`` and ``$OUT/peak``. ``POWER_IDLE_WINDOW`` and
``POWER_PEAK_WINDOW`` set the windows (the peak one defaults to the window
in the sign-off's report).

Peak workload
-------------

The peak figures are the sign-off's own (run8, corner TT, bench run
``+test=peak``, window 8,648.9 to 17,208.9 ns, 8,560 cycles, 5.078 steps a
cycle). The tile's table is ``u_tile0`` of the cluster bench on the tile's
database. The tables reproduce the sign-off's groups: the clock network
and clock gates give its clock power (3.1837 and 5.1875 mW), the registers
its sequential power, the hold buffers and the combinational logic its
combinational power.

Idle
----

``tests/power/idle_tb.sv`` runs the final netlists (the cluster's
``6_final.v`` with the tile's ``6_eco.v`` for every tile, the kit's cell
models and the project's SRAM models) in Icarus. ``clk`` runs at 1 GHz and
``pclk`` at 100 MHz, ``rst_n`` is held low for 64 cycles and ``presetn`` for
8, twice their minimum lengths, and the bench then reads ``ID`` and
``STATUS`` (idle) over APB. From 2,000.25 to 4,000.25 ns (2,000 cycles) no
ray, update or APB access is offered, ``ivl_ready`` is high, ``test_mode``,
``scan_en`` and ``scan_in`` are low, and the bench checks that ``ray_ready``
stays high and ``upd_ready``, ``ivl_valid`` and ``apb_ready`` low.

``scripts/power_activity.py`` dumps the cluster's own nets and those of
``u_tile0`` over that window and gives every pin of each level the
transitions per ns and the time at 1 of its net. ``scripts/power_instances.tcl``
then reads the kit's TT NLDM libraries (RVT, LVT and SLVT), the kit's SRAM
Liberty and the tile's typical view, the final database and the flow's
typical SPEF, drives the inputs with ``BUFx4`` and loads the outputs with
10 fF as the sign-off's limits do, annotates every pin (160,770 at the top,
164,717 in the tile, none left over on either side) and writes the table.
``u_tile0``'s activity stands for all eight tiles. No SRAM is read after
reset, so its output and the BIST compare logic behind it stay unknown:
10,030 pins of the top are taken as not switching, at a duty of one half.
A 100-cycle window from 1,000.25 ns gave the same tile power to 0.1 uW. The
same bench built with Verilator (``--simulator verilator``: a plain model of
the scan flip-flop, two states, so the SRAM outputs take random values) gave
5.3832 mW for the tile and 28.5917 mW for the top, against 28.5914 mW.

OpenSTA drops the activity set on every pin behind a clocked output arc of a
macro (the SRAMs' and the tiles' clock-to-output arcs) and uses none there,
without a message: on the peak run 9,154 pins of the top were left at zero,
and the top's table came out at 33.9120 mW instead of 34.4690 mW. The script
therefore reads each macro's Liberty from a copy whose clock-to-output arcs
are combinational, defines no clock (a clock would then pass through those
arcs), and stops if any pin does not use the activity set on it; it was seen
to stop on the unchanged libraries with ``9154 pins do not use the activity
set on them``.

Tile
----

===================  ======  ========  =====  ========  =====
Group                Cells   Peak mW   Share  Idle mW   Share
===================  ======  ========  =====  ========  =====
clock network         1,632    3.1290  26.8%    2.8567  53.1%
registers             7,063    3.8601  33.0%    2.3172  43.0%
clock gates             131    0.0547   0.5%    0.0446   0.8%
hold buffers          1,874    0.0539   0.5%    0.0003   0.0%
combinational logic  34,596    4.5953  39.3%    0.1644   3.1%
physical cells       52,156         0      0         0      0
total                97,452   11.6930   100%    5.3832   100%
===================  ======  ========  =====  ========  =====

At idle 1,832 of the tile's 7,063 flip-flops are still clocked, at
1.25 uW each: those that no clock gate covers, mostly the step unit's 1,389
and 380 of the level-switch controller. The tree up to the clock gates runs
on as well. Idle is 46% of peak.

Top
---

The top's own cells and the eight SRAMs as the kit's Liberty gives them;
the tiles are zero in the top's table.

===================  =======  ========  =====  ========  =====
Group                Cells    Peak mW   Share  Idle mW   Share
===================  =======  ========  =====  ========  =====
clock network          1,799    5.1165  14.9%    4.2477  14.9%
registers              8,597    3.0379   8.8%    1.7338   6.1%
clock gates              122    0.0709   0.2%    0.0431   0.2%
hold buffers           4,212    0.0871   0.3%    0.0006   0.0%
combinational logic   31,195    3.4988  10.2%    0.0150   0.1%
SRAMs (Liberty)            8   22.5845  65.7%   22.5512  78.9%
physical cells       263,190         0      0         0      0
total                309,131   34.3958   100%   28.5914   100%
===================  =======  ========  =====  ========  =====

At idle 1,406 of the top's 8,597 flip-flops are clocked, most of them in
dispatch (373), the status registers (296) and the arbiter (278).

Cluster
-------

==========================================  ========  =====  ========  =====
Part                                        Peak mW   Share  Idle mW   Share
==========================================  ========  =====  ========  =====
top logic (all groups but the SRAMs)         11.8113   8.3%    6.0402   8.4%
SRAMs, kit Liberty                           22.5845  15.8%   22.5512  31.5%
SRAMs, requirement's full-access estimate    15.0000  10.5%         0      0
eight tiles                                  93.5441  65.4%   43.0653  60.1%
cluster                                     142.9398   100%   71.6568   100%
==========================================  ========  =====  ========  =====

The peak column is the sign-off's 142.94 mW, rebuilt from its two tables
and the estimates by ``power_breakdown.tcl``. The idle column counts each
tile at ``u_tile0``'s idle power and adds no SRAM estimate, since no SRAM is
accessed.

SRAM power is estimated twice over. The kit's SRAM Liberty puts 1.345 pJ on
each edge of ``clk`` whatever ``ce_in`` and ``we_in`` are, and 128.9 uW of
leakage, so every SRAM shows 2.82 mW at peak and at idle alike, whatever its
size. The sign-off's ``power.macro_mw`` then adds the requirement's
full-access figures (2.5, 1.5 and 1.0 mW) to each instance on top of that.
The cluster's 142.94 mW therefore holds 37.58 mW of SRAM power against the
requirement's 15 mW, and the idle figure 22.55 mW for SRAMs that are not
accessed.

The peak run by the same method
-------------------------------

To check the method that made the idle figures, the locked bench's
``+test=peak`` was run on the same final netlists and counted over the
sign-off's window. Icarus 13 cannot run that bench (``%cmp/u operand width
mismatch`` at its first comparison of the test name), so ``make power-peak``
builds it with Verilator,
with the kit's combinational cell models and a plain model of the scan
flip-flop. The run passed and gave the sign-off's window:

.. code-block:: text

   power_activity: FIGURE contexts 6
   power_activity: FIGURE peak_steps_per_cycle 5.078
   power_activity: FIGURE peak_start_ns 8648.9
   power_activity: FIGURE peak_end_ns 17208.9
   power_activity: BENCH PASS
   power_activity: the bench's peak_start_ns,peak_end_ns match the window
   power_activity: cluster (bench.dut): 161367 pins from the dump, 0 on constants, ... 0 not in the dump
   power_activity: tile (bench.dut.u_tile0): 165197 pins from the dump, 0 on constants, ... 0 not in the dump

======================  ============  ===========  ===================
Table                   Sign-off mW   Own mW       Difference
======================  ============  ===========  ===================
tile (``u_tile0``)          11.6930      11.6930   0 (every instance)
top                         34.3958      34.4690   +0.0732 (+0.21%)
cluster                    142.9398     143.0130   +0.0732 (+0.05%)
======================  ============  ===========  ===================

The tile's tables agree instance by instance to 1e-12 W. At the top, 244
of the 160,770 pins differ, all on the eight tiles' ``scan_out`` outputs and
the 106 buffers that carry them to the top's chains: the sign-off's cluster
run counts them as never switching, while its own tile run counts the
tile's ``scan_out[1]`` at 0.30 transitions per ns, as this run does (the
last flip-flop of a chain works in ``func`` mode too). Every other pin has
the sign-off's activity, and the groups come out as the sign-off's but
0.0733 mW more combinational logic.

Hold buffers by class
---------------------

``scripts/hold_buffers.tcl`` on the same databases (chains of hold cells by
the driver of their head, and the pins that their last buffer drives). Up
to release 1.1 the script matched ``hold*`` against the whole instance
name and so left out the 276 tile hold buffers named inside a module
(``u_step/hold4827``); it now matches the leaf name, and the tile's count
is 1,874, not the 1,598 that run7's record gives.

=======================  ============  ============
Class                    Tile          Top
=======================  ============  ============
buffers                  1,874         4,212
chains                   1,545         2,668
head: logic              653           1,217
head: register           532           657
head: tile output        (none)        413
head: port               360           381
sink: register D         279           1,757
sink: register SI        364           411
sink: register SE        34            27
sink: logic              901           1,747
sink: SRAM input         (none)        1
chains of 1 / 2 / 3      1,260/244/39  1,722/460/423
chains of 4 or more      2             63
=======================  ============  ============

At peak the hold buffers take 0.054 mW in the tile and 0.087 mW at the top,
so they matter for area and routing more than for power.

Not checked
-----------

- SRAM power is the kit's Liberty plus, at peak, the requirement's
  estimates; neither is a measured figure.
- The simulations have no cell delays, so glitch power is left out, as in
  the sign-off.
- Only ``u_tile0`` is measured; the other seven tiles are taken to draw the
  same. Only TT and only ``func`` were run.
- Idle is one state: after reset, with the macrocell bitmaps empty, no frame
  written and ``ivl_ready`` high. An idle cluster after a scene has been
  written, or with ``ivl_ready`` low, was not run.
