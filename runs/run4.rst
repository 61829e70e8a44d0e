Run 4: closure of both levels
=============================

RTL of 2f0f212 (the write-back context port follows ``CONTEXTS``), flow of
cb3b0b2, except that the cluster's ECO ran its slew repair ahead of the
incremental global route (a version that was not committed; 368362a takes
that repair out). Both levels were laid out again from synthesis, the tile first and
the cluster from its floorplan against the tile's final views. Every layout
stage ran at eight threads.

Tile
----

The RTL change removes the tied top bit of the step unit's write-back
context, so after synthesis no gate that drives a constant has more than
one load (run 3: an inverter with 39), and the route stage's constant-load
split went. The netlist has 44,717 cells.

Scan hold buffers. In run 3's tree stage, 1,889 of the 4,228 scan hops
that stayed inside one clock leaf and 1,933 of the 2,833 that crossed
leaves took a hold buffer, 3,860 in all. A hop inside one leaf had about
16 ps of hold slack of its own at FF, and the repair margin was 15 ps, so
the margin, not the skew, decided most of them. The tree stage now stitches
both chains again leaf by leaf, as loops that start and end near their
ports (810 hops cross leaves), and hold repair gives scan hops 5 ps of
margin and every other path 15 ps.

VDD hot spot. Run 3's worst VDD drop (0.552%) lay at two BUFx12 tree
buffers and a leaf buffer that the tree builder had put at one point
(111.2, 38.1 um), drawing from one rail segment between M5 straps. The
tree stage now moves any clock buffer within half a strap pitch and four
rows of another by half a strap pitch in y (351 moves).

Outline. The floorplan now holds the frozen outline, 149.002 x 75.581 um.
From the new netlist's area it had come out at 148.738 x 75.449, and the
cluster's grid then stopped on an 1 um channel at its east edge
(PDN-0179).

Views. They are written with the scan controls free and the scan ports
timed, so they carry the scan arcs, and their input constraints are taken
at 80, 60 and 45 ps of input slew (SS, TT, FF), which each data input
carries as its ``max_transition``.

.. code-block:: text

   clock tree    1,328 + 401 hold buffers (functional, scan hops)
   route         125 + 20 hold buffers
   ECO           0 slew fixes, 0 setup swaps, 0 hold swaps
   sign-off      SIGNOFF PASS, 28 checks (signoff run -j 6 --record)

====================================  ==================  ==================
Tile                                  run 3               run 4
====================================  ==================  ==================
Hold buffers (tree and route stages)  4,795               1,874
Cell area                             6,700 um2           6,436 um2
Power, peak workload (TT)             11.93 mW            11.69 mW
Setup (SS) / hold (FF)                +10.9 / +11.0 ps    +13.0 / +3.3 ps
Static drop VDD / VSS                 0.552% / 0.412%     0.376% / 0.493%
Worst VDD point                       stacked BUFx12      leaf buffer
Die                                   11,262 um2          11,262 um2
====================================  ==================  ==================

The VSS drop rose and now peaks at the east core edge
(``u_step/s3_t_open[6]``, 147.1 um), 3.5 um from the last VSS strap; it
keeps 18% of the limit. The hold margin at FF is smaller than in run 3,
since scan hops are repaired to 5 ps.

Cluster
-------

The cluster was laid out from its floorplan against the tile's final
views above. Scan swapped 8,597 flops; the tree stage stitched chains 16
to 18 again in three bands (2,841, 2,851 and 2,854 flops on 282, 225 and
257 leaves) and chain 19 (51 flops on 4 leaves), and set the four
scan-out port buffers down at their ports on the west edge.

.. code-block:: text

   placement     worst slack +3.9 ps (ideal clocks), 50,148 cells, 6,399 um2
   clock tree    register tree mean 665.8 ps (SS); 13 clock slew buffers, 9 delay buffers
                 287 buffers on 152 slew misses after the new chains
                 567 + 649 hold buffers (functional, scan hops); run 3: 9,413
                 setup -5.0 ps, hold +5.0 ps
   global route  15 minutes, no overflow (M6 31.2%): setup -33.1 ps, hold -8.0 ps
   detail route  30 minutes, 22,883 > 4,911 > 4,183 > 175 > 9 > 0 violations
                 setup -42.6 ps, hold -31.8 ps (routed parasitics)

ECO
^^^

The ECO stage (``flow/cluster/eco.tcl``) on the routed database:

* slew and capacitance repair on the routed parasitics, with 10% in hand:
  126 nets, 118 buffers;
* port-register balance at 35 ps: one register moved up its tree (43.5 ps
  off before, 14.9 ps after);
* no SRAM clock delay buffer;
* setup repair with 10 ps in hand: 64 cells resized, 60 of them threshold
  swaps; hold repair: 218 buffers on functional paths and 84 on scan hops;
* 7,757 nets routed again; 536 clock nets beside changed cells were kept
  as routed.

Its first try stopped in detailed routing on a pin without access
(DRT-1231, ``u_collector.gen_queue[0].gen_entry[3].stored[15]``); the
second, with that net's wires taken up as well, routed to no violations
(24,864 > 2,736 > 1,721 > 51 > 11 > 7 > 7 > 0). The port registers read
14.2 ps at most off the mean on the new wires.

.. code-block:: text

   ECO, after fill  setup -110.6 ps, hold -15.3 ps, TNS -3,331 ps (flow's view, both corners)

The slew repair broke setup. It runs on the routed parasitics, but the
wires of the nets it splits are estimated from placement, and the setup
repair after it read those nets with no wire at all. The worst path,
``u_update_writer.broadcast_valid`` to
``u_dispatch.u_bus_east.data_out[17]``, now runs through one of its
buffers, ``wire32614`` (BUFx2, 38.4 fF, 258 ps slew, 162 ps), and the
three BUFx3 after it (160, 76 and 99 ps). The next run of the stage leaves
the repair out.

Sign-off
^^^^^^^^

``signoff run signoff/dda_cluster.toml -j 8 --record`` on this layout,
both modes, every check, after the tile's own run had ended:

.. code-block:: text

   SIGNOFF FAIL dda_cluster (not signed off): 20 passed; failed: gatesim, crossings, routing, ir,
     lvs, parasitics, slack; open: clocks, electrical

   setup/func/SS   | -0.11059 ns, 115 of 21016 endpoints miss
   hold/func/FF    | -0.011826 ns, u_status_regs.steps[23] to u_status_regs.steps[29]; 7 endpoints
   slew/func/SS    | 27 pins over; worst place20531/A 0.4198 ns (at most 0.32)
   capacitance     | 0 pins over at every corner
   port_skew/SS    | 0.057645 ns, u_dispatch.entry_skid[211] at 0.7237, mean 0.666; 1 of 758
   clock slew/TT   | 131.89 ps, u_dispatch_reset/rst_out; 6 of 8597 pins over
   drop/VDD        | 1.3336 % (at most 1.8), 9.33 mV at u_base0.u_macro (445.112, 71.28)
   drop/VSS        | 1.4274 % (at most 1.8), 9.99 mV at clkbuf_sram_u_base0_u_macro (456.03, 82.08)
   power           | 142.6 mW on test=peak, TT, the tiles at 11.69 mW each
   drc             | 0 violations, 258 rules
   lvs, routing    | 26 nets open (wire32675/Y does not reach _29294_/A, ...)
   goals           | die_area_um2 175,556 (at most 175,600); 7.212 steps per cycle at 8 contexts

* **ir** passed both rails and failed only on its pending row from run 3,
  which had nothing left to cover; the row is removed. The SRAM grid took
  the VDD drop from 1.943% to 1.334%. The worst point is still
  ``u_base0``, and VSS now peaks at that SRAM's clock buffer.
* **crossings** found ``scan_in[0..15]`` reaching the tiles' chains in
  func mode, since the views now carry scan arcs; an entry lists them
  (static, scan_en is 0 in func mode), and ``--only crossings`` then passes
  10 of 10.
* **routing**, **lvs** and **parasitics** fail on the 26 nets of the ECO's
  slew repair, and **slack**'s setup miss comes from the same repair.
* **gatesim**: the synthesized netlist's ten runs pass; the final
  netlist's stop in every test, from the first random start, 2 ns in, on
  the assertion at line 219 of ``dda_ray_setup.sv`` in ``u_tile2`` (a ray
  sent into a full queue). That assertion is not behind
  ``dda_check_enable``, so it can fire before reset has acted, and
  run 3's netlist passed the same runs. The cause is not proved, and the
  item stays open.
* **electrical** and **clocks** are open with their figures in
  ``signoff/pending``. The scan-out port buffers, at their ports now, meet
  their capacitance limit (run 3: 163.5 fF against 92.2). The ECO kept
  536 clock nets beside its changes as routed and read its worst port
  register 14.2 ps off the mean after routing; the sign-off reads
  ``u_dispatch.entry_skid[211]`` 57.6 ps off, so the remaining skew is not
  the ECO's rerouting.

Trial of the ECO without the slew repair
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The committed ECO (368362a) was run on this run's routed database in a
folder of its own (``build/exp_eco``, four threads, so its routes are not
those of a pinned rebuild), then the final stage and the GDS, and judged
with ``signoff run ... -D cluster_build=build/exp_eco --only
slack,parasitics,lvs,routing,gatesim,electrical,clocks``:

.. code-block:: text

   ECO           5,972 nets routed again, 0 violations; setup +6.4 ps, hold -14.6 ps (flow's view)
   slack         setup met at every corner; hold -0.012154 ns at FF, 8 endpoints (u_status_regs.steps)
   parasitics    every loaded net annotated
   lvs, routing  clean
   slew/func/SS  76 pins over; worst place20320/A 0.49 ns
   clocks        port skew 58.0 ps on 1 register, clock slew 131.5 ps on 6 pins, as in run 4
   gatesim       10 of 20, the same stop at dda_ray_setup.sv:219 in u_tile2

Without the repair, setup, routing and LVS close, and 76 pins miss slew
instead of 27. The slew of long nets therefore needs a repair on routed
or global-route parasitics that the router then sees: the tile repairs
at its global route (``flow/tile/route.tcl``) with a quarter in hand, and
the cluster's global-route stage does not repair yet. Hold misses by
about 12 ps at FF in both versions: the ECO repairs hold before it routes
5,000 to 8,000 nets again, and those detours are not seen by the repair.

Before and after
^^^^^^^^^^^^^^^^

=====================================  ====================  ====================
Cluster                                run 3                 run 4
=====================================  ====================  ====================
Slew over 320 ps at SS                 282 pins, 968 ps      27 pins, 420 ps
Scan-out port buffers over their cap   2 (163.5 fF)          0
Port-register skew at SS               93.9 ps, 4 registers  57.6 ps, 1 register
Clock slew at TT                       152 ps, 14 pins       131.9 ps, 6 pins
Static drop VDD / VSS                  1.943% / 1.73%        1.334% / 1.427%
Hold buffers at the tree stage         9,413                 1,216
Placed cells (final netlist)           47,510                44,843
Cell area                              6,890 um2             6,703 um2
Power, peak workload (TT)              144.6 mW              142.6 mW
Setup (SS) / hold (FF)                 +4.4 / +1.2 ps        -110.6 / -11.8 ps
=====================================  ====================  ====================

Own checks
----------

Each run by its script on the layouts and sign-off folders of this run.

.. code-block:: text

   $ make scan-tile scan-cluster fourstate-tile fourstate-cluster slvt ir-instances
   SCAN SHIFT PASS: 2 chains, 7063 flops, 286 s
   SCAN SHIFT PASS: 20 chains, 65101 flops, 1187 s
   FOURSTATE PASS: dda_tile netlist, 10 s
   FOURSTATE PASS: dda_cluster netlist, 111 s
   PASS build/dda_tile/6_eco.v: 11033 SLVT of 45296 cells, 24.4% (limit 28.0%); RVT 22489, LVT 11774
   PASS build/dda_cluster/6_final.v: 0 SLVT of 44843 cells, 0.0% (limit 28.0%); RVT 32631, LVT 12212
   worst: VDD 1.046%, VSS 1.041% against 2.4% (16 passed, 0 failed)

The IR maps of this run are ``ir_cluster_VDD.png`` and
``ir_cluster_VSS.png`` (0 to 2.4%) and ``ir_tile_VDD.png`` and
``ir_tile_VSS.png`` (0 to 0.6%); run 3's are kept beside them with the
suffix ``_run3``.

Flat timing (``make flat-timing``, which now runs ``scripts/flat_timing.py
--compare``) on both levels' final netlists and parasitics fails in all
four runs:

.. code-block:: text

   FAIL func slow: setup -0.1106 ns, hold 0.0039 ns (20 routed drivers without parasitics; 11 of 20 paths differ by more than 10 ps)
   FAIL shift slow: setup 0.6289 ns, hold 0.0039 ns (20 routed drivers without parasitics; 20 of 20 paths differ)
   FAIL func fast: setup 0.1885 ns, hold -0.0118 ns (20 routed drivers without parasitics)
   FAIL shift fast: setup 0.8206 ns, hold -0.0214 ns (20 routed drivers without parasitics; 10 of 20 paths differ)

   func slow: hierarchical against flat slack (ns)
     check  hierarchical      flat  diff ps  start -> hierarchical end
     setup        0.0334    0.0351      1.7  gen_spine[6].u_return.valid_out -> u_tile6/ret_valid
     setup        0.0812    0.0835      2.3  gen_spine[0].u_return.valid_out -> u_tile0/ret_valid
     setup        0.1045    0.1081      3.6  gen_spine[1].u_return.valid_out -> u_tile1/ret_valid
     setup        0.1415    0.1314    -10.1  u_dispatch.u_bus_west.valid_out[2] -> u_tile2/disp_valid
     setup        0.1526    0.1458     -6.8  gen_spine[0].u_return.data_out[61] -> u_tile0/ret_data[50]
     hold         0.0330    0.0144    -18.6  u_tile5/tile_ivl_data[52] -> u_collector...stored[52]

The spine-to-tile setup paths that run 3 read 173 ps short flat now
agree with the hierarchical slack within 10.1 ps at SS and 6.3 ps at FF:
the tile views take their input constraints at the slew that the cluster
is held to, and the top's slew at the tile pins is repaired to it. The
worst flat setup is the ECO's dispatch path, at the same -110.6 ps as the
cluster's sign-off. The 20 drivers without parasitics are the ECO's
unrouted nets. Two differences remain:

* hold from a tile's outputs into the collector reads 9 to 19 ps worse
  flat than through the tile's view (-11.8 ps at FF func, -21.4 ps shift),
  so the view's clock-to-output at FF is kinder than the tile; not yet
  traced;
* the scan paths into and out of the tiles differ by 12 to 25 ps in shift
  mode, on 5 ns of slack.

``.ci/run`` in a clean clone of 4ea981e with an empty HOME passed (exit 0,
17.2 minutes). Not run: a pinned rebuild of the cluster with the committed
ECO and its whole sign-off.
