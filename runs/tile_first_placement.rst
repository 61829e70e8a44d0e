Tile first placement
====================

The tile was scan-swapped, floorplanned at 2:1 and 58% starting utilization
with its grid, globally placed, stitched into two chains and repaired at the
placement stage. Timing is at SS with ideal clocks, 5% derates and 30 ps
setup uncertainty, in the flow's mode (func with scan_en and test_mode free).

Floorplan (RTL 2):

.. code-block:: text

   scan_swap: 8277 flops swapped to SDFHx1
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 167.920 85.040 ) um
   [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 166.806 83.700 ) um
   [INFO IFP-0104] Effective utilization:                0.582

The outline follows the cell area. At 7,970 um2 after the scan swap, it is
168 x 85 um against the plan's 120 x 60 um, which moves the cluster's
floorplan.

=====================  ==============  ==============  ==============  ==============
Figure                 RTL 1           RTL 2           RTL 3           RTL 4
=====================  ==============  ==============  ==============  ==============
die (um)               175.0 x 88.6    167.9 x 85.0    155.8 x 79.0    149.0 x 75.6
starting utilization   58.0%           58.2%           58.1%           58.2%
global place WNS (ps)  -35.6           -42.6           -2.7            +24.4
global place TNS (ps)  -6,033          -1,788          -6.2            0
placed WNS (ps)        +16.2           -7.4            +10.2           +26.8
placed TNS (ps)        0               -38.5           0               0
placed area (um2)      8,129 (54%)     7,658 (56%)     6,666 (57%)     6,077 (57%)
SLVT share             26.8%           26.8%           23.3%           25.4%
=====================  ==============  ==============  ==============  ==============

The RTL 3 and RTL 4 columns come from the scripts as they now stand, which
time the flow with scan_en free, so that scan_en gets its buffer tree (an
earlier RTL 3 run in func mode had left it one net of 8,092 pins).

With RTL 1 the worst paths ran from the ``rst`` port through its fan-out
tree to the context registers, with 16 ps left. With RTL 2 the worst path
is inside the step unit's second stage, 30 cells deep:

.. code-block:: text

   Startpoint: u_step/stage1_cells[8]$_SDFF_PP0_
   Endpoint: u_step/s2_far_offset[53]$_SDFF_PP0_
    948.9   data arrival time
    941.5   data required time
     -7.4   slack (VIOLATED)

With RTL 3 and RTL 4 the worst paths are again the ``rst`` fan-out, into
the step unit's write-back and the ray setup, with 10 to 27 ps left. RTL 3 was placed at a target density
of 0.65 in place of 0.70, after the RTL 2 picture showed the cells packed
towards the pins with bare rows along the west and south-east.

RTL 5, still at 6 contexts (44,824 cells, die 149.0 x 75.6 um), placed at
+29.6 ps with TNS 0. Its worst path runs from the dispatch input register
into the ray queue:

.. code-block:: text

   Startpoint: disp_data_q[25]$_SDFF_PP0_
   Endpoint: u_setup/g_entry[1].stored[24]$_DFF_P_
     29.6   slack (MET)

``signoff run signoff/dda_tile.toml --early`` on the placed database gave
SIGNOFF PARTIAL (lock, placement, exceptions, constrained and sdc passed).
The floorplan script passed all its checks on it, after it had been seen to
fail on a copy with a pin on the west edge, an unconnected cell supply and a
broken chain. That check also found that the cells the timing-driven
placer and the port buffering add have no supply connection, which the
global placement script now makes with ``global_connect``.

The SLVT share, 26.8% against the specification's 28%, leaves little room
for repair after the clock tree.
