Run 9: release 1.2's changes, tried on the tile and at the cluster's tree stage
===============================================================================

Release 1.1 (ddd8983) is signed off at both levels. This run record covers
the changes made for release 1.2 and the trials that judged them. Its
baseline is ``runs/power_baseline.rst``: release 1.1's power by group and
its hold buffers by class. No layout of this record is signed off at the
cluster level; the cluster trials below ran on release 1.1's tile views and
stopped before the ECO.

What changed
------------

================================  ==============================================  ==========
Change                            Cause                                           Commit
================================  ==============================================  ==========
one set of tile views             the cluster was laid out on one-arc views and   6c9ac44
                                  signed off on two-arc views
tiles clocked 4 buffers later     top registers capturing tile outputs clocked    8d58975
                                  32 to 68 ps after the tile's flops at FF
far register to a nearer leaf     a reach buffer's 129 um input wire made         8d58975
                                  ``u_dispatch.entry_skid[211]`` 49.1 ps late
balance step 28 ps, not 14        each gate and early port register got twice     8d58975
                                  its delay; gated branches 43 ps late (median)
kit hold cells in hold repair     BUFx2 only, a cell for each 15 to 20 ps         f5e9d2c
tile chains one gate at a time    scan hops across gate branches                  0214716
tile hold margins by path kind    15 ps on inputs that keep 104 ps at the top     0214716
tile ECO limits in ps             threshold swaps acted on negative slack only    0214716
ECO pass 3 estimates new nets     new nets read as wires of no length             ae75530
step unit and level switch gated  1,832 tile flops on the free clock              1f838d2
GRT-0183 caught in repair         repair_design stopped in the 3D maze pass       864ca6f
tile inputs at 15 ps again        -7.4 ps of hold at FF on ``disp_data[66]``      4894177
================================  ==============================================  ==========

Tile offset
-----------

``scripts/tile_clock_offset.tcl`` timed release 1.1's final cluster one
corner and mode a session and added a delay to every tile branch in steps
of a quarter of a measured delay stage (22.3 ps at SS, 16.6 at TT, 13.5 at
FF). Every slack that the offset moves was held at release 1.1's worst
(setup +12.2 ps at SS, hold +11.4 ps at SS and +5.2 ps at FF):

====================================================  =============  ==============
Limit                                                 Before offset  Offset at zero
====================================================  =============  ==============
setup, tile outputs into the top, SS (``u_tile1``)    +203.3 ps      181 ps
hold, ``scan_in[0]`` into ``u_tile0``, shift, FF      +70.6 ps       103.3 ps
hold, top into tile inputs, FF (``u_tile6``)          +104.2 ps      156.4 ps
====================================================  =============  ==============

The tree stage adds four buffers (89 ps at SS, 54 ps at FF), where about
1,030 of the tile-output hold buffers became unneeded by the sweep's
estimate and the gain levels off. The chain heads of ``u_tile0`` then keep
14.1 ps of hold at FF in shift mode.

Cluster tree stage
------------------

Each trial started from the same placement, made on the two-arc views
(the first stage that differs from release 1.1's, whose placement read the
one-arc view):

==================================  =========  ========  ========  ===========  =========
Trial                               Hold       Tile-out  Setup     Port skew    Tile0 pin
                                    buffers    chains    (ps)      (ps, worst)  SS (ps)
==================================  =========  ========  ========  ===========  =========
release 1.1 (run 6), one-arc views  3,820      ~400      +29.5     58.1         401.2
two-arc views, reach to a leaf      3,943      406       +16.8     21.3         401.2
and tiles 4 buffers later           3,140      0         +16.8     21.3         495.9
and hold cells, balance at 28 ps    1,621      0         +16.9     19.8         472.3
==================================  =========  ========  ========  ===========  =========

Hold is +5.0 ps in every trial, the margin that the stage repairs to.
Port skew is the port balance's worst register after its last round, on
placement estimates. The hold cells are HB4xp67 (R): 1,569 of them took
the place of 3,140 BUFx2 in the same repair. The reach step moved 13 far
registers to a leaf within 60 um and gave three a buffer of their own;
``u_dispatch.entry_skid[211]`` is no longer among them.

Global route
------------

The tree stage's output stopped the global-route stage twice, in the
router's 3D maze pass:

.. code-block:: text

   [ERROR GRT-0183] Net net20287: heap underflow during 3D maze routing.
   Error: grt.tcl, 32 GRT-0183
   [ERROR GRT-0187] In 3D maze routing, type 1 node shift, cnt_n1A1 is 1.
   Error: grt.tcl, 57 GRT-0187

The first came in repair_design's incremental route, on a 200 um net
across the SRAM columns that the first route had placed; it came again
with the critical-net ordering left out, and not without the
resistance-aware layer assignment, whose first route read -241.7 ps of
setup against -32.6 ps. The stage now repairs on placement estimates
when the incremental route stops (864ca6f); in the trial that took 116
buffers for 85 slew misses and 24 hold buffers.

The second came in the full second route, at its twelfth extra
iteration. Two retries failed: perturbed capacities
(``set_global_routing_random -seed 7 -capacities_perturbation_percentage
10``) abort the router in ``perturbCapacities`` (a vector index out of
range, signal 6), and a 30% layer adjustment in place of 25% stopped at
the twenty-fourth extra iteration:

.. code-block:: text

   [ERROR GRT-0171] Invalid index for position (698, 176).
   Error: grt.tcl, 80 GRT-0171

The retry was taken out again (f2f292a); the stage stops on such an error.
Release 1.1's placement routed with the same options, so the cause lies in
what changed at the tree stage; it was not found.

ECO, third pass
---------------

On release 1.1's third-pass input, the pass now reads the routed SPEF over
placement estimates, which stand only on the nets that its repairs make:

================================  ============  ============
                                  Before        After
================================  ============  ============
wire on the 28 new nets, repair   0 fF          412 fF
wire on them, routed              556 fF        550 fF
path through ``wire34168``        +150.1 ps to  +63.4 ps to
(repair, then routed)             -18.0 ps      +35.3 ps
routed setup, SS                  -18.0 ps      +12.1 ps
================================  ============  ============

It left the same four pins over the slew limit, so the sizing stage stays.

Tile
----

The tile was laid out from the gated RTL with the tile flow of 0214716
(chains stitched one clock gate at a time, hold cells freed, 10 ps on
register paths and 5 ps on inputs and scan hops) in a clean clone at six
threads, and signed off there (``make tile-signoff SIGNOFF_JOBS=8``, no
specification lock beside the clone):

.. code-block:: text

   FAIL  slack        26 of 30 items passed, 132 s
           fail hold/func/FF: -0.007409 ns (at least 0), disp_data[66] to disp_data_q[66]$_SDFF_PP0_/D; 1 of 14263 endpoints miss
   FAIL  record       21 of 22 items passed, 0 s
           fail power_mw: 9.8566, recorded as 11.693 (within 0.234)
   SIGNOFF FAIL dda_tile (not signed off): 26 passed; failed: slack, record; not applicable: lock, macros, antenna, rebuilt, levels, faults

The record check fails because the power has moved from release 1.1's
recorded figure. The hold miss is one input path, which the route stage
repaired to 5 ps on global-route parasitics and which read -9.6 ps once
routed; the ECO's threshold swaps took it to -6.5 ps in the flow's view.
4894177 repairs inputs to 15 ps again, as up to release 1.1, and keeps
10 ps on register paths and 5 ps on scan hops; no layout has been made
with it yet. Every other check passed (DRC, LVS, equivalence, gate-level
runs 20 of 20, mutants 100% with control 95%, IR, clocks, electrical).

==========================  =============  ==============
Tile                        Release 1.1    Run 9
==========================  =============  ==============
synthesized cells           44,717         44,981
flip-flops behind a gate    5,231          6,985
clock gates                 131            141
hold cells (leaf names)     1,874          610
setup at SS                 +13.0 ps       +24.3 ps
hold at FF                  +3.3 ps        -7.4 ps
cell area                   6,436 um2      6,421 um2
IR drop (worst rail)        0.493%         0.315%
clock slew at TT            33.8 ps        39.2 ps
power, peak workload        11.69 mW       9.86 mW
power, idle                 5.38 mW        1.30 mW
==========================  =============  ==============

Power by group, in mW, at the peak workload (the sign-off's table) and
idle (``make power-idle`` with this tile under release 1.1's cluster
netlist, whose ports it keeps):

====================  ========  ========  ========  ========
Group                 Peak 1.1  Peak 9    Idle 1.1  Idle 9
====================  ========  ========  ========  ========
clock network         3.129     2.981     2.857     0.965
registers             3.860     2.763     2.317     0.118
clock gates           0.055     0.067     0.045     0.048
hold buffers          0.054     0.019     0.000     0.000
combinational logic   4.595     4.026     0.164     0.168
total                 11.693    9.857     5.383     1.299
====================  ========  ========  ========  ========

With the top and SRAMs of release 1.1 and eight such tiles, the cluster
would draw about 128.3 mW at the peak workload (142.94 mW) and 38.98 mW
idle (71.66 mW); neither is a sign-off figure. The 610 hold cells are
HB4xp67 cells, each on its own, 350 behind a port and 260 behind a
register (94 on scan hops).

Not done
--------

- No cluster layout of this record got past its global route, and none
  was signed off. The cluster trials read release 1.1's tile views, not
  the gated tile's. The tree stage's port-register skew and hold cells are
  placement estimates; the routed figures and the margins that release
  1.2 must keep (setup +12.2 ps at SS, hold +11.4 ps at SS and +5.2 ps at
  FF, port skew at most 45 ps) are not known yet.
- The second global route of the cluster trial stopped in the router
  (GRT-0187, then GRT-0171 on the retry), and its cause was not found.
  The next cluster layout starts from the gated tile's views, so its
  placement and tree differ from the trial's.
- The tile with the input margin of 15 ps (4894177) was laid out once
  more from its floorplan, in a clean clone of 1ecf368 that took the
  first layout's synthesis, at eight threads: detailed route setup +20.1 ps and hold -2.0 ps in the
  flow's view, after the ECO's 16 hold swaps +20.1 ps and +4.9 ps, with
  622 hold cells. Its sign-off was not run.

- The scan hops of the top (374 chains at the tree stage) part in the
  trunk's delay buffers or the root's delay chain; ordering the top's
  chains by tree topology was not tried.
- The top's port inputs carry the derates of both clock paths with no
  common-path credit (a 40 ps gap at FF); placing input registers on the
  early side of the port window was not tried.
- The top's hold buffers were counted at the tree stage only.
