Integration notes
=================

Hangzhou-DDA is delivered as one hard macro, ``dda_cluster``, with the eight
tiles and eight SRAMs inside it. The accelerator places four of them. This
note gives what you need to place, connect, power and time the macro. The
ports and registers are in the interface document.

Hand-off views
--------------

``make views`` writes them under ``build/views/``:

==========================  ================================================
View                        Use
==========================  ================================================
``dda_cluster.gds``         layout, with the tiles' and SRAMs' cells
``dda_cluster.lef``         abstract: outline, pins, obstructions up to M7
``dda_cluster_slow.lib``    timing model at SS, 0.63 V, 100 C
``dda_cluster_fast.lib``    timing model at FF
``dda_cluster.v``           final netlist
``dda_cluster_*.spef``      parasitics per corner
``dda_cluster_func.sdc``,   constraints per mode
``dda_cluster_shift.sdc``
``dda_tile.gds``,           the hardened tile and its abstract, placed eight
``dda_tile.lef``,           times inside the cluster
``dda_tile_*.lib``
``bumps.csv``               bump-to-rail assignment
==========================  ================================================

Each timing view is written in a session with one corner loaded and from a
constraint file without a driving cell, so the clock-to-output of the fast
view is the fast corner's own.

The tile's views are written with the scan controls free, so they carry
the scan arcs as well as the functional ones and serve both modes. A
view's input constraint is a single value, taken at an input slew of
80 ps (SS), 60 ps (TT) or 45 ps (FF). Each data input of the view carries
that slew as its ``max_transition``, so the cluster's repair and sign-off
hold the slew at every tile pin to what the view assumed.

Placement and pins
------------------

The cluster is a 5:1 strip meant to sit between the shader array (north)
and the MLP engine (south). The ray input is on the north edge above the
center, the interval output and the update stream on the south edge below
the center with ``clk`` and ``rst_n``, and the APB port, ``pclk``,
``presetn`` and the scan ports on the west edge. Signal routing uses M1 to M7.
Keep your own signals off M8 and M9 above the macro: they carry the
cluster's power mesh.

Power
-----

VDD and VSS bumps alternate in a checkerboard at 50 um pitch over the whole
macro, the first at (25, 25) um from its lower left corner. ``bumps.csv``
lists each bump with its rail and position. The grid is sized for the peak
workload: static drop stays within 3% per rail at 1.25 times the peak
power, in every tile instance, with these bumps as the only sources.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous to each other.
Every crossing between them is inside the macro. Both resets are
asynchronous inputs, synchronized inside, and must be held for their
minimum lengths (32 ``clk`` cycles, 4 ``pclk`` cycles) with both clocks
running. Port budgets are given against the mean clock arrival at the port
registers: 450 ps on ``ray_*``, 400 ps on ``ivl_*``, 500 ps on ``upd_*`` and
4.0 ns on ``apb_*``.

Test
----

The macro has 20 scan chains (``scan_in[19:0]``, ``scan_out[19:0]``) shifted
at 100 MHz with ``scan_en`` and ``test_mode`` high. Chains 0 to 15 run
through the tiles, two each, 16 to 18 through the top's ``clk`` flip-flops
and 19 through its ``pclk`` ones. Hold ``test_mode`` and ``scan_en`` low in
functional mode. ``test_mode`` bypasses the reset synchronizers, so the
resets act straight from their pins in scan test. Keep ``rst_n`` high for
the whole shift: the shift-mode constraints hold it at 1, so a reset pulse
during the shift is not timed.
