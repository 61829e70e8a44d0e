Tile own checks
===============

The project's own checks were run on the routed tile of commit ec80b38
(``build/dda_tile/6_final.odb`` and its synthesized netlist).

.. code-block:: text

   $ python3 scripts/fourstate.py --top dda_tile build/dda_tile/synth.v
   fourstate: 300 idle cycles done, sending a ray
   fourstate: ray gave its record, 1 queue credits
   FOURSTATE PASS: dda_tile netlist, 8 s

   $ python3 scripts/scan_shift.py --top dda_tile build/dda_tile/6_final.odb
   scan_shift: chain 0 ok
   scan_shift: chain 1 ok
   SCAN SHIFT PASS: 2 chains, 7063 flops, 202 s

   $ python3 scripts/slvt_share.py build/dda_tile/6_final.v
   PASS build/dda_tile/6_final.v: 10720 SLVT of 48598 cells, 22.1% (limit 28.0%); RVT 26121, LVT 11757

Each check was seen to fail on a bad input before. The four-state run
failed on a tile whose context live flop sat behind its clock gate with an
enable that left out the reset (the R3 case of the review), the scan run on
a tied scan input, a held test enable and an inverted flop clock, and the
SLVT count on a netlist with half its cells SLVT and on one with no cell.

Not run on the tile: flat timing and the per-instance IR sum, which need the
routed cluster.
