Cluster first placement
=======================

The cluster was synthesized with the tile as a black box (32,201 own cells,
8,303 flops), floorplanned at 936.9 x 187.4 um (5:1) from the tile's
outline, and its tiles, SRAMs, pins and grid placed by the scripts in
``flow/cluster``. Global placement with timing repair and a global route
followed, at SS with ideal clocks.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2218604        409940           18.48%             0 /  0 /  0
   M4             2144720        409126           19.08%             0 /  0 /  0
   M6             1511157        422350           27.95%             0 /  0 /  0
   M7             1410389          5932            0.42%             0 /  0 /  0

The global route had no overflow on any layer (R8). The congestion map
(``cluster_congestion.png``) shows the demand around the SRAM columns and
in the spine next to the center's edges, where the tile queues and the
dispatch registers sit, with the spine's gcells at about 60% on average and
75 gcells at 100%.

Timing at global route was -118 ps (TNS -0.79 ns). The worst paths ran
from ``upd_valid`` through seven gates to ``upd_ready``, ``frame_closed``
and ``ray_ready`` (-118, -97 and -91 ps), and from one merged reset flop
that drove every tile across the die (-92 to -98 ps). Both were fixed in
the RTL: the late inputs are applied at the last gate (two levels), and
each tile has its own kept reset stages. The 32-bit status counters had
been a 1.9 ns ripple chain with the kit's adder map, which an empty
``ADDER_MAP_FILE`` fixed.

The own cell count, 32,201 against the plan's 15,000 and the limit's
30,000, comes mostly from the interval collector (3,072 queue flops) and
the fact that every payload flop of ASAP7 needs a reset gate. No logic was
added to reach a size and none was cut.

Not run at this stage: hold analysis and the clock tree.
