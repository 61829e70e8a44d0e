Tile first synthesis
====================

The first synthesis of ``dda_tile`` at full size sets ``CONTEXTS``. The tile
was synthesized with ORFS at the slow corner (``CORNER = WC``), with LVT,
RVT and SLVT cells, an empty adder map, ``SYNTH_ARGS = -noabc`` and the
hierarchy kept, from the RTL with ``CONTEXTS = 8``.

.. code-block:: text

   dda_tile: 62759 cells, 7967 um2
   32045 4.05E+03 dda_context_file$dda_tile.u_contexts
    6061  799.611 dda_step_unit$dda_tile.u_step
    4982  624.214 dda_level_switch$dda_tile.u_level_switch
    3808  486.666 dda_ray_setup$dda_tile.u_setup
    2626  409.538 dda_interval_merger$dda_tile.u_merger
    1706    256.9 dda_macro_bitmap$dda_tile.u_macro_bitmap
    9604   DFFHQNx1_ASAP7_75t_L
      99   ICGx1_ASAP7_75t_R

The count is 2.4 times the plan's 26,000. The context file takes about
4,000 cells a context and the rest of the tile about 30,700, so no value in
the allowed range of 6 to 10 comes near 26,000. The nearest is 6, at about
54,700 cells by that split. Two later syntheses of revised RTL, still at 8
contexts, came down to 48,916 cells, with the context file at 15,698 (about
2,000 a context) and the rest at about 33,200, so 6 contexts would give
about 45,000.

The RTL then took ``CONTEXTS = 6`` (RTL 4), and the tile came to 44,777
cells, close to that estimate and 1.7 times the plan.

=====================  ==========  ==========  ==========  ==========
Figure                 RTL 1       RTL 2       RTL 3       RTL 4
=====================  ==========  ==========  ==========  ==========
CONTEXTS               8           8           8           6
cells                  62,759      59,614      48,916      44,777
area (um2)             7,967       7,365       6,264       5,735
flops                  9,604       8,277       7,946       7,062
context file cells     32,045      not kept    15,698      not kept
step unit cells        6,061       not kept    9,524       not kept
=====================  ==========  ==========  ==========  ==========
