Run 5: cluster closure, second pass
===================================

RTL of 5337dcd, flow of 4c034a4. The tile's layout is run 4's: its
synthesized netlist is byte-identical after the RTL change, so only its
views and its sign-off ran again. The cluster was laid out again by
``make cluster-final`` at eight threads, from synthesis through the tree
stage and on, against the new tile views.

Gate-level runs
---------------

Run 4's final-netlist runs from the first random start all stopped on the
queue-credit assertion of ``dda_ray_setup.sv`` in ``u_tile2``. The
testbench's own time stamps in those logs are not the simulation time, so
the record read "after the phases"; the bench binary runs in 0.06 s and the
assertion fires at 2,000 ps, on the second clock edge. Every register
starts random (``+verilator+rand+reset+2``), the reset stages at the center
too, so the tile's ``rst`` is still low and its queue count random there.
All other assertions wait for ``dda_check_enable``; this one now does as
well. The lines above it keep their numbers, so the tile's netlist is
unchanged (a separate synthesis compared byte for byte).

Tile views
----------

Run 4's flat timing read hold from the tile outputs into the collector 9 to
19 ps worse than the cluster's sign-off. ``write_timing_model`` writes one
table per arc, from the late path, and the late path is computed on the
library's larger pin capacitances. For ``tile_ivl_data[15]`` at FF, without
derates:

.. code-block:: text

   late  arrival at the port  217.80 ps (clock network 164.84 ps)
   early arrival at the port  206.96 ps (clock network 157.01 ps)
   view, 1.44 fF              216.11 ps rise, 217.01 ps fall

The top applies its 0.95 early derate to the view's 216 ps, and the flat
netlist to the tile's 207 ps. The fast and typical views now carry the early
path: ``flow/tile/views.tcl`` lowers each clock-to-output table by the gap
between late and early arrival at the output's driver, at each load of the
table (up to 10.4 ps at FF and 14.3 ps at TT). The slow view keeps the late
path for setup. At FF ``tile_ivl_data[15]`` now reads 206.13 ps.

Tile sign-off: ``SIGNOFF PASS``, 28 checks (``signoff run -j 6 --record``),
with the figures of run 4 (same layout): setup +13.0 ps at SS, hold +3.3 ps
at FF, 11.69 mW. The tile's own checks passed again: scan shift through
both chains (7,063 flops, 292 s) and four-state after reset.

Cluster flow
------------

Port registers. The flow keyed each port register by its database name,
whose brackets are escaped (``u_dispatch.entry_skid\[211\]``), and read
the clock arrivals by the timer's name, which has none. Only the 11 of 758
port registers without a bracket were ever balanced or measured, so every
stage reported its worst port register within 15 ps while sign-off read
57.6 ps. On run 4's final database the corrected measure reads the
sign-off's 57.6 ps. Late registers moved up the tree by the balance are
held to nets of 80 um or less at the ECO, since in run 4 two port registers
and two reset stages ended on a 214 um trunk whose routed wire gave them
131.9 ps of clock slew at TT.

Gate balance. Its register pattern, ``*DFF*``, matched no scan flop
(``SDFHx1``), so no gated branch was ever balanced. It now takes every
clock pin below the gate: 31 gates were delayed (42 buffers) against a
branch that was 38.8 ps early.

Clock slew. On a trunk net (one that also drives tree buffers) the repair
buffers only the slow registers, beside them, and leaves the branches.

Global route. The stage now repairs slew (25% in hand) and hold (20 ps,
5 ps on scan hops) on global-route parasitics and routes the changed nets
incrementally, and it fails if any net is left without guides.

ECO. Two passes, each a stage: the first as before, the second only hold
repair on the first pass's extracted wires. Each fails if a net is left
without wires; on run 4's ECO database that check finds the 26 open nets,
and on the trial database none.

Cluster stages
--------------

.. code-block:: text

   placement     worst slack +3.9 ps (ideal clocks), 50,148 cells, 6,399 um2 (as run 4)
   clock tree    gate balance 42 buffers; port balance worst 125.4 > 58.1 ps (4 edits)
                 3,247 + 608 hold buffers (functional, scan hops); run 4: 567 + 649
                 setup +12.0 ps, hold +5.0 ps
   global route  no overflow (M6 29.5%): setup -20.9 ps, hold -9.6 ps
                 repair: 364 slew misses, 603 buffers; 10 + 0 hold buffers
                 after the incremental route: setup -88.9 ps, hold -15.0 ps,
                 worst slew 518 ps (_29609_/A)
   detail route  23,242 > 4,406 > 3,681 > 105 > 10 > 1 > 1 > 0 violations
                 setup -60.5 ps, hold -24.8 ps (routed parasitics)
   ECO pass 1    0 port clock edits, 0 SRAM clock buffers; setup: 26 cells
                 resized (25 threshold swaps); hold: 23 + 34 buffers
                 (functional, scan hops); 68 cells added, 2,691 nets routed
                 again (8,302 > 501 > 318 > 5 > 0), 263 clock nets kept
                 after: setup +3.2 ps, hold -1.0 ps; worst port register
                 42.0 ps off the mean (673.9 ps)
   ECO pass 2    hold: 2 + 3 buffers; 167 nets routed again (442 > 20 > 10 > 0)
                 after: setup +3.2 ps, hold -1.0 ps
                 (u_return_xbar.gen_word[1].base_stored[9]/SI, a scan hop)

The first tree-stage port balance with every port register found
``u_dispatch.ray_taken`` 125 ps late; with the ECO's 80 um limit it could
not move, so the tree stage allows any net above the leaf (4c034a4).

The hold buffers at the tree stage rose from 1,216 to 3,855; they are not
yet traced path by path. Two changes of this run act there: the fast view's tile outputs now arrive up to 10.4 ps earlier,
so the collector's inputs need hold delay that run 4 did not see, and the
gate balance delays 31 gated branches, whose flops now capture later than
the free registers that feed them.

The incremental route after the global-route repair undid most of its
gain: setup fell from -20.9 to -88.9 ps and the worst slew rose to 518 ps.
The router reported congestion after the incremental pass (GRT-0115) and
rerouted the changed nets with detours. The worst path is run 4's,
``u_update_writer.broadcast_valid`` to
``u_dispatch.u_bus_west.data_out[198]``, 1,016 ps of data through six
placement buffers and a BUFx16f wire buffer (136 ps).

Sign-off of the second pass
---------------------------

The whole sign-off of the layout after ECO pass 2 (``signoff run -j 12
--record``) passed routing, LVS, parasitics, port-register skew, setup at
every corner and the gate-level runs (20 of 20; the sign-off asks that
their pending rows go), and left three misses:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 9 pins over; worst _29609_/A 0.4086 ns (at most 0.32),
                      gen_spine[2].u_return.data_out[25]$_SDFF_PP0_/SI 0.3877 ns
   OPEN  slack        hold/func/FF: -0.00097 ns, u_update_writer.beat[0]$_SDFF_PP0_/QN to
                      u_return_xbar.gen_word[1].base_stored[9]$_SDFF_PP0_/SI; 1 of 21009 endpoints
   OPEN  clocks       slew/func/TT: 70.963 ps (at most 60), u_mbist.fail$_SDFFE_PP0P_/CLK; 1 of 8597 pins

The own checks on this layout: scan shift through all 20 chains (65,101
flops, 969 s), four-state after reset and the SLVT share (0 of 45,886
cells) passed.

These are fixed in a third ECO pass on the routed database (``ECO_PASS
3``): slew repair on the routed parasitics with 10% in hand after the
incremental route has started, a clock buffer of its own for any register
clock pin over 70 ps at SS, setup repair with 5 ps in hand, and hold
repair. Adding the pass changed ``eco.tcl``, so the first two passes ran
again from the same inputs.

Global route, a trial
---------------------

A trial of the global-route stage on this run's tree-stage database (own
folder, four threads) read the timing after each step. The repair itself
kept setup and fixed hold; the incremental route of the changed nets lost
68 ps, and a full second global route with the stage's own options lost
14 ps:

================================  ==========  ========
Global route stage                Setup (SS)  Hold (FF)
================================  ==========  ========
first route                       -20.9 ps    -9.6 ps
after slew and hold repair        -20.9 ps    +4.7 ps
incremental route (this run)      -88.9 ps    -15.0 ps
full second route (trial)         -35.2 ps    +3.7 ps
================================  ==========  ========

The flow of this run keeps the incremental route; the full second route is
for the next run of the stage, and it costs about 17 more minutes.

Sign-off of the third pass
--------------------------

The third pass found one clock net over 70 ps (a whole leaf of eight
registers, buffered at its loads' centre), 22 slew misses on the routed
parasitics (22 buffers), one setup miss (a threshold swap) and two hold
endpoints, and routed 812 nets again. Its slew buffers were judged on wires
estimated from placement, and once routed:

.. code-block:: text

   ECO pass 3    after: setup -10.3 ps, hold -1.4 ps; worst port register 41.5 ps off

   OPEN  electrical   slew/func/SS: 1 pins over; worst place19234/A 0.3321 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.010286 ns, gen_spine[6].u_return.valid_out$_SDFF_PP0_/QN
                      to u_tile6/ret_valid; 1 of 21016 endpoints
                      hold/func/FF: -0.001429 ns, u_arbiter.gen_queue[1].gen_ring[2].stored[5]$_DFF_P_/QN
                      to u_arbiter.gen_queue[0].ring_count[2]$_SDFF_PP0_/SI; 5 of 21009 endpoints
   OPEN  clocks       slew/func/TT: 122.55 ps (at most 60), u_mbist.fail$_SDFFE_PP0P_/CLK; 1 of 8597 pins
   SIGNOFF FAIL dda_cluster (not signed off): 22 passed; failed: gatesim, routing, lvs, parasitics;
                open: slack, clocks, electrical

The four failed checks fail only because their pending rows of run 4 have
nothing left to cover; the rows are gone. The clock slew of
``u_mbist.fail`` grew from 71.0 to 122.6 ps: the register stands 137.6 um
from its leaf buffer, whose seven other loads lie near x = 600 um, and the
pass's buffer went to the loads' centre beside them.

====================================  ==================  ==================  ==================
Cluster sign-off                      run 4               run 5, ECO pass 2   run 5, ECO pass 3
====================================  ==================  ==================  ==================
Setup (SS)                            -110.6 ps, 115      +3.2 ps             -10.3 ps, 1
Hold (FF)                             -11.8 ps, 7         -0.97 ps, 1         -1.43 ps, 5
Slew over 320 ps at SS                27 pins, 420 ps     9 pins, 408.6 ps    1 pin, 332.1 ps
Port-register skew (SS)               57.6 ps             42.0 ps             41.5 ps
Clock slew over 60 ps at TT           6 pins, 131.9 ps    1 pin, 71.0 ps      1 pin, 122.6 ps
Unrouted nets (routing, LVS)          26                  0                   0
Gate-level runs                       10 of 20            20 of 20            20 of 20
Power, peak workload (TT)             142.6 mW            142.97 mW           142.98 mW
Static drop VDD / VSS                 1.334% / 1.427%     1.335% / 1.435%     1.335% / 1.435%
DRC                                   0                   0                   0
====================================  ==================  ==================  ==================

Own checks
----------

On the layout of the second pass: scan shift through all 20 chains
(65,101 flops), four-state after reset and the SLVT share (0%) passed; the
tile's scan shift (7,063 flops) and four-state passed on its unchanged
layout.

On the layout of the third pass, per-instance IR (``make ir-instances``)
passed, at most VDD 1.046% and VSS 1.041% against 2.4%, and flat timing
(``make flat-timing``) failed in all four runs:

.. code-block:: text

   FAIL func slow: setup -0.0089 ns, hold 0.0123 ns (5 of 20 paths differ from the hierarchical slack by more than 10 ps)
   FAIL shift slow: setup 0.6276 ns, hold 0.0123 ns (14 of 20 paths differ)
   FAIL func fast: setup 0.1643 ns, hold -0.0014 ns
   FAIL shift fast: setup 0.8199 ns, hold -0.0014 ns (5 of 20 paths differ)

Flat and hierarchical timing now fail on the same misses (setup -8.9
against -10.3 ps, hold -1.4 ps at both), and no routed driver lacks
parasitics. At FF the hold paths from the tile outputs into the collector
agree within 2.7 ps (run 4: 9 to 19 ps worse flat):

.. code-block:: text

   func fast: hierarchical against flat slack (ns)
     check  hierarchical      flat  diff ps  start -> hierarchical end
     hold         0.0112    0.0139      2.7  u_tile4/tile_ivl_valid -> u_collector.write_pointer[8]
     hold         0.0149    0.0147     -0.2  u_tile4/tile_ivl_data[10] -> u_collector...stored[10]

The paths that still differ by more than 10 ps are of two kinds. At SS the
hold paths from the tile outputs read 8 to 18 ps worse flat, since the slow
view keeps the late path for setup; their flat slack is 56 ps or more. The
scan paths into and out of the tiles in shift mode differ by 23 to 38 ps
on 4.5 ns of slack, and at FF the scan-out paths by 22 to 37 ps, where the
fast view's early clock-to-output reads setup kinder than the tile; these
are not yet traced further.

After the record: a clock ECO trial
-----------------------------------

A trial in the build folder, not part of the committed flow, went on from
the third pass. A stage of its own gave every register more than 60 um from
its leaf buffer and over 80 ps of clock slew at SS a BUFx12 beside it,
driven from the leaf buffer's input net; only ``u_mbist.fail`` qualified
(137.6 um, 132.0 ps), and it read 16.8 ps once routed again. At 55 ps four
more registers came in at 60 to 63 ps, which sign-off had read within the
limit at TT, and they were left alone. The slews had first been read after
the incremental route had started, where every pin read 11.7 ps; they are
read on the extracted wires before it.

The third pass then ran once more on that result:

.. code-block:: text

   clock ECO     65 nets routed again (599 > 35 > 16 > 0); setup -17.9 ps, hold -5.0 ps
   pass 3 again  2 slew misses (1 buffer), 5 cells resized, 8 + 23 hold buffers
                 repaired: setup +7.0 ps, hold +5.3 ps; 1,132 nets routed again
                 after: setup -32.9 ps, hold +5.3 ps, worst port register 41.4 ps off

The new setup miss is the update port path ``upd_data[92]`` to
``u_update_writer.ready_q``, which now runs through five hold buffers
(``hold31793``, ``hold34193`` to ``hold34196``) ahead of the port's input
buffer: each hold repair keeps setup only as it reads it on estimated
wires, and the reroute then takes that setup away. The next step is a
setup margin on every hold repair of the flow (``repair_timing -hold
-setup_margin``), which reaches back to the tree stage, and a full second
global route in place of the incremental one. The trial was not signed
off, and its layout is not the record.
