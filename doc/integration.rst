Integration notes
=================

``dda_cluster`` is delivered as one hard macro that holds the top logic,
eight instances of the hardened tile ``dda_tile`` and eight SRAMs. The
accelerator places four of them, each as a strip between the shader array
(north) and the MLP engine (south). The ports, records and registers are
defined in the interface document, and the sizes and budgets are derived
in the specification.

The figures of these notes are run 15's (``runs/run15.rst``), one ``make
signoff`` of 784da74 from an empty build folder: the tile, with the same
recorded figures as in release 1.2 and its views written by clock slew,
and the cluster laid out on those tile views (a late and an early
clock-to-output arc for each output), which its sign-off and the hand-off
read as well. Both levels ended ``SIGNOFF PASS``,
``signoff run --release`` passed at both, and ``make views`` built the
hand-off from them. Later commits change documents only. The figures
below name the run that gave them; where a figure names an earlier run,
it was not taken again on run 15's layout. What is estimated or still open
is listed at the end.

Outline and pins
----------------

The macro is 936.9 x 187.38 um (175,556 um2, run 15). Positions
below are taken from its lower left corner. The tiles stand in two rows
of four on either side of a 36.2 um spine, and the SRAMs stand in columns
at the center, between x = 369.3 and 567.6 um.

=====================  =====  =====  =============================================
Ports                  Edge   Layer  Position in run 15
=====================  =====  =====  =============================================
``ray_*`` (274 pins)   north  M5     x = 369.7 to 567.3 um, 0.72 um apart
``ivl_*`` (98 pins)    south  M5     x = 369.8 to 465.9 um, 0.99 um apart
``clk``, ``rst_n``     south  M5     x = 468.45 and 469.41 um
``upd_*`` (98 pins)    south  M5     x = 471.9 to 567.1 um, 0.98 um apart
west group (125 pins)  west   M4     y = 75.6 to 111.7 um, the height of the spine
``VDD``, ``VSS``       top    M9     the power mesh over the whole macro
=====================  =====  =====  =============================================

The west group holds ``apb_*``, ``pclk``, ``presetn``, ``test_mode``,
``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]``. North and south pins
are 0.024 x 0.4 um on M5 tracks, in the order of their names from west to
east (data bit 0 first, then ready, then valid). West pins are 0.084 x
0.024 um on M4, in the order that the pin placer chose.

No script in the repository writes a pin list. The exact positions are
carried by the LEF abstract that ``make views`` writes
(``build/handoff/dda_cluster/dda_cluster.lef``) and by the routed DEF
(``build/dda_cluster/6_final.def``), which gave the figures above.

Inside the macro the tiles route signals on M1 to M6 and the top on M1 to
M7. M8 and M9 carry only the power mesh, and in run 15 no signal
wire was routed on them. The abstract is written with every occupied
layer blocked over the whole macro (``write_abstract_lef
-bloat_occupied_layers``). Plan none of your routing over it.

Hand-off views
--------------

``make views`` builds both levels' views from their final databases and
collects them in ``build/handoff/dda_tile/`` and
``build/handoff/dda_cluster/``. Nothing of these is committed. Each timing
model is written in a session of its own, one corner and one mode at a
time, on the routed tree, from constraints without port drivers (a driving
cell would be counted into every arc of the model):

==================  =============================================================  ==========================================
View                Cluster (``build/handoff/dda_cluster/``)                       Note
==================  =============================================================  ==========================================
GDS                 ``dda_cluster.gds``                                            tile layouts merged; SRAMs are empty cells
LEF abstract        ``dda_cluster.lef``                                            every occupied layer blocked
Liberty             ``dda_cluster_func_{slow,typical,fast}.lib``,                  SS, TT and FF, one model a mode
                    ``dda_cluster_shift_{slow,typical,fast}.lib``
Netlist             ``dda_cluster.v``                                              final netlist, tiles and SRAMs as cells
SPEF                ``dda_cluster_{slow,typical,fast}.spef``                       one extraction rule set: the same file
SDC                 ``dda_cluster_func.sdc``, ``dda_cluster_shift.sdc``            as the timer holds each mode
==================  =============================================================  ==========================================

The tile's folder (``build/handoff/dda_tile/``) holds ``dda_tile.gds``,
``dda_tile.lef``, ``dda_tile.v``, ``dda_tile_{slow,typical,fast}.lib`` and
``.spef`` and ``dda_tile_{func,shift}.sdc``. Its timing models are the ones
that the cluster is laid out and signed off against (the tile build's
``views/dda_tile_CORNER.lib``). They are written in a mode of
their own that times ``func`` with the scan ports as well, so that one
model serves the cluster in both modes. The flat timing check compares
hierarchical against flat slacks of the same paths; its summary for run
15's layouts is in ``runs/run15.rst``, and tables of path slacks for
earlier layouts in ``runs/run8.rst`` and ``runs/run11.rst``.

Every model of both levels carries two clock-to-output arcs for each
output: one timing group with the late path and one with the early path,
marked ``sdf_cond : "late"`` and ``sdf_cond : "early"`` and with no
``when``. A timer that reads both takes the later for setup and the
earlier for hold, as from a max and a min library; OpenSTA does (a single
group would keep one delay for both checks). The early tables are the late
ones less the gap between the late and early arrival at the output's
driver, taken at each load of the table without derates
(``flow/timing_views.tcl``). In run 15's views the tile's gap is 21.9 ps
at most (SS). The cluster's ``ray_ready``, ``ivl_valid`` and
``upd_ready`` are driven through logic from several registers and their
early paths are up to 252.3 ps (SS), 214.3 ps (TT) and 189.7 ps (FF)
shorter. Its other outputs move by 20 ps or less at FF; at TT all but
three ``ivl_data`` outputs and ten ``scan_out`` outputs do too; at SS
every ``ivl_data`` output and 16 of the 20 ``scan_out`` outputs move by
more than 20 ps (the ``make views`` log names them). A timer that keeps only one of
two groups between the same pins would lose one of the two checks: read
the models with OpenSTA, or split them into a max and a min library by
the ``sdf_cond`` marks.

The models of both levels are written at four slews of the clock pins
(5, 20, 40 and 80 ps; ``clk`` and ``pclk`` together at the cluster) and
merged into one model, whose tables from a clock take the clock pin's own
slew as their first index: the clock-to-output tables by clock slew and
load, the clock-tree-path arcs by clock slew, and the setup and hold
constraints by clock slew and input slew (``view_merge_clock_slews`` in
``flow/timing_views.tcl``). ``write_timing_model`` takes every arc at one
clock slew, the session's, which is 0 ps without a driving cell, while
the cluster's tree gives the tiles' clock pins 26.2 to 26.5 ps at SS
(run 15's final database, read with the sign-off's constraints). The
figures of run 15's views above are the same at each of the four clock
slews within 0.2 ps.

Each input's setup and hold constraint in the models of both levels is
timed again in the model's session with the derates of the constraints,
since ``write_timing_model`` leaves them out, at each clock slew and at
four input slews (``flow/timing_views.tcl``). The input slews are 1/16,
1/4, 1/2 and 1 of a limit: the tile's input slew limit (80, 60 and 45 ps
at SS, TT and FF), and 115, 70 and 50 ps at the cluster's inputs, the
slowest edge that the ``BUFx4_ASAP7_75t_R`` driver of the constraints gave
at a cluster input (``upd_data[95]``) in run 10, rounded up. Hold at the
fastest edge and setup at the limit raise the model's own value where it
is smaller, and the timed values fill the rest of each table.
Each cluster input is timed against its own clock: the ``apb_`` inputs,
``presetn`` and ``scan_in[19]`` against ``pclk``, the rest against
``clk``. The models hold no check for an input that reaches no register
in their mode (in ``func`` the scan ports; in ``shift`` the data ports).
In run 10's cluster every input constraint rose: hold at FF by 23 ps
(median; 2.7 to 4.8 ps at the ``apb_`` inputs), setup at SS by 85 ps
(median, at the slew above).

The cluster's own layout flow reads the same tile views as its sign-off
and the hand-off (``views/dda_tile_CORNER.lib``, two arcs for each
output). Up to release 1.1 it read one-arc views (the late path at SS, the
early path at FF and TT); those are no longer written.

The per-mode SDC files are written by the timer from the project's
constraints (``flow/constraints/dda_cluster.sdc``), so that the port
budgets, which follow the clock tree, stand as numbers referred to a
register clock pin of the macro (``-reference_pin``), with the driving
cells and loads of the constraints. The project's own file selects the
mode from a Tcl variable and sources a helper of the sign-off command, so
it is not handed off.

These views are partial:

* The kit's SRAM macros have no layout and stay empty cells in the GDS, and
  their Liberty views are typical only; every corner's model reads them
  with a doubled derate.
* The bump-to-rail assignment is not written by ``make views``. It is
  committed as ``flow/cluster/bumps.csv`` with its generator
  (``flow/cluster/bumps.py``), and the IR maps are committed in ``runs/``
  (``ir_cluster_VDD.png``, ``ir_cluster_VSS.png``, ``ir_tile_VDD.png``,
  ``ir_tile_VSS.png``).

Clocks and port budgets
-----------------------

``clk`` runs at 1.0 GHz in ``func`` mode and at 100 MHz in ``shift`` mode.
``pclk`` runs at 100 MHz in both modes and is asynchronous to ``clk``.
Every crossing between the two clocks is inside the macro.

Each budget below is the external delay, the share of the cycle that your
logic may use outside the macro, after the clock edge for an input and
before it for an output. The minimum external delay is 0 on every port. The
figures come from ``flow/constraints/dda_cluster.sdc`` and the
``[[timing.port]]`` entries of ``signoff/dda_cluster.toml``.

============================================  =====  ===  ==========  =================
Ports                                         Clock  Dir  func        shift
============================================  =====  ===  ==========  =================
``ray_valid``, ``ray_data``                   clk    in   450 ps      450 ps
``ray_ready``                                 clk    out  450 ps      450 ps
``ivl_valid``, ``ivl_data``                   clk    out  400 ps      400 ps
``ivl_ready``                                 clk    in   400 ps      400 ps
``upd_valid``, ``upd_data``                   clk    in   500 ps      500 ps
``upd_ready``                                 clk    out  500 ps      500 ps
``apb_sel``, ``apb_enable``, ``apb_write``    pclk   in   4.0 ns      4.0 ns
``apb_addr``, ``apb_wdata``                   pclk   in   4.0 ns      4.0 ns
``apb_rdata``, ``apb_ready``, ``apb_slverr``  pclk   out  4.0 ns      4.0 ns
``scan_in[18:0]``                             clk    in   false path  4.0 ns
``scan_out[18:0]``                            clk    out  false path  4.0 ns
``scan_in[19]``                               pclk   in   false path  4.0 ns
``scan_out[19]``                              pclk   out  false path  4.0 ns
``scan_en``                                   clk    in   held at 0   held at 1, 4.0 ns
``test_mode``                                        in   held at 0   held at 1
``rst_n``                                            in   1.0 ns max  held at 1
``presetn``                                          in   1.0 ns max  1.0 ns max
============================================  =====  ===  ==========  =================

The sign-off's port check still holds the scan ports to 4.0 ns in ``func``
mode, because the tiles' chain inputs reach the tile pins there. The resets
have a 1.0 ns maximum delay without clock latency and no hold check, since
both enter synchronizers. In the constraints every input is driven by
``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.

The budgets count from the mean clock arrival at the cluster's port
registers (the SDC takes the port register nearest that mean as its
reference pin). Balance your tree so that the registers on your side of
the ports see each clock at the same time as those port registers, with the
insertion delays below inside the macro. The figures are the mean arrival
at the port registers (758 on ``clk``, 763 in ``shift`` with the scan
ports, and 44 on ``pclk``) in run 15's cluster sign-off, and are the same
in both modes:

=========  ========  ========  ========
Clock      SS        TT        FF
=========  ========  ========  ========
``clk``    725.1 ps  549.1 ps  449.0 ps
``pclk``   58.9 ps   43.3 ps   34.6 ps
=========  ========  ========  ========

In ``func`` the ``clk`` port register furthest from the mean is the
collector's reset stage (``u_collector_reset/rst_out``), 36.4 ps late at
FF (485.4 ps) and 35.0 ps late at TT; at SS it is
``u_dispatch.entry_skid[99]``, 34.6 ps early (690.6 ps). The port budgets
allow 50 ps. In ``shift`` the furthest is ``core_up_link[0]``, 38.8 ps
late at FF, against 500 ps.

Start-up and reset
------------------

Both resets are asynchronous, active-low inputs, each synchronized inside
by two flip-flops (``rst_n`` at the center, ``presetn`` at the west end).
Both clocks must run during a reset. Bring the macro up as follows:

1. Hold ``test_mode`` and ``scan_en`` low.
2. Hold ``rst_n`` low for at least 32 ``clk`` cycles and ``presetn`` low
   for at least 4 ``pclk`` cycles. The lengths are derived in the
   specification, section Resets. The testbench starts with 40 and 6.
3. If you want a memory test, run the BIST (see Test).
4. Write a full frame (macrocell bitmap, brick bitmaps, bases and pool)
   before you trace rays. A core reset leaves every tile's macrocell bitmap
   empty and keeps the SRAM contents, but for the cases that the interface
   document lists (section Resets).

The interface document (section Resets) gives what the ports show during
and after each reset and what a reset of one domain alone does.

The testbench run ``test=resets`` applies the resets at these minimum
lengths, alone and together, in mid-traffic, in mid-frame and in each cycle
of a core-side APB access, with an access in the first cycle after each
reset. In run 15's cluster sign-off it passed on the RTL, on the
synthesized netlist and on the final netlist, each from three random
start states and an all-ones start.

Loading a scene
---------------

Updates are taken in frames between ray batches. The rules are given in
the interface document, sections Update record and Update frames. From
your side a frame goes as follows:

1. Offer the first beat on ``upd_valid`` and ``upd_data``. The frame opens
   in the next cycle, and ``ray_ready`` falls.
2. Keep taking interval records. The first beat is accepted only when every
   ray in the cluster has returned its last record and no ray is on its way
   to a tile.
3. Send the beats. ``upd_ready`` follows the update writer. A beat for a
   brick bitmap, base word or pool slot (targets 1 to 3) takes three cycles
   and a macrocell bitmap beat one. Gaps in ``upd_valid`` are allowed.
4. Close the frame with an end-of-frame beat (target 4). ``ray_ready``
   rises once every earlier beat is written, and rays taken after that see
   the whole frame.

A beat with a bad target, index or parity is dropped and counted in
``ERRORS`` (0x020). A dropped end-of-frame beat does not close the frame.
``FRAMES`` (0x024) counts the frames closed. The run ``test=frames``
passed in run 15's cluster sign-off on the RTL and on the synthesized and
final netlists.

Power and bumps
---------------

Peak power is 128.05 mW at TT on ``test=peak`` in run 15's cluster
sign-off, with each tile at 9.86 mW from run 15's tile sign-off. An idle
cluster (clock running, no ray in flight) takes 39.23 mW, each tile
1.30 mW (``make power-idle`` on run 15's final databases). Power at SS
and FF is not recorded. The activity comes from a simulation without cell delays, so
glitch power is left out.

The grid expects 76 bumps, VDD and VSS alternating in a checkerboard at
50 um pitch: 4 rows at y = 25, 75, 125 and 175 um and 19 columns from
x = 25 to 925 um, 38 on each rail. The bump at (25, 25) um is VDD, and so is
every bump whose row and column numbers add up to an even number.
``flow/cluster/bumps.csv`` lists each bump with its rail, position, 16 um
footprint and the tile instance under it (``top`` for the 28 bumps over
the spine and the SRAM columns), and ``flow/cluster/bump_sources.csv`` gives the feed points
on M9 under each 16 um bump footprint that the IR analysis used. Place each
cluster so that your bumps land on these positions with these rails. The
grid has been analyzed with these bumps only. A mirrored placement, or one
at another offset to your bump array, moves the bumps against the M9 straps
and has not been analyzed.

M8 (horizontal) and M9 (vertical) carry meshes over the whole macro and
nothing else. Their straps are 1.6 um wide, with one VDD and one VSS strap
every 10 um, centered at 2.5 um (VDD) and 7.5 um (VSS) modulo 10 um, so
every bump footprint covers straps of both rails. M9 is the supply pin
layer. M8 joins the tiles' M7 supply straps and the top's M7 straps at
every crossing.

Static drop is taken at the measured power with a 0.7 V supply at TT. The
limit at this power is 2.4% per rail, which is the specification's 3% at
1.25 times peak power (section Power and IR drop). In run 15 the
cluster's own drop, from the bumps to the tile pins and the top's cells,
was 1.330% on VDD (9.31 mV at the SRAM ``u_base0.u_macro``) and 1.319% on
VSS (9.24 mV at its clock buffer), against 1.8%. ``make ir-instances``
adds the tile's own drop (2.21 mV on VDD, 2.20 mV on VSS, run 15's tile
sign-off) to the top's drop at each tile instance. In run 15 it scaled
the top's memory path to one read per bank per cycle (4.529 mW added
against 1.344 mW measured at 1.83 reads per cycle), and these sums are
estimates. All sixteen passed against 2.4%:

===========  ================  ======  ========  ========
Instance     Origin (um)       Orient  VDD drop  VSS drop
===========  ================  ======  ========  ========
``u_tile0``  0, 0              R0      0.758%    0.707%
``u_tile1``  0, 111.799        MX      0.885%    0.779%
``u_tile2``  160.992, 0        R0      0.842%    0.618%
``u_tile3``  160.992, 111.799  MX      0.872%    0.763%
``u_tile4``  626.894, 0        MY      0.792%    0.634%
``u_tile5``  626.894, 111.799  R180    0.863%    0.767%
``u_tile6``  787.886, 0        MY      0.762%    0.712%
``u_tile7``  787.886, 111.799  R180    0.867%    0.774%
===========  ================  ======  ========  ========

Test
----

The macro has 20 scan chains, shifted at 100 MHz. For shift, hold
``scan_en`` and ``test_mode`` at 1, and hold ``rst_n`` and ``presetn``
high for the whole shift. In functional mode both controls are 0.
In scan test ``test_mode`` bypasses both reset synchronizers, and the
resets act straight from their pins. The constraints have no capture mode,
so a capture cycle (``test_mode`` high, ``scan_en`` low) is timed by
neither ``func`` nor ``shift``.

Chain ``2i`` and ``2i+1`` are the two chains of tile ``u_tile<i>``
(i = 0 to 7). Lengths are those of run 15's final netlist, as the scan
shift simulation traced them:

==============  ======================  ======  ======  =========
Chain           Flops of                Clock   Flops   Inverting
==============  ======================  ======  ======  =========
``2i``          ``u_tile<i>``, chain 0  clk     3,531   yes
``2i+1``        ``u_tile<i>``, chain 1  clk     3,532   no
16              top                     clk     2,845   yes
17              top                     clk     2,852   no
18              top                     clk     2,853   yes
19              top                     pclk    51      yes
==============  ======================  ======  ======  =========

An inverting chain returns the complement of the bits shifted in. The 20
chains hold 65,105 flops. In run 15 the scan shift simulation
(``make scan-cluster``) shifted through all 20 chains of the final netlist
and passed, with both clocks at 10 ns, ``pclk`` 2.5 ns behind ``clk``, both
resets high and the functional inputs idle. It writes the order of the
flops in each chain to ``build/checks/scan_cluster/chains.txt``.

The memory BIST runs March C- on all eight SRAMs. To run it:

1. Write 1 to ``CONTROL`` (0x008) bit 0. From then on ``ray_ready`` is low.
2. The test starts once no frame is open and the cluster is idle. A
   request made inside a frame waits for its end-of-frame beat, and an
   update offered while the test runs waits until it ends.
3. Read ``STATUS`` (0x00C) until bit 1 (pending or running) is clear.
   Bit 2 is then set, and bit 3 is set if any read compared wrong. Bit 3
   rises as soon as a read compares wrong, so it can be seen beside bit 1.
4. Write a full frame before you trace rays, because the test leaves every
   SRAM word zero and the macrocell bitmaps empty.

The run ``test=bist`` gave these results on the RTL in run 15's cluster
sign-off. The time is
counted by the testbench from its request, or from the end-of-frame beat
for the request made inside a frame.

=============================  ==========  ==========  ================
Case                           Time        ``STATUS``  Meaning
=============================  ==========  ==========  ================
requested with rays in flight  2,800.0 ns  0x00000004  done
requested inside a frame       2,648.2 ns  0x00000014  done, idle
requested on an idle cluster   2,590.0 ns  0x00000005  done, frame open
=============================  ==========  ==========  ================

Bit 3 stayed clear in every case. The run also passed on the synthesized
and final netlists from three random start states and an all-ones start.
The SRAMs are the project's own simulation models. The BIST bench
(``tests/bist/dda_cluster_bist_tb.sv``) gives them a cell stuck at 1
(``+sram_fault``, one run for each SRAM type): in run 15's cluster
sign-off each such run read ``STATUS`` 0x0000001C (done, failed, idle)
after both of its tests on the RTL, and the run without a fault
0x00000014.

Estimates
---------

These figures rest on models that are not final:

* The kit's SRAMs have only typical timing views. They serve at SS and FF
  with a 10% derate in place of 5%, so timing through the SRAMs is an
  estimate.
* SRAM power rests on the SRAM Liberty views and on the specification's
  full-access figures (2.5 mW per 256x128, 1.5 mW per 256x64 and 1.0 mW
  per 128x64), so peak power and every IR figure above are estimates.
* Inside the cluster each tile is timed by its Liberty view.
* Flat timing across both levels (``make flat-timing``, run 15) meets every
  slack flat (setup +0.7 ps at SS, hold +5.3 ps at FF inside the tiles) and
  agrees with the hierarchical slack of the same paths within 10 ps in all
  four runs (``func`` and ``shift``, SS and FF); the largest difference is
  4.2 ps, on ``u_tile6/scan_out[0]`` to ``scan_out[12]`` in ``shift`` at
  FF.

Open items
----------

The figures of these notes are run 15's, whose pending lists were empty
at both levels. These items are margins, estimates or still open:

* The cluster's setup margin at SS is +0.7 ps, from
  ``u_update_writer.broadcast_valid`` to
  ``u_dispatch.u_bus_east.data_out[15]``, below release 1.1's +12.2 ps.
  Hold is +28.1, +20.0 and +8.6 ps at SS, TT and FF (at FF from the update
  writer's beat register into the SRAM ``u_base1``). Port-register skew is
  36.4 ps in ``func`` against 50 (38.8 ps in ``shift``, against 500).
* The SRAMs' timing views are typical only (every corner reads them with a
  doubled derate), their power at full access is scaled from the peak
  workload, and they have no layout in the GDS.
* The two clock-to-output groups of each output are told apart only by
  ``sdf_cond``, which Liberty means to stand beside a ``when``. OpenSTA
  reads both and takes the later for setup and the earlier for hold; no
  other timer has read these models here.
* The SRAMs' power is counted twice at the peak workload: the kit's
  Liberty charges every SRAM 2.82 mW whatever its access, and the
  sign-off adds the full-access estimates on top (37.58 mW in all against
  15 mW, ``runs/power_baseline.rst``). The grid is sized for the larger
  figure.
