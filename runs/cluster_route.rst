Cluster routed to GDS and its whole sign-off
============================================

RTL of e0332ed, flow of e5af835 with the fill fix of f1159db (final.tcl),
stages at eight threads: ``make cluster-final`` from synthesis, then
``signoff run signoff/dda_cluster.toml -j 15 --record`` (both modes, every
check).

Synthesis and placement
-----------------------

The top has 31,459 own cells after synthesis (the tiles are hardened).
Scan swapped 8,550 flops to SDFHx1 and the stitch made chains 16 to 18 of
2,788, 2,788 and 2,787 flops on ``clk`` and chain 19 of 51 on ``pclk``.
Each half's dispatch register and the reset gates at its D pins stand in
the spine between that half's tile columns.

.. code-block:: text

   placed cells 46041, cell area 6097 um2, 7.9% of the 76783 um2 outside the macros
   worst slack max -67.16     (ideal clocks; u_core_reset.u_sync.q to u_dispatch.u_bus_east_reset)
   tns max -137.14

The four failing endpoints are the reset stages at the far ends of the
spine, each one wire from the synchronizer at the center.

Clock tree
----------

.. code-block:: text

   register tree 489.3 ps, latest tile flop 693.2 ps: 10 delay buffers
   setup repair (40 ps margin): final WNS -26.905, 4 endpoints, u_dispatch.u_bus_east_reset
   hold repair: Inserted 9639 hold buffers, final hold WNS 20.002 (20 ps margin)
   worst slack max -26.3      worst slack min 19.7

Nine thousand hold buffers are mostly for the scan shift paths, which the
flow's mode times with ``scan_en`` free.

Global and detailed route
-------------------------

Global route had no overflow (M2 21.7%, M4 23.8%, M6 27.8% of resources).
On its parasitics setup fell to -259.2 ps and hold to -52.3 ps (TNS
-238 ns). Detailed routing went from 21,467 violations to none in six
iterations (31.5 minutes):

.. code-block:: text

   21467, 3512, 3094, 201, 33, 12, 0
   routed: worst slack max -221.9, worst slack min -43.1, tns max -144046.6

Detailed routing was started with timing far from met, against the
project's practice, so as to reach a routed cluster and a whole sign-off
and learn every class of miss before the RTL is frozen.

Sign-off
--------

The first whole run also failed structure and crossings on configuration,
and macros, routing and levels on stale pending rows and a tile run older
than the RTL. With the configuration fixed (f1159db) and the tile's
sign-off run again on the current RTL (SIGNOFF PASS), the second whole run,
``signoff run signoff/dda_cluster.toml -j 12 --record``, on the same
layout, ends:

.. code-block:: text

   SIGNOFF OPEN dda_cluster (not signed off): 24 passed; open: gatesim, ir, slack, clocks, electrical

The misses, each in ``signoff/pending``:

* **slack**: setup -222 ps at SS in func (2,051 of 21,004 endpoints); hold
  -20, -34 and -43 ps at SS, TT and FF (149, 688 and 1,692 endpoints);
  setup -105 ps in shift from ``rst_n`` through the test-mode bypass. The
  worst setup path runs from ``u_core_reset.u_sync.q`` through the center's
  reset tree into ``u_collector.gen_half[1].gen_slot[1].u_gate.u_icg/ENA``:
  every clock-gate enable at the center is ORed with the reset, so the
  reset, from one flop through a tree of up to 12,000 loads, must reach
  gates that are clocked 150 to 250 ps early. The worst hold paths are scan
  and data paths next to ``clkbuf_leaf_81_clk_regs``, whose sinks lie up to
  80 um from it.
* **electrical**: 9,406 pins over the slew limit at SS, nearly all the SE
  pins of the scan flops: placement read the constraints in func mode,
  where ``scan_en`` is a constant that ``repair_design`` passes over, so
  ``scan_en`` went unbuffered (929 ns). ``scan_out[19]`` had no port buffer.
  Both are fixed in the flow at f1159db, not yet routed.
* **clocks**: port-register skew 69 ps at SS against 50 ps (643 of 755
  registers); clock slew 204 ps at TT on ``u_core_reset.u_sync.q``, the
  same long leaf wire.
* **ir**: static drop VDD 6.22% at ``place13425`` (435.7, 130.4) and VSS
  2.28% at ``clkbuf_sram_u_base0_u_macro`` (456.0, 82.1), against the
  top's 1.8%, with each bump's footprint as a source. Only 101 of 308,198
  VDD pins are over 1.8%, all in short row pieces between the SRAM columns
  (x 435 to 460 um, y 80 to 140 um) that no strap crosses and that are fed
  along their rails from afar. The center's grid needs a strap over each
  such row piece.
* **gatesim**: every run fails at the first clock edge with seeds 1 and 3,
  on an assertion of the tile's context file (``dda_context_file.sv``
  line 89), which is armed on ``!rst`` alone. With random initial values,
  the top's reset pipeline leaves a tile's ``rst`` low at the first edge,
  and the assertion sees the random state. The assertion, and the interval
  merger's, which is armed the same way, need the arming that the other
  units use (``dda_check_enable``). With it the tile synthesizes to 44,633
  cells rather than 44,716, so the fix waits for the next tile layout run.
* **structure** and **crossings** failed in the first run on
  configuration (unread APB inputs not yet allowed; a shift-mode crossing
  entry that matched nothing), fixed at f1159db; they pass in the second.
