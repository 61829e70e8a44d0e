Run 6: cluster closure, third pass
==================================

RTL of 5337dcd, flow of 9fc3cc9. The tile's layout, views and sign-off are
run 5's (its flow did not change). The cluster was laid out again by
``make cluster-final`` at eight threads from its tree stage on; its
synthesis, floorplan and placement are run 5's, unchanged.

Flow changes
------------

Three causes found in run 5 (``runs/run5.rst``) are fixed at the stage that
made them:

* Far registers on a leaf. The tree builder hung ``u_mbist.fail`` on a leaf
  whose seven other loads stood near x = 600 um, 137 um away, and each slew
  repair then buffered the leaf at its loads' centre. The tree stage now
  gives a register on a leaf net (one that drives no tree buffer) more than
  60 um from the net's driver a BUFx12 of its own beside it, driven from the
  driver's input net, ahead of the late clock slew repair. 17 registers
  qualified, ``u_mbist.fail`` at 136.8 um and ``u_dispatch.entry_skid[211]``
  at 129.0 um among them.
* Hold buffers that spend setup. Each hold repair now keeps setup in hand
  (``repair_timing -hold -setup_margin``): 30 ps at the tree stage, 20 ps at
  global route and 10 ps in the ECO passes.
* The global-route stage's incremental reroute after its repair. The stage
  now routes every net again with the first route's options.

Stages
------

=====================================  ==========  =========  =====================
Stage (flow's own report)              Setup (SS)  Hold (FF)  Run 5
=====================================  ==========  =========  =====================
clock tree                             +29.5 ps    +5.0 ps    +12.0 / +5.0 ps
global route, before repair            -19.5 ps    -8.2 ps    -20.9 / -9.6 ps
global route, second full route        -22.8 ps    +2.8 ps    -88.9 / -15.0 ps
detailed route (0 violations)          -15.7 ps    -3.6 ps    -60.5 / -24.8 ps
ECO pass 1                             +10.4 ps    +4.9 ps    +3.2 / -1.0 ps
=====================================  ==========  =========  =====================

The tree stage placed 3,221 + 599 hold buffers (functional, then scan
hops; run 5: 3,247 + 608). At global route the setup margin held the hold
repair to 2 buffers: the functional paths stood at +6.5 ps against the
20 ps margin, and the 42 scan hops under 5 ps were left (``RSZ-0064``),
to be read again on the routed wires. The second route ended with no
overflow on any layer (16.2% of the tracks used) in 9 minutes, and left 14
pins over the 320 ps slew limit on its own parasitics (441 ps at
``place20506/A``), which the ECO's third pass repairs on the routed wires.
Detailed route took 27 minutes and ended with no violation.

ECO pass 1 found 28 setup endpoints (14 cells resized, 12 of them to a
faster threshold) and 39 hold endpoints (39 buffers), and routed 2,019
nets again. Its worst port register stands 49.8 ps off the mean at SS
(``u_dispatch.entry_skid[211]``, behind its clock gate and on its own
clock buffer 129 um from its leaf), 0.2 ps inside the 50 ps limit; the
flow moves no register behind a clock gate.

=====================================  ==========  =========  =====================
ECO stage (flow's own report)          Setup (SS)  Hold (FF)  Worst port register
=====================================  ==========  =========  =====================
pass 1 (28 setup, 39 hold endpoints)   +10.4 ps    +4.9 ps    49.8 ps
pass 2 (1 hold buffer, 39 nets)        +10.3 ps    +5.1 ps    49.8 ps
pass 3 (28 slew buffers, 635 nets)     -18.0 ps    +5.2 ps    49.1 ps
sizing stage (7 cells, 195 nets)       +12.2 ps    +5.2 ps    49.1 ps
=====================================  ==========  =========  =====================

The third pass found 30 nets over the slew limit less 10% on the routed
wires and gave them 28 buffers; it then read no setup or hold miss, and once
its 635 nets were routed again setup stood at -18.0 ps. A sign-off run of
that layout limited to slack, clocks, electrical, routing and parasitics
(``--only``, its own folder) read:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 4 pins over; worst _35255_/B 0.3704 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.01801 ns, u_update_writer.broadcast_valid$_SDFF_PP0_/QN
                      to u_dispatch.u_bus_east.data_out[16]$_SDFF_PP0_/D; 2 of 21016 endpoints miss

Hold passed at every corner in both modes. The setup path runs through
``wire34168``, a BUFx2 that the pass's slew repair put on the bus wire
(100.9 ps at 192 ps of slew once routed): the repair runs after the
incremental route has started, where the timer reads each new net as a
wire of no length, so the setup repair after it saw the path met. The four
slew pins are the loads of one net, ``net21378`` (a BUFx5 at x = 466 um
driving four AO21 gates from x = 397 to 538 um on 64 fF of routed wire),
which the pass routed again beside its new cells.

A sizing stage after the third pass (``flow/cluster/eco_size.tcl``, 5_4_eco
to 5_5_eco) repairs both without making a net: the driver of each net with
a load over 290 ps at SS takes the next larger drive of its own kind
(``place21378`` from BUFx5 to BUFx12 in four rounds, ``place19708`` BUFx5
to BUFx6f), setup is repaired by sizing only (two threshold swaps), and
hold with 10 ps of setup in hand (nothing to repair). Once its 195 nets
were routed again, the flow read setup +12.2 ps and hold +5.2 ps at its
two corners, and no pin over the slew limit.

Sign-off
--------

``signoff run signoff/dda_cluster.toml -j 12 --record`` on the layout
after the sizing stage, with ``signoff/pending`` empty, took 34 minutes
(DRC most of it):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS dda_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS   +0.012187 ns, u_update_writer.broadcast_valid$_SDFF_PP0_/QN
                   to u_dispatch.u_bus_east.data_out[89]$_SDFF_PP0_/D
   hold/func/FF    +0.005197 ns, u_dispatch.entry_head[192]$_SDFF_PP0_/QN
                   to u_arbiter.gen_queue[7].gen_ring[2].stored[3]$_DFF_P_/SI
   port_skew/func/SS/clk  0.049097 ns (at most 0.05), u_dispatch.entry_skid[211]$_SDFF_PP0_/CLK
                   at 0.7247, mean 0.6756; 0 of 758 port registers over
   slew/func/TT (clock)   33.892 ps (at most 60); 0 of 8597 pins over
   slew/func/SS    0 pins over; worst place22807/A 0.3112 ns (at most 0.32)
   ir drop/VDD     1.3349 % (at most 1.8) at u_base0.u_macro
   ir drop/VSS     1.4111 % (at most 1.8) at clkbuf_sram_u_base0_u_macro
   power total     142.9 mW on the run test=peak, mode func, corner TT

====================================  ==================  ==================  ==================
Cluster sign-off                      run 5, ECO pass 3   run 6, pass 3       run 6, sizing
====================================  ==================  ==================  ==================
Verdict                               FAIL                (partial run)       PASS
Setup (SS)                            -10.3 ps, 1         -18.0 ps, 2         +12.2 ps
Hold (FF)                             -1.43 ps, 5         met                 +5.2 ps
Slew over 320 ps at SS                1 pin, 332.1 ps     4 pins, 370.4 ps    0 (311.2 ps)
Port-register skew (SS)               41.5 ps             not run             49.1 ps
Clock slew over 60 ps at TT           1 pin, 122.6 ps     not run             0 (33.9 ps)
Power, peak workload (TT)             142.98 mW                               142.94 mW
Static drop VDD / VSS                 1.335% / 1.435%                         1.335% / 1.411%
Cell area (top)                       6,856 um2                               6,864 um2
DRC, LVS, gate-level runs             0, clean, 20 of 20                      0, clean, 20 of 20
====================================  ==================  ==================  ==================

The worst port register, ``u_dispatch.entry_skid[211]``, stands 0.9 ps
inside the 50 ps limit at SS. It is one of the 17 registers that the tree
stage gave a clock buffer of their own: it lies 129 um from its leaf, and
the buffer's input wire from the leaf's input net makes it the latest port
register. No flow step moves a register behind a clock gate, so the
balance leaves it where it is.

Own checks
----------

On this layout: scan shift through all 20 chains (65,101 flops, 1,112 s),
four-state after reset at both levels, the SLVT share (0 of 45,925 cells
at the top, 24.4% in the tile) and per-instance IR (at most VDD 1.046% at
``u_tile1`` and VSS 1.041%, against 2.4%) passed. Flat timing
(``make flat-timing``) met every slack flat and failed its 10 ps
comparison in three of its four runs:

.. code-block:: text

   FAIL func slow: setup 0.0122 ns, hold 0.0114 ns (4 of 20 paths differ from the hierarchical slack by more than 10 ps)
   FAIL shift slow: setup 0.6273 ns, hold 0.0114 ns (14 of 20 paths differ)
   PASS func fast: setup 0.2380 ns, hold 0.0033 ns
   FAIL shift fast: setup 0.8191 ns, hold 0.0033 ns (6 of 20 paths differ)

The setup paths of the functional mode agree within 9.1 ps at SS, and the
hold paths from the tile outputs within 0.7 ps at FF. The paths that
differ are those of run 5: at SS the hold paths from the tile outputs
read 18 to 19 ps worse flat on 50 ps of slack (the slow view keeps the
late clock-to-output), and in shift the tile scan-out paths read 25 to
30 ps worse flat on 5.1 ns of setup (the fast view carries the early
one). A timing view with one arc per output cannot carry both; these
stay open.

Hand-off views
--------------

``make views`` then built both levels' hand-off folders from these
databases (``build/handoff/dda_tile`` and ``build/handoff/dda_cluster``):
the cluster's abstract, timing models for ``func`` and ``shift`` at SS, TT
and FF (one session each), the netlist, the parasitics of each corner, the
GDS and the constraints of each mode written by the timer, beside the
tile's GDS, abstract, three models, netlist, parasitics and constraints.
The cluster's fast and typical models carry the early clock-to-output, as
the tile's do: 306 output tables in ``func`` and 112 in ``shift`` were
lowered, the registered data outputs by 20 ps or less, and ``ray_ready``,
``ivl_valid`` and ``upd_ready``, driven through logic, by up to 174.5 ps
at FF (``ray_ready``) and 205.8 ps at TT.

Release runs
------------

``signoff run --release`` at both levels, each in a folder of its own, with
``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS dda_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dda_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The cluster's release run compared this run's recorded figures
(``runs/signoff.csv``) as well: ``record``, 24 of 24 items passed.
