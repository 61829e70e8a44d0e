Cluster timing fixes in the RTL
===============================

The cluster's first clock tree reached global route at -186 ps setup
(``runs/cluster_clock_tree.rst``). Four placements of the cluster followed,
each on the RTL and flow of the commit named, each with the tile's views
from its signed-off layout (``runs/tile_signoff.rst``). Figures are at SS
with 5% derates and 30 ps uncertainty: placement with ideal clocks and
placement parasitics, the tree with propagated clocks before and after
``repair_timing -setup -setup_margin 40``.

=========  ==============  ==========================================================
Commit     Stage           Worst setup and its cause
=========  ==============  ==========================================================
fd6100e    placement       -135 ps: ``u_dispatch.home`` through the idle status
                           AND across the center into ``u_status_regs.link[0]``
fd6100e    clock tree      -503 ps before repair: the collector's half-register
                           gate enable, after the 16-way select and the round robin
29139ad    placement       -129 ps: the bus register's synchronous reset, merged
                           into its data at the center and carried 300 um
29139ad    clock tree      -273 ps before repair, -24 ps after (with the 40 ps
                           margin): ``upd_valid`` into the update writer's beat gate
d2d3af3    placement       -177 ps: the bus register's reset gate, placed beside
                           the dispatch logic, with the register's own reset
                           stage 300 um away
d2d3af3    clock tree      -329 ps before repair, -29 ps after: the round robin's
                           grant into the bus registers' gate enables
=========  ==============  ==========================================================

Every cause above is one of two kinds. A clock gate sits ahead of its
flops in the tree, so its enable has 150 to 250 ps less than their data,
and an enable that depends on a late port input (``ray_valid`` 450 ps,
``upd_valid`` 500 ps, ``ivl_ready`` 400 ps into the cycle) or on logic
across the 317 um center cannot meet it. And a register that stands far
from its logic needs its reset and its enable from flops beside it.

The fixes, each in the commit named, with the cluster bench passing all
14 items and the sustained figure unchanged at 5.409 steps per cycle:

* fd6100e: ``ray_valid`` left the dispatch entry gate enables; the return
  crossbar registers each tile's hit for its slice gate; the collector's
  halves grant from their own registered count.
* 29139ad: the idle status is registered at the center; the collector
  registers its grant and selects the granted record in the next cycle.
* d2d3af3: the update writer's beat gate opens on ``upd_ready``; the
  collector's output gates leave out ``ivl_ready``; each bus register
  takes its reset through its own stage; the flow sets each bus register
  down between its half's tile columns, as the specification's floorplan
  places it.
* e0332ed: the bus registers' gates open on ``entry_valid[0]`` or
  ``broadcast_valid``; the flow sets each bus flop's reset gate down with
  its flop.
