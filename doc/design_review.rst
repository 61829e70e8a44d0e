Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it, and a second time by reading the plan and
the requirements alone. Each finding below came with a failing case. The
specification and the interface document carry the fixes. The last column
names the bench run (``+test=NAME`` of ``tb/dda_cluster_tb.sv``), flow run or
script that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``ray_valid`` held high from reset. Dispatch counted only contexts, so
       rays reached a busy setup faster than it took them, were lost, never
       returned their credit, and no frame could open afterwards.
     - serious
     - A 2-entry ray queue per tile with its own dispatch credit. Dispatch
       sends only to a tile that holds a context credit and a queue credit.
     - ``+test=flood``: every ray ID gets its last record; queue overflow
       assertion in ``dda_ray_setup``
   * - R2
     - A sequential setup of 24 cycles per ray caps the cluster near 4.4
       steps per cycle on a scene of about 14 steps per ray.
     - serious
     - Setup is pipelined with one multiplier per axis and takes a ray every
       8 cycles or better. A miss sends its record at the slab clip and
       takes no context.
     - ``+test=sustained`` and its figure
   * - R3
     - A context that powers up live keeps its clock gate closed, so its
       synchronous reset never acts, and it steps a garbage ray.
     - serious
     - Only payload flip-flops are gated. Every gate's enable is ORed with the
       local reset, and the reset's minimum length counts the gate's cycle.
     - four-state Icarus run after reset; gate-level bench runs from random
       and all-ones starts; ``+test=resets``
   * - R4
     - Two pool beats for the two halves of one word, back to back: the
       second read comes before the first write, and the first half is
       lost. A burst into one bank needs two port cycles a beat.
     - serious
     - The update writer takes one beat at a time and does read, merge and
       write before the next, with ``upd_ready`` low meanwhile. BIST starts
       only outside a frame on an idle cluster.
     - ``+test=frames`` (back-to-back beats to one word, both halves, one
       bank burst) and ``+test=bist``
   * - R5
     - A one-cycle gap in ``upd_valid`` let a ray in between two beats, and
       it then read new bitmaps with old bases.
     - serious
     - One registered frame state at the center. The frame opens on
       ``upd_valid``, drains the cluster, and closes only on an end-of-frame
       beat. ``ray_ready`` stays low until then.
     - ``+test=frames`` (gap inside a frame with ``ray_valid`` high, both
       valids rising together)
   * - R6
     - The kit's SRAM models OR a write into the old word and start unknown,
       so cleared bits stay set and March C- fails on good macros.
     - serious
     - The project models all three macros itself, a write replacing the
       word, and names each model in the sign-off configuration.
     - ``+test=bist``; ``+test=frames`` (a frame that clears bits)
   * - R7
     - A sustained scene with 40% of macrocells and 30% of their bricks needs
       about 3,930 bricks against 2,048 slots, and slot numbers wrap.
     - serious
     - The sustained scene is spatially coherent with at most 2,048 bricks,
       and the scene writer refuses a larger draw.
     - ``model/dda_cases.py --refusal-check``, in the model's self-test
   * - R8
     - A pool SRAM is 84 um high and blocks M1 to M4, so a spine across the
       center keeps only M6, short of tracks for about 1,090 signals.
     - serious
     - The spine ends at the center's two edges. Only the bank buses (about
       620 signals) cross the SRAM region, on M6.
     - global route of the cluster's first placement, overflow map in
       ``runs/``
   * - R9
     - At 11 or 12 contexts the scaled throughput target reaches 94% of the
       step units' ceiling and passes the interval port's.
     - serious
     - ``CONTEXTS`` is chosen within 6 to 10 from the first synthesis.
     - run record of the first synthesis; ``+test=sustained``
   * - R10
     - A pool read comes about once per 5 steps, so the peak run reads 1.5
       pool banks a cycle against the 4 of the requirement's peak.
     - moderate
     - SRAM power enters at the full-access figures, and the per-instance IR
       script adds the top memory path at one read per bank per cycle, marked
       as an estimate.
     - per-instance IR report
   * - S1
     - After a loaded scene, BIST overwrites every SRAM while the macrocell
       bitmap copies keep the old scene. The next ray enters a macrocell
       marked occupied, reads the March background as its brick bitmap and
       reports empty space with no error.
     - serious
     - The start of BIST clears the macrocell bitmap in every tile, as a core
       reset does, and the interface states that a full frame must follow.
     - ``+test=bist``: rays straight after BIST on a loaded scene
   * - S2
     - An axis-parallel ray has an infinite inverse direction. The slab test
       gives ``0 * inf``, and a saturated fixed-point crossing time can wrap
       when several steps are added.
     - serious
     - An axis whose inverse direction is 4096 or more is static: it is
       tested by its origin cell and never crosses. All other crossing
       arithmetic is exact in 32 bits and cannot wrap.
     - ``+test=edges`` (axis-parallel rays, origins on grid planes)
   * - S3
     - A ray ends in empty space after its last interval. It was not defined
       which record carries ``last``, so a consumer waiting for it could
       wait forever.
     - serious
     - Exactly one record per ray has ``last`` set, and it is the ray's last.
       An interval that closes before the ray ends goes out at once with
       ``last`` clear, and the ray ends with an empty record.
     - every bench run (per-ray record lists); model self-test
   * - C1
     - At FF the top's registers that capture tile outputs clocked 32 to
       68 ps after the tile's flip-flops, since each tile was balanced on
       its clock pin's late arrival at SS against the top's mean. Hold
       repair put about 1,050 buffers on the tile outputs of the routed
       cluster (release 1.1).
     - minor
     - Each tile branch gets four more tree buffers (89 ps at SS, 54 ps at
       FF). The offset stays below the 103 ps at which the hold of
       ``scan_in`` into ``u_tile0``'s chain heads would fall under its
       release margin in shift mode at FF. That limit was read on the views
       before C2, which were 23 ps optimistic there; on C2's views those
       few ``scan_in`` paths take hold repair at the top.
     - ``scripts/tile_clock_offset.tcl`` (slacks by offset, each corner);
       ``scripts/hold_buffers.tcl`` (tile-output chains); sign-off slack
   * - C2
     - The tile's timing views gave each input's setup and hold constraint
       without the derates, which ``write_timing_model`` leaves out, and at
       the limit's input slew. With the tiles clocked later (C1), the top's
       hold of ``scan_in`` into ``u_tile0``'s chain heads read +14.4 ps at FF
       in shift mode by the views and -8.5 ps flat.
     - minor
     - The views' session times each input again with the derates, hold at
       a 5 ps edge and setup at the limit's slew, and raises the model's
       constraint where it is smaller. The cluster is laid out against the
       raised constraints.
     - ``scripts/flat_timing.py`` (hierarchical against flat slack);
       ``tests/views/test_timing_views.tcl`` (the rewrite and its stops)
   * - C3
     - The tile's timing views were written with the clock pin at 0 ps of
       slew, where the cluster's tree gives the tiles' clock pins 24 to
       27 ps at SS, and with one setup and one hold value for each input,
       taken at the limit's slew and at a 5 ps edge. On release 1.2's
       layout, flat timing read ``u_tile5/scan_out[0]`` to
       ``scan_out[10]`` 12.6 ps later than the views (the views were the
       optimistic side), and setup into tile inputs 11 to 25 ps better.
     - minor
     - The views are written at four clock slews and merged: clock-to-output
       by clock slew and load, hold and setup by clock slew and input slew.
       On release 1.2's layout the largest difference fell from 24.6 ps to
       9.4 ps with setup tables alone; hold tables were added for that
       9.4 ps, a hold into ``u_tile3`` taken at the 5 ps edge.
     - ``scripts/flat_timing.py`` (hierarchical against flat slack);
       ``tests/views/test_timing_views.tcl`` (the merge and its stops)
   * - C4
     - The cluster flow's routed stages read the constraints before any
       wire, so the port budgets' reference register was taken from
       wire-less clock arrivals: in release 1.2's layout 13.5 ps below the
       SS mean once the wires were read. The flow read every path from an
       input that much shorter than the sign-off: paths from ``upd_data``
       read about +20 ps in the flow's last stage and +6.1 ps at sign-off.
     - minor
     - The global-route, ECO and sizing stages read the constraints again
       on their parasitics; in the flow mode the budgets refer to the
       register nearest the SS mean, the sign-off's own, with the minimum
       budgets moved to the safe side of the FF mean. On release 1.2's
       layout the flow then launches ``upd_data[47]`` at 741.5 ps against
       the sign-off's 741.4 ps and reads its +6.1 ps.
     - sign-off slack against the flow's last stage (run record)
