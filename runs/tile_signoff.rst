Tile sign-off with the M6 grid at 5.4 um
========================================

Run: ``signoff run signoff/dda_tile.toml -j 7 --record`` on the tile rebuilt
from its unchanged netlist with ``flow/tile/pdn.tcl`` repeating M6 at M5's
pitch (5.4 um) and the ECO stage, inputs as committed at 52199d8.

Verdict: ``SIGNOFF PASS dda_tile: 27 passed``; not applicable: macros,
antenna (the kit has no antenna rules), rebuilt, levels, goals, faults.

Drop
----

The previous grid, with M6 every 10.8 um, dropped 0.605% on VSS against
the specification's 0.6% (``runs/tile_eco.rst``). With M6 every 5.4 um:

.. code-block:: text

   drop/VDD | 0.35329 % (at most 0.6), 2.47 mV at clkbuf_2_3_0_clk (104.382, 44.55)
   drop/VSS | 0.35043 % (at most 0.6), 2.45 mV at clkbuf_leaf_68_clk_regs (98.118, 43.74)
   total    | 11.87 mW on the run test=peak, mode func, corner TT

Timing
------

Worst of func and shift at SS, TT and FF:

.. code-block:: text

   setup/func/SS  | 0.00671 ns, u_setup/phase[4]$_SDFFE_PP0P_/QN to u_setup/g_axis[1].u_axis/work[6]$_SDFFE_PP0P_/D
   hold/func/FF   | 0.007317 ns, disp_data[54] to disp_data_q[54]$_SDFF_PP0_/D
   slew/func/SS   | 0 pins over; worst u_setup/g_axis[0].u_axis/_1415_/A 0.259 ns (at most 0.32)

The denser M6 takes routing tracks from the signals, but the route stayed
clean, and sign-off setup is +6.7 ps against +6.2 ps on the old grid with
the same netlist. Hold at FF is +7.3 ps inside the tile; flat timing
reads hold inside a block a few ps worse than the block alone, which the
cluster's flat timing run checks.
