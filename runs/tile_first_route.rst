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

No routed database was written, so extraction, the DRC count and post-route
timing are still to come from the RTL 5 run.
