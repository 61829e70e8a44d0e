Tile slew ECO and grid
======================

The second sign-off run of the routed tile failed only the slew limit at SS
and the VSS drop. The slew miss was closed by an ECO stage on the routed
database, and the grid was then changed for the drop.

Slew
----

All 40 pins over the limit lie on one net, ``u_contexts/_10687_``, driven by
an INVx1 (``u_contexts/_15595_``) with 39 loads over 20 x 10 um:

.. code-block:: text

   fail slew/func/SS: 40 pins over; worst u_contexts/_16806_/B 0.4038 ns (at most 0.32)
   u_contexts/_15595_/Y                    0.320000    0.402256   -0.082256 (VIOLATED)

The inverter's input is ``wb_context[3]`` of the context file, which the
step unit ties low, since six contexts need only three bits of that port.
The tile is synthesized with its hierarchy kept, so the constant is not
folded into the context file's write-back decode. The inverter fans a
constant 1 out to 39 AND gates, and its input also reaches seven OR gates.

The timer sees the inverter's output as a constant, and ``repair_design``
passes over every driver whose output is constant. On the final database
with placement parasitics, the net is over the limit and the repair changes
nothing:

.. code-block:: text

   probe: _15595_/Y sim value 1, A 0
   u_contexts/_15595_/Y                  320.0  367.4  -47.4 (VIOLATED)
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
       final |     +0.0% |       0 |       0 |             0 |         0

The slew check lists the same 40 pins before and after, and the cell stays
an INVx1. The margin of 25% in the route stage therefore could not help.

The ECO stage (``flow/tile/eco.tcl``, ``make tile-eco``) reads
``6_final.odb`` with the route stage's extracted parasitics, finds every
driver other than a tie cell whose output the timer holds constant, and
sizes up those whose net is above 240 ps at SS. It takes a larger drive only
where the new cell's signal pins have exactly the shapes of the placed one
and it fits in place once the fill is removed, so the routed wires still
land on its pins and no net is routed again. INVx2_ASAP7_75t_SL has the pins
of INVx1 and is one site wider, which the fill gave up. The stage then
fills, writes ``6_eco.odb``, DEF and netlist, and streams ``6_eco.gds``:

.. code-block:: text

   eco: 40 slew or capacitance violations before
   eco: 2 gates drive a constant
   eco: u_contexts/_15595_ INVx1_ASAP7_75t_SL to INVx2_ASAP7_75t_SL in place, 403.8 ps to 209.2 ps
   eco: 1 cells resized
   eco: 0 slew or capacitance violations after
   worst slack max 6.2
   worst slack min 8.6

The first version of the stage ran an incremental global route and a
detailed route of the two changed nets. The router assigned tracks again to
all 359,120 wire pieces of the tile and stood at 570,151 violations a third
of the way through its first pass, so it was stopped. The earlier post-route
repair, which grew to 1.48 million markers, most likely met the same
behaviour.

The sign-off configuration now reads ``6_eco.odb`` and ``6_eco.gds``, with a
``[frozen]`` table against ``6_final.odb`` that holds the ports, logic,
clock tree, pins, pin order and outline.

``signoff run signoff/dda_tile.toml --record --out build/signoff/dda_tile
-j 4`` on the ECO database took 26 minutes. Slew now passes in both modes
at every corner, and the frozen check counts one resized cell, no moved or
added cell and no rerouted net:

.. code-block:: text

   pass slew/func/SS 0 pins over; worst u_setup/_5425_/A 0.2624 ns (at most 0.32)
   pass slew/func/FF 0 pins over; worst u_setup/_5425_/A 0.268 ns (at most 0.32)
   pass logic 0 changes
   fail drop/VSS 0.60529 % (at most 0.6), 4.24 mV at clkbuf_leaf_64_clk_regs (107.73, 39.96)
   SIGNOFF FAIL dda_tile (not signed off): 25 passed; failed: electrical; open: ir

The only failed item was the pending row of the slew miss, which was still
listed when the run started. With the row removed, a second run on the same
database ended in:

.. code-block:: text

   SIGNOFF OPEN dda_tile (not signed off): 26 passed; open: ir

=====================  ==================  ==================
Figure                 before the ECO      after the ECO
=====================  ==================  ==================
slew over the limit    40 pins (SS)        none
worst slew, SS (ps)    403.8               262.4
setup, sign-off (ps)   +6.2 (SS)           +6.2 (SS)
hold, sign-off (ps)    +9.2 (FF)           +9.2 (FF)
port skew (ps)         12.4                12.4
VSS drop               0.605%              0.605%
VDD drop               0.551%              0.551%
router violations      0                   0
cell area (um2)        6,691.8             6,691.8
=====================  ==================  ==================

IR drop
-------

The VSS drop of 0.605% (4.24 mV) lies in a broad area over the east half of
the tile, from about 70 to 140 um and in the middle rows, where even the
best-fed cells of each 5.4 um window drop 2 to 2.6 mV. The M7 straps are fed
over their full length, so the drop lies below M7: along the M5 straps,
whose M6 crossings were 10.8 um apart, and in the V5 and V6 cuts at those
crossings. The clock leaf buffers add about 1.5 mV on their own rails.

Sign-off's own drop script was run again on the routed tile with the grid
rebuilt by ``pdngen`` from a changed grid script, at the same instance powers
and sources. The new straps overlap signal wires there, so these figures
judge the grid alone:

=====================================  =========  =========
Grid (M5 and M6 straps)                VSS drop   VDD drop
=====================================  =========  =========
M5 0.12 at 5.4 um, M6 0.16 at 10.8 um  0.605%     0.551%
M6 0.288 wide                          0.50%      not run
M5 0.216 wide                          0.44%      not run
M5 at 2.7 um                           0.40%      not run
M6 at 5.4 um                           0.35%      0.35%
=====================================  =========  =========

M6 at the pitch of M5 gives the lowest drop, takes about 8% of M6's tracks
(M6 carries 4.3 mm of the 235 mm of signal wiring) and leaves M5 and the
pins as they were. A denser or wider M5 would remove pin slots on the
north edge. The grid script was changed to M6 straps every 5.4 um.

The tile was then rebuilt from the routed tile's netlist with the new grid,
in a build folder of its own, so that the signed-off database stayed in
place. The pins kept their 565 slots for 480 ports, and placement and the
clock tree came out as before (setup +15.6 ps after placement, +15.3 ps and
hold +14.4 ps after the tree, with the same three balancing rounds). The
global-route repair inserted 16 buffers in 10 nets and 116 hold buffers,
and the router converged to no violation in five passes:

.. code-block:: text

   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-0038] Inserted 16 buffers in 10 nets.
   [INFO RSZ-0032] Inserted 116 hold buffers.
   [INFO DRT-0199]   Number of violations = 16207.
   [INFO DRT-0199]   Number of violations = 2204.
   [INFO DRT-0199]   Number of violations = 78.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 6.7
   worst slack min 8.6

The ECO stage found the same inverter on the rebuilt tile and sized it in
place:

.. code-block:: text

   eco: u_contexts/_15595_ INVx1_ASAP7_75t_SL to INVx2_ASAP7_75t_SL in place, 407.8 ps to 216.2 ps
   eco: 0 slew or capacitance violations after

Sign-off's drop script, run on the rebuilt tile's ECO database with the
instance powers of the sign-off run above, gave:

.. code-block:: text

   VSS  Worstcase IR drop: 2.46e-03 V  Percentage drop  : 0.35 %
   VDD  Worstcase IR drop: 2.48e-03 V  Percentage drop  : 0.35 %

Not run
-------

The rebuilt tile has had no sign-off run, so its drop figures above are
estimates: cells that the rebuilt route added or renamed got no power. The
scan shift simulation, flat timing with the cluster and the SLVT share were
not run. ``make tile-eco`` was not run as such, since the tile's synthesis
stamp no longer matches the design file and make would rebuild the tile
from synthesis; the ECO stage was run by its own command line after its
stamp was written.

