Tile first route
================

The RTL 3 tile (8 contexts) was routed from its clock tree database on M2 to
M6, with the clock on M4 to M6. The first global route, at the stock layer
adjustment of 0.3, overflowed along the pin edge:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:21 usage:22 overflow:1
   	bbox = (62.1300, 76.3800) - (62.7000, 76.9500) on Layer -
   [WARNING GRT-0704] Try reduce the layer adjustment from 30.000002% to 23%
   [ERROR GRT-0116] Global routing finished with congestion.

The 51 overflowing cells lay at the west end of the pin span, where the
dispatch and return buses fan out sideways from the north edge into the
tile. At an adjustment of 0.2 the global route had no overflow. Repair on
its parasitics left setup at -6.3 ps (a context's voxel clock gate enable)
and hold met with 122 buffers.

Detailed routing converged as follows before the run was stopped to free
cores for the RTL 5 route:

=========  ==========
Iteration  Violations
=========  ==========
0          16,148
1          2,187
2          1,372
3          55
4 to 6     5, 4, 4
=========  ==========

RTL 5 (6 contexts) then went through the make flow from synthesis to
detailed route. Global-route repair left setup at +1.0 ps with 75 hold
buffers, and the router converged to no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15997.
   [INFO DRT-0199]   Number of violations = 1843.
   [INFO DRT-0199]   Number of violations = 0.

Timed on OpenRCX parasitics read back from SPEF, in the flow's mode with
both corners loaded:

.. code-block:: text

   worst slack max 11.4
   worst slack min 9.4
   tns max 0.0
   Design area 6716 um^2 63% utilization.
   Startpoint: rst (input port clocked by clk)
   Endpoint: u_contexts/g_context[0].u_brick_gate/u_icg
   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_macro_bitmap/g_word[4].g_byte[2].value[4]$_DFF_P_

The route script's own closing report had read the timer before the
extracted parasitics were loaded, and so repeated the global-route figures.
It now writes the SPEF and reads it back. Not yet run on this layout: fill,
GDS, sign-off timing per mode and corner, the power grid and IR checks.
