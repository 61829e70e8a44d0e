Cluster own checks
==================

The project's own checks on the routed cluster of ``runs/cluster_route.rst``
(RTL e0332ed) and the signed-off tile (``runs/tile_signoff.rst``), each run
by its script directly on the layouts named.

Scan shift through all 20 chains
--------------------------------

.. code-block:: text

   $ python3 scripts/scan_shift.py --top dda_cluster --jobs 4 --out build/checks/scan_cluster \
       build/dda_cluster/6_final.odb build/dda_tile/6_eco.odb
   scan_shift: 4 simulations, chains 16 17 18 19 13 12 | 1 0 7 6 15 14 | 3 2 9 8 | 5 4 11 10
   scan_shift: shifting 7145 cycles through 20 chains
   SCAN SHIFT PASS: 20 chains, 65095 flops, 1150 s

Four-state simulation after reset
---------------------------------

On the synthesized cluster with the synthesized tile, no control output is
unknown after reset, and a ray goes in and gives its record:

.. code-block:: text

   fourstate: rst_n released after 32 clk cycles
   fourstate: presetn released after 4 pclk cycles
   fourstate: APB read of 00c gave 00000010 in 5 pclk cycles of access
   fourstate: ray gave its record
   FOURSTATE PASS: dda_cluster netlist, 92 s

SLVT share
----------

.. code-block:: text

   PASS build/dda_tile/6_eco.v: 10719 SLVT of 48596 cells, 22.1% (limit 28.0%); RVT 26120, LVT 11757
   PASS build/dda_cluster/6_final.v: 0 SLVT of 46316 cells, 0.0% (limit 28.0%); RVT 34584, LVT 11732

IR drop at each tile instance
-----------------------------

``scripts/ir_instances.py`` adds, for each tile instance and rail, the top's
drop at the instance's pins (from the cluster's sign-off run, with each
bump's footprint as a source) to the tile's own drop (from the tile's
sign-off run), after scaling the top's drop for the top memory path at one
read per bank per cycle (an estimate: 1.83 reads a cycle were measured on
the peak workload, so 4.6 mW is added to its 1.4 mW):

.. code-block:: text

   instance   net   top mV added mW      x top est mV tile mV  sum mV  sum %
   u_tile1    VDD     4.62    0.000  1.032       4.77    2.47    7.24  1.034 PASS
   u_tile7    VDD     4.48    0.000  1.032       4.63    2.47    7.10  1.014 PASS
   u_tile3    VDD     4.45    0.878  1.043       4.64    2.47    7.11  1.016 PASS
   worst: VDD 1.034%, VSS 0.908% against 2.4%
   16 passed, 0 failed

The maps of each rail are ``ir_cluster_VDD.png`` and ``ir_cluster_VSS.png``
(0 to 2.4%) and ``ir_tile_VDD.png`` and ``ir_tile_VSS.png`` (0 to 0.6%). The
top's own worst drop (6.2% on VDD, in row pieces between the SRAM columns)
lies away from every tile and is open in the sign-off run.

Flat timing across the hierarchy
--------------------------------

``scripts/flat_timing.py`` links both levels' final netlists in ``sta``,
reads the top's parasitics and the tile's once for each of the eight
copies, and times func and shift at SS and FF. It fails, on the top's own
misses, which it reads as the cluster's sign-off does:

.. code-block:: text

   mode   corner  setup_ns  hold_ns  tile_setup_flat_ns  tile_hold_flat_ns  tile_setup_alone_ns  tile_hold_alone_ns
   func   slow    -0.2219   -0.0498  0.0015              0.0359             0.00671              0.023503
   shift  slow    -0.1046   -0.0577  4.1914              0.0359             7.751563             0.023503
   func   fast     0.1465   -0.0555  0.3142              0.0090             0.278235             0.007317
   shift  fast     0.1982   -0.0555  4.5794              0.0090             7.862806             0.007317

Inside the tiles, setup at SS is 5 ps worse flat than the tile alone
(+1.5 ps against +6.7 ps), and hold at FF 2 ps better; the top's hold at FF
reads 12 ps worse flat (-55.5 ps) than in its own sign-off (-43.1 ps).
5,497 drivers have no parasitics: 5,160 are clock-tree dummy loads, and
the rest tie cells, unread APB inputs and a few tile gates with no load.

The first run of this script failed at -4.8 ns on the tiles' scan inputs in
func mode: the cluster's constraints make only the top's chains false in
func, since the tiles' timing views carry no scan arcs. The script now
makes every ``scan_in`` port false in func mode, as the constraints do for
the top's own chains.
