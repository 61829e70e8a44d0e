Run 3: reset stages, both levels routed again, ECO stages
=========================================================

RTL of 546f497 (a reset stage per center unit; the tile's assertions armed
after the first full reset), bench of cfafccf, flow of 1f0046d. Every
layout stage ran at eight threads.

Bench, mutants and coverage
---------------------------

``signoff run --only lock,design,bench,mutants,coverage`` at both levels:
bench 14 of 14 (cluster) and 13 of 13 (tile, through the cluster bench),
coverage 3 of 3 at both levels. Cluster mutants: 49 of 54 caught, 4
equivalent, 1 hung, 100% of all and of control mutants; survivor 28 of the
earlier draw (the scan-test bypass of ``u_apb_regs.u_preset_sync``) is now
caught by ``test=resets``. Tile mutants pass with survivor 92 (control) as
before (see the README's weaknesses).

Tile
----

The RTL change (the assertions moved behind their arming, and
``dda_check_enable`` listed among the tile's files) changes the tile's
synthesized netlist: 44,810 cells (5,738 um2), 94 more than before. The flow from synthesis, in the flow's
own mode with both corners loaded:

.. code-block:: text

   placement     worst slack +34.7 ps (ideal clocks), 6,071 um2, 57%
   clock tree    setup +8.3 ps, hold +14.4 ps
   detail route  setup +2.0 ps, hold +9.9 ps, 0 violations

The first whole sign-off of this layout (``signoff run
signoff/dda_tile.toml -j 7 --record``) ended ``SIGNOFF FAIL`` with 22
checks passing:

* **grid, lvs, routing**: VDD shorted to VSS on M1 at
  ``u_contexts/_15569_`` (81.4, 42.9 um). The ECO stage tried that
  inverter as INVx2, found that it would move, and put the INVx1 back at
  its location but in the orientation that the legalizer had given it in
  another row, so its rails met the wrong supplies. **ir** could not run
  on the broken grid.
* **electrical**: 40 pins over the 320 ps slew limit (worst 379 ps), all
  loads of that inverter, which inverts a tie cell and so is passed over
  by ``repair_design``: with the new netlist it drives 39 loads.

Fixes (``flow/tile/eco.tcl``, ``flow/tile/route.tcl``): the ECO sets a
cell's orientation before its location; the route stage, before global
routing, gives each gate that drives a constant with more than 16 loads
copies fed from its input net, one per group of at most 16 loads by
position (two copies here, 13 loads each). A first try of the split in
the ECO stage, on the routed tile, stopped in detailed routing on a pin
without access (DRT-1231) of the scan-enable net, and once that net was
routed again it left 965 spacing violations; the split was moved before
routing. Routed again from the route stage:

.. code-block:: text

   detail route  setup -0.9 ps, hold +10.0 ps, 0 violations (flow's view)

The second whole sign-off missed setup by 0.9 ps at SS in func on one
endpoint (``u_setup/phase[0]`` to ``u_setup/g_axis[0].u_axis/work[20]``)
and passed all else that had run when it was stopped for the fix. The ECO
stage now moves each gate on every path under 5 ps one threshold faster
(R to L, L to SL), with its footprint and pin shapes checked, so no wire
is routed again. ``repair_timing`` restricted to threshold swaps crashed
in the global router's callback of ``swapMaster``, so the swap is the
project's own. Nine swaps on that path:

.. code-block:: text

   ECO           setup +10.9 ps, hold +10.0 ps (flow's view)

The third whole sign-off, ``signoff run signoff/dda_tile.toml -j 7
--record``, on this layout:

.. code-block:: text

   SIGNOFF PASS dda_tile: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record
   setup/func/SS  | 0.010896 ns, u_setup/phase[5]$_SDFFE_PP0P_/QN to u_setup/g_axis[1].u_axis/work[8]$_SDFFE_PP0P_/D
   hold/func/FF   | 0.01099 ns, u_contexts/g_context[0].inverse[41]$_DFF_P_/QN to u_setup/multiply_static[2]$_SDFF_PP0_/SI
   slew/func/SS   | 0 pins over; worst _0984_/A 0.2839 ns (at most 0.32)
   drop/VDD       | 0.55229 % (at most 0.6), 3.87 mV at clkbuf_4_9_0_clk_regs (111.186, 38.07)
   drop/VSS       | 0.412 % (at most 0.6), 2.88 mV at clkbuf_4_8_0_clk_regs (111.78, 37.8)
   total          | 11.93 mW on the run test=peak, mode func, corner TT

The VDD drop rose from 0.353% on the previous netlist to 0.552%, close to
the 0.6% budget; its worst point is a clock buffer in the tile's right
half. It is not yet traced.

Cluster
-------

The cluster was laid out against the tile views of the first tile layout
above; the tile's fixes changed its slow and fast timing views slightly
(the clock pin's capacitance by 0.5%, some arcs by about 1 ps) and not its
abstract. The cluster's sign-off reads the final views.

Synthesis, placement and tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

31,555 cells at synthesis by the sign-off's count (the tiles hardened). Scan swapped 8,597 flops
and stitched chains 16 to 18 of 2,849, 2,849 and 2,848 flops on ``clk``
and chain 19 of 51 on ``pclk``.

.. code-block:: text

   placement     worst slack -1.8 ps, TNS -2.9 ps (ideal clocks; two endpoints)
                 46,440 cells, 6,120 um2, 8.0% of the area outside the macros
   clock tree    register tree mean 658 ps at SS; 47 delay buffers
                 setup repair with 40 ps in hand, 9,413 hold buffers
                 setup -40.9 ps, hold -44.8 ps after the late clock slew repair

The reset stages at the center units removed the placement misses of
earlier runs (the reset wires from the single synchronizer): placement is
now -1.8 ps against the -50 ps target, against -67.2 ps in run
``cluster_route``. The tree stage's late clock slew repair, after its
hold repair, put BUFx12 on leaf nets and moved their registers' clocks,
which left the misses shown.

Global and detailed route
^^^^^^^^^^^^^^^^^^^^^^^^^

Global route (``-resistance_aware -critical_nets_percentage 10``) in 21.5
minutes, no overflow (M2 21.2%, M4 22.1%, M6 31.3%):

.. code-block:: text

   global route  setup -35.7 ps, hold -20.3 ps, TNS -332 ps

The worst setup ran into ``u_base0``'s address: that SRAM's clock pin hung
on a leaf at 544 ps against the registers' 658 ps mean, while its read
paths had about 490 ps to spare. Detailed routing took six iterations to
no violations (24,835, 5,145, 4,431, 155, 1, 0). Its true slack,
-47.0 ps setup and -27.9 ps hold, is the ECO's first reading: the route
stage's own report read 22 clock nets without parasitics (below) and
showed -51.6 and -5.7 ps.

ECO
^^^

The ECO stage (``flow/cluster/eco.tcl``) on the routed database:

* renames the 22 nets that share a cell's name (clock buffers added after
  the tree take one name for the buffer and its net), in the database and
  in the name map of a copy of the route SPEF: the SPEF reader had taken
  their nodes for cell pins and dropped their parasitics, and yosys
  refused the netlist;
* port-register balance at 35 ps: nothing to do (worst 34.9 ps off);
* one BUFx4 ahead of ``u_base0``'s clock pin: its inputs from -30.2 to
  +10.7 ps, its read paths keep 493 ps;
* setup repair with 10 ps in hand: 28 cells resized, 26 of them threshold
  swaps;
* hold repair with 10 ps in hand: 202 buffers;
* only new and resized cells legalized, and 3,964 nets routed again: the
  changed cells' nets and those of every cell within 1 um of one.
  Eight iterations to no violations.

Two earlier tries of the stage were stopped: the first read the route
SPEF without the renaming and reached +11.7 ps setup in its own view, but
-45.1 ps once the final stage read the dropped clock parasitics; the
second also repaired clock slew over 50 ps on six leaf nets after the
tree, and those buffers moved their registers' clocks after the timing
repairs had been judged (-74.5 ps setup, -57.3 ps hold at the final
stage). That repair is no longer in the ECO.

.. code-block:: text

   ECO, after fill  setup +4.4 ps, hold +7.2 ps, TNS 0 (flow's view, both corners)

Sign-off
^^^^^^^^

``signoff run signoff/dda_cluster.toml -j 8 --record`` on this layout,
both modes, every check:

.. code-block:: text

   SIGNOFF FAIL dda_cluster (not signed off): 22 passed; failed: gatesim, crossings, slack, levels;
     open: ir, clocks, electrical

   setup/func/SS  | 0.004362 ns, gen_west_reset[2].u_stage/rst_out$_DFF_P_/QN to u_status_regs.request_link[2]$_SDFF_PP0_/D
   hold/func/SS   | 0.033541 ns
   hold/func/TT   | 0.015812 ns, ray_data[271] to u_dispatch.entry_skid[271]$_SDFF_PP0_/D
   hold/func/FF   | 0.001241 ns, ivl_ready to u_collector.out_valid[0]$_SDFF_PP0_/D
   setup/shift/SS | 0.24013 ns, rst_n to cluster_idle$_SDFF_PP0_/D
   drc            | 0 violations (deck on 358 of the die's 1,786 windows)
   lvs            | 0 shorts, 0 of 49,091 nets open

Setup and hold are met at every corner in both modes, for the first time
at the cluster. Of the four failed checks, none is a design miss:

* **slack** and **gatesim** passed every item, and failed only because
  their pending rows from run ``cluster_route`` had nothing left to
  cover; the rows are removed.
* **crossings** failed on its shift-mode entry for ``rst_n``, which the
  check no longer searches (removed; ``--only crossings`` then passes 9
  of 9).
* **levels** ran first, while the tile's own sign-off of the same GDS was
  still running; ``--only levels`` after it passes.

With the tile's run still going, the cluster's **power** check also
counted the tiles at nothing (49.17 mW in all against 144.4 mW in run
``cluster_route``, whose tiles made 95.0 mW), so its **ir** figures
(VDD 1.938% at ``u_base0``, VSS passing) are low. Both were run again
after the tile's run had ended:

.. code-block:: text

   $ signoff run signoff/dda_cluster.toml --only power,ir,levels -j 3 --out build/ci/cluster_power
   PASS  power        4 of 4 items passed
           note: each dda_tile counts with the 11.93 mW of its own run
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 1.9431 % (at most 1.8), 13.6 mV at u_base0.u_macro (445.112, 71.28)
   PASS  levels       1 of 1 items passed
   figures: power_mw=144.59
   drop/VSS: 1.73 % (at most 1.8), 12.1 mV at u_base1.u_macro (491.822, 70.896)

``runs/signoff.csv`` keeps the whole run's figures as ``--record`` wrote
them, so its cluster ``power_mw`` (49.17) is the figure without the tiles.

The drop now peaks at the SRAM columns of the center (6.22% in run
``cluster_route`` on row pieces between them, before the denser M5 and the
SRAM halo); the tiles' current barely moves it.

Open, each in ``signoff/pending``:

* **electrical**: 282 pins over the 320 ps slew limit at SS (48 at TT,
  42 at FF), and two scan-out port buffers over their capacitance limit
  (``scan_out_buffer_18`` 163.5 fF, ``scan_out_buffer_16`` 105 fF against
  92.2 fF). The worst are ``scan_out_buffer_18/Y`` (968 ps), a chain of
  BUFx16f wire buffers (``wire18388/A`` 855 ps) and the inverters after
  the spine return stages that drive tile pins across the top
  (``_29686_/Y`` 591 ps). The cluster repairs slew only at placement, and
  the scan-out port buffers stand at their chains' last flops, about 800
  um from their ports on the west edge.
* **clocks**: port-register skew 93.9 ps at SS against 50 ps on 4 of 758
  registers (``u_update_writer.hold[0]`` at 754.5 ps against a mean of
  660.6 ps); clock slew 152 ps at TT on 14 of 8,597 register clock pins
  (``u_collector.record_sent``). The ECO's port balance read its worst
  register 34.9 ps off before it routed again the nets, clock nets
  included, of every cell within 1 um of its changes; whether that moved
  these clocks is not traced.

Checks of the new scripts
^^^^^^^^^^^^^^^^^^^^^^^^^

``scripts/spef_rename_nets.py`` was seen to fail on a pair that names no
net of the SPEF (``no net entry for nonexistent``, exit 1), and renamed the
22 nets of this run otherwise. ``tests/eco/test_eco_route.tcl`` (in
``make ci``) stubs the router and checks that ``eco_detailed_route`` fails
a route that leaves violations or stops on another error and names the
net of a DRT-1231 stop for the next try; with the violation count taken
out of the helper, it fails (``ECO ROUTE TEST FAIL: 1 cases``).

Own checks
----------

Each run by its script directly on the layouts and sign-off folders of
this run.

.. code-block:: text

   $ python3 scripts/scan_shift.py --top dda_cluster --jobs 4 ... 6_final.odb 6_eco.odb
   SCAN SHIFT PASS: 20 chains, 65101 flops, 1193 s
   $ python3 scripts/scan_shift.py --top dda_tile --jobs 1 ... 6_eco.odb
   SCAN SHIFT PASS: 2 chains, 7063 flops, 264 s
   $ python3 scripts/fourstate.py ...
   FOURSTATE PASS: dda_tile netlist, 9 s
   FOURSTATE PASS: dda_cluster netlist, 91 s
   $ python3 scripts/slvt_share.py --limit 28 build/dda_tile/6_eco.v build/dda_cluster/6_final.v
   PASS build/dda_tile/6_eco.v: 10966 SLVT of 48717 cells, 22.5% (limit 28.0%); RVT 25835, LVT 11916
   PASS build/dda_cluster/6_final.v: 0 SLVT of 47510 cells, 0.0% (limit 28.0%); RVT 35368, LVT 12142

Per-instance IR (``scripts/ir_instances.py``, on the tile's sign-off and
the cluster's power and IR run above): the top's drop at each tile's pins,
scaled for the top memory path at one read per bank per cycle (an
estimate: 4.6 mW added to the measured 1.4 mW), plus the tile's own drop:

.. code-block:: text

   instance   net   top mV added mW      x top est mV tile mV  sum mV  sum %
   u_tile1    VDD     4.63    0.000  1.032       4.78    3.87    8.65  1.235 PASS
   u_tile3    VDD     4.46    0.907  1.044       4.65    3.87    8.52  1.217 PASS
   u_tile1    VSS     3.79    0.000  1.032       3.91    2.88    6.79  0.970 PASS
   worst: VDD 1.235%, VSS 0.970% against 2.4%
   16 passed, 0 failed

The maps of each rail are ``ir_cluster_VDD.png`` and ``ir_cluster_VSS.png``
(0 to 2.4%) and ``ir_tile_VDD.png`` and ``ir_tile_VSS.png`` (0 to 0.6%).

Flat timing (``scripts/flat_timing.py``, both levels' final netlists, the
top's parasitics and the tile's for each of the eight copies, from the two
sign-off runs) fails:

.. code-block:: text

   FAIL func slow: setup -0.1731 ns, hold 0.0049 ns
     inside the tiles: setup -0.1731 ns, hold 0.0343 ns flat; tile alone: setup 0.010896 ns, hold 0.034248 ns
   FAIL shift slow: setup 0.2401 ns, hold 0.0049 ns (18 unconstrained endpoints)
   FAIL func fast: setup 0.1632 ns, hold -0.0092 ns
   FAIL shift fast: setup 0.5812 ns, hold -0.0092 ns (18 unconstrained endpoints)
   5362 drivers without parasitics in each run

The worst setup path runs from a spine return stage,
``gen_spine[1].u_return.data_out[76]``, through ``_29750_`` (INVx3, 71.8 fF,
299 ps slew at its output) along the top into ``u_tile1``'s input, where
the tile's first hold buffer takes 746 ps, to
``u_tile1/u_level_switch/return_context[1]``. The same class of net, the
inverters after the spine return stages that drive a tile pin across the
top, heads the cluster's open slew list (``_29686_`` at 591 ps). The
cluster's own sign-off reads the tile through its Liberty view and passes
these paths; the flat netlist reads them 173 ps short. The cause of that
difference is not traced beyond the slow slews at the tile pins; it
should go with the slew repair of those nets. In shift mode, 18 endpoints
are unconstrained: the reset-stage flops at the center, whose D input
comes from ``rst_n`` through the test-mode bypass (the shift-mode crossing
of ``rst_n``).
