Run 10: release 1.2 laid out at both levels
===========================================

Run 9 (``runs/run9.rst``) tried release 1.2's changes on the tile and at
the cluster's tree stage, and stopped in the cluster's global route. This
run lays both levels out with the current flow, stage by stage in one
build folder at eight threads, and signs them off. Its baseline is
``runs/power_baseline.rst``.

Tile
----

The tile was laid out from synthesis to its ECO in a clean clone of
1ecf368, whose tile inputs (RTL, tile flow, constraints) are those of this
commit, and the build was taken over here; its views and sign-off ran
here (``make tile-views``, then ``make tile-signoff SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record``, no specification lock beside this checkout).

============================  ========  =========  ============
Stage                         Setup     Hold       Note
============================  ========  =========  ============
placement (ideal clocks)      +8.3 ps
clock tree                    +1.4 ps   +5.0 ps
detailed route                +20.1 ps  -2.0 ps    0 DRC
ECO                           +20.1 ps  +4.9 ps
sign-off, SS / FF             +20.1 ps  +5.3 ps    FF, func
============================  ========  =========  ============

The sign-off ended ``SIGNOFF PASS dda_tile: 28 passed; not applicable:
macros, antenna, rebuilt, levels, faults, record`` (record written, not
compared). Its figures: peak power 9.856 mW (clock network 3.05 mW,
registers 2.76 mW, logic 4.04 mW, leakage 0.15 mW), IR drop 0.316%,
44,981 cells synthesized, cell area 6,422 um2. Hold slack is +18.5 ps at
SS, +11.7 ps at TT and +5.3 ps at FF; setup +20.1 ps at SS.
``scripts/hold_buffers.tcl`` on its ECO database counts 622 hold buffers
in 622 chains of one: 359 behind an input port (the 15 ps that inputs are
repaired to, since the top's arrival at each input is not known to the
tile) and 263 behind a register, of which 95 feed a scan input.

Global route
------------

The stop in run 9's second global route (GRT-0187, then GRT-0171 on a
retry) came in the same session as a stopped incremental route: the
repair's incremental maze pass had stopped with GRT-0183 before it. Split
in two sessions on run 9's tree-stage database (release 1.1's tile
views), in a trial folder at eight threads:

==============================================  ==============  =========
Session                                         Result          Time
==============================================  ==============  =========
first route, repair (GRT-0183, placement        database        21 min
estimates), legalization, ``write_db``          written
new session: ``read_db``, full second route     routed, 0       18 min
                                                overflow
==============================================  ==============  =========

The second route passed the twelfth extra iteration at which it had
stopped, and read setup -44.1 ps and hold -9.2 ps on its parasitics, with
43 pins over the 320 ps slew limit (worst 522.5 ps at ``place20294/A``):
the repair had fallen back to placement estimates. The stage is now two
sessions: ``flow/cluster/grt.tcl`` routes, repairs and writes
``5_1_repair.odb``; ``flow/cluster/grt_route.tcl`` routes every net again
in a new session, writes ``5_1_grt.odb``, and then tries slew repair on the
new route's parasitics once more, keeping the database it wrote if the
router stops again.

Cluster
-------

The cluster ran from synthesis on the tile views above.

Tree stage: 926 hold buffers (554 on functional paths at 20 ps, 372 on
scan hops at 5 ps), setup +6.7 ps and hold +4.9 ps on placement
estimates; the gate balance added 38 buffers, the reach step moved 27 far
registers to a nearer leaf and gave none a buffer of its own, and the port
balance ended at 10.6 ps off the mean after three rounds (684.1 ps at SS,
417.3 ps at FF).

Global route: the first route read setup -11.7 ps and hold -5.6 ps; its
repair passed on global-route parasitics (295 slew misses, 535 buffers;
49 hold buffers). The second route, in its own session, routed with no
overflow; its slew repair then stopped in the router (GRT-0183 on
``net30990``), so the route stands unrepaired with 17 pins over the slew
limit (worst 501.4 ps at ``place27783/A``), left to the ECO.

=====================  ========  ========  ==============================================
Stage                  Setup     Hold      Note
=====================  ========  ========  ==============================================
tree (placement est.)  +6.7 ps   +4.9 ps   926 hold buffers
first global route     -11.7 ps  -5.6 ps   before its repair
detailed route         -80.0 ps  -3.7 ps   0 DRC; TNS -995.2 ps
ECO pass 1             +6.4 ps   +4.7 ps   +10.9 ps before its route; 30 hold buffers
ECO pass 2             +6.4 ps   +5.0 ps   1 hold buffer
ECO pass 3             +6.3 ps   +5.0 ps   40 slew misses, 36 cells
sizing stage           +17.2 ps  +5.1 ps   24 cells sized; +20.4 ps before its route
=====================  ========  ========  ==============================================

Setup and hold are the flow's view (SS for setup, both corners for hold,
mode ``flow``). The detailed route's worst path ran from
``u_update_writer.broadcast_valid`` through the placement buffers
``place21765``, ``place21760`` and ``place21758`` (36 loads) and a chain of
three ``BUFx3`` at 116 to 229 ps of slew to
``u_dispatch.u_bus_east.data_out[12]``, whose gated branch was clocked
122 ps before the launching register (on its own slew buffer). The first
pass's setup repair took it to +10.9 ps with 10 ps in hand, and its route
to +6.4 ps. The sizing stage then repaired setup by sizing cells only with
20 ps in hand (c9a8acd; 10 before), which left +17.2 ps once routed.

Sign-off
--------

``make cluster-signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in this
checkout, the specification's lock beside it (``lock`` 3 of 3 passed):

.. code-block:: text

   SIGNOFF PASS dda_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================================  ==============  ==============
Figure                                      Release 1.1     Run 10
==========================================  ==============  ==============
setup, SS (func)                            +12.2 ps        +18.1 ps
hold, SS                                    +11.4 ps        +12.6 ps
hold, TT                                    +9.9 ps         +10.1 ps
hold, FF                                    +5.2 ps         +5.1 ps
clock skew (sign-off figure)                207.2 ps        98.3 ps
port-register skew, SS                      49.1 ps         32.7 ps
clock slew, TT                              33.9 ps         34.0 ps
peak power, TT, ``test=peak``               142.94 mW       127.87 mW
static IR drop, own (VDD / VSS)             1.335 / 1.411%  1.692 / 1.606%
cell area of the top                        6,864 um2       6,664 um2
wire length                                 1,123,600 um    1,114,769 um
top hold buffers (``hold_buffers.tcl``)     4,212           1,398
of them on tile-output chains               413 chains      0
==========================================  ==============  ==============

Hold at FF is 0.14 ps below release 1.1's: the worst hold path is a scan
hop, which the flow repairs to 5 ps in its own view (``scan_hold_repair 20
5`` and its later rounds); the sign-off read 5.06 ps on it. The worst IR
drop moved from ``u_base0`` to ``clkbuf_3_6_1_clk_regs`` (456.0, 100.2), a
register-tree buffer with 14 loads (61.8 fF) in the first row beside an
SRAM column, where the grid has the fewest straps; it keeps 0.11% to the
1.8% limit.

The final database's hold buffers by class:

.. code-block:: text

   hold_buffers: 1398 buffers in 1377 chains, build/dda_cluster/6_final.odb
   head   register                  883 chains
   head   port                      378 chains
   head   logic                     116 chains
   sink   logic                     966 pins
   sink   register SI               410 pins
   sink   register D                 20 pins
   sink   register SE                 7 pins

Tile clock offset, before and after
-----------------------------------

``scripts/tile_clock_offset.tcl`` timed release 1.1's final cluster
(run 9) and this run's, one corner and mode a session (``BUFFER_STARTS=0``
for this run), and ``scripts/tile_clock_offset.py`` summed them. The gap is
from the tile flop that launches (late: the tile's latest flop, early: its
earliest) to the top register that captures, clock arrival to clock
arrival, in func mode; the slacks are the worst over the eight tiles:

=========================================  ================  ================
                                           Release 1.1       Run 10
=========================================  ================  ================
clock gap to the late tile flop, SS        +58.6 to +90.7    -23.5 to +27.8
clock gap to the late tile flop, TT        +38.3 to +59.6    -19.7 to +12.2
clock gap to the late tile flop, FF        +24.9 to +43.2    -18.9 to +2.8
clock gap to the early tile flop, FF       +60.4 to +78.7    +16.4 to +38.0
setup, tile outputs into the top, SS       +203.3 ps         +51.6 ps
setup, tile outputs into the top, TT       +417.4 ps         +304.6 ps
setup, tile outputs into the top, FF       +535.7 ps         +442.5 ps
hold, tile outputs into the top, SS        +47.8 ps          +56.2 ps
hold, tile outputs into the top, TT        +26.9 ps          +38.3 ps
hold, tile outputs into the top, FF        +11.6 ps          +24.3 ps
hold, top into tile inputs, func, SS       +203.3 ps         +112.5 ps
hold, top into tile inputs, func, TT       +142.3 ps         +67.7 ps
hold, top into tile inputs, func, FF       +104.2 ps         +36.1 ps
hold, ``scan_in`` into chain heads, SS     +169.7 ps         +71.5 ps
hold, ``scan_in`` into chain heads, TT     +106.0 ps         +35.7 ps
hold, ``scan_in`` into chain heads, FF     +70.6 ps          +14.4 ps
=========================================  ================  ================

Hold out of the tiles is taken with the hold buffers in place, so run 10's
figures stand with none on those paths (``hold_buffers.tcl``: no chain
headed by a tile output). Every limit of the offset keeps release 1.1's
margins: the binding one is ``scan_in[1]`` into ``u_tile0``'s chain head in
shift mode at FF, +14.4 ps against +5.2 ps, and the script's largest
further offset for all tiles together is 14.6 ps at SS (0.65 of a delay
stage). Its sweep finds 197 of the top's 1,391 timed hold buffers
unneeded with 10 ps in hand at every corner and mode, and 23 with 20 ps;
the flow leaves them, since each was placed against its own path's miss in
the flow's view.

Power after, beside the baseline
--------------------------------

``make power-breakdown`` and ``make power-idle`` with ``POWER_OUT`` a
folder of its own, on this run's final databases and sign-off tables (the
baseline's are ``runs/power_baseline.rst``, release 1.1). Peak is the
sign-off's run (TT, ``+test=peak``, 8,648.9 to 17,208.9 ns); idle is
``tests/power/idle_tb.sv`` from 2,000.25 to 4,000.25 ns. The peak run by
the project's own method (``make power-peak``) was not run again.

Tile (mW):

===================  ======  ======  =======  =======  =======  =======
Group                Cells   Cells   Peak     Peak     Idle     Idle
                     1.1     run 10  1.1      run 10   1.1      run 10
===================  ======  ======  =======  =======  =======  =======
clock network         1,632   1,740   3.1290   2.9836   2.8567   0.9657
registers             7,063   7,063   3.8601   2.7629   2.3172   0.1184
clock gates             131     141   0.0547   0.0668   0.0446   0.0480
hold buffers          1,874     622   0.0539   0.0195   0.0003   0.0000
combinational logic  34,596  34,815   4.5953   4.0234   0.1644   0.1679
all cells            97,452  96,832  11.6930  9.8562   5.3832   1.3000
===================  ======  ======  =======  =======  =======  =======

Top (mW; the tiles are zero in the top's table):

===================  =======  =======  =======  =======  =======  =======
Group                Cells    Cells    Peak     Peak     Idle     Idle
                     1.1      run 10   1.1      run 10   1.1      run 10
===================  =======  =======  =======  =======  =======  =======
clock network          1,799    1,777   5.1165   5.1651   4.2477   4.3077
registers              8,597    8,597   3.0379   3.0081   1.7338   1.7339
clock gates              122      122   0.0709   0.0709   0.0431   0.0431
hold buffers           4,212    1,398   0.0871   0.0153   0.0006   0.0001
combinational logic   31,195   30,961   3.4988   3.1762   0.0150   0.0115
SRAMs (Liberty)            8        8  22.5845  22.5844  22.5512  22.5512
all cells            309,131  304,697  34.3958  34.0200  28.5914  28.6474
===================  =======  =======  =======  =======  =======  =======

Cluster (mW):

==========================================  ========  ========  =======  =======
Part                                        Peak 1.1  Peak      Idle     Idle
                                                      run 10    1.1      run 10
==========================================  ========  ========  =======  =======
top logic (all groups but the SRAMs)         11.8113   11.4356   6.0402   6.0962
SRAMs, kit Liberty                           22.5845   22.5844  22.5512  22.5512
SRAMs, requirement's full-access estimate    15.0000   15.0000        0        0
eight tiles                                  93.5441   78.8496  43.0653  10.3998
cluster                                     142.9398  127.8696  71.6568  39.0472
==========================================  ========  ========  =======  =======

The tiles give all of the gain: at peak their registers (-1.10 mW a tile,
the gated step unit and level switch) and logic (-0.57 mW); at idle their
registers and clock network (-4.08 mW a tile), with 78 of 7,063 flops
left on the free clock. The top's own logic is 0.38 mW lower at peak
(hold buffers -0.07, logic -0.32) and 0.06 mW higher at idle; its clock
network is 0.05 mW higher at peak, with the tile offset's buffers. SRAM
power is still counted twice (37.58 mW at peak against the requirement's
15 mW), as in the baseline.

The project's own checks
------------------------

``make -k -j2 checks`` on this run's layouts and sign-off folders:

================================  ======  ==================================================
Check                             Result  Figure
================================  ======  ==================================================
model self-test                   pass
four-state outputs, both levels   pass    tile 6 s, cluster 52 s
scan shift                        pass    tile 2 chains, 7,063 flops; cluster 20 chains,
                                          65,101 flops
SLVT share                        pass    tile 25.3%, top 0%
IR drop at each tile, top + tile  pass    at most 0.885% (VDD, ``u_tile1``) against 2.4%
flat timing                       FAIL    func slow and func fast pass; shift slow and
                                          shift fast fail
================================  ======  ==================================================

Flat timing in shift mode at FF reads hold -8.5 ps where the sign-off,
on the tile's views, reads +14.4 ps:

.. code-block:: text

   check  hierarchical      flat  diff ps  start -> hierarchical end | flat end
   hold         0.0144   -0.0085    -22.9  scan_in[1] -> u_tile0/scan_in[1] | u_tile0/u_merger/tile_ivl_data[37]$_SDFF_PP0_/SI over
   hold         0.0168   -0.0068    -23.6  scan_in[0] -> u_tile0/scan_in[0] | u_tile0/u_level_switch/req_valid$_SDFF_PP0_/SI over
   hold         0.0214   -0.0013    -22.7  scan_in[3] -> u_tile1/scan_in[1] | u_tile1/u_merger/tile_ivl_data[37]$_SDFF_PP0_/SI over
   FAIL shift fast: setup 0.8124 ns, hold -0.0085 ns, ... (hold slack -0.0085 ns; 4 of 20 paths differ from the hierarchical slack by more than 10 ps)

The fourth is a setup path, ``u_tile5/scan_out[0]`` to ``scan_out[10]``,
13.8 ps worse flat at FF (12.2 ps at SS, the shift slow miss), with more
than 4.7 ns to spare.

The hold gap is the tile view's. The view gives ``scan_in[1]`` a hold
constraint of 115.0 ps (rise) at FF. The tile timed alone at FF, with the
view's constraints and derates, reads 126.9 ps for the same path's fall
edge; in the flat netlist the same input needs 142 ps after the tile's
clock pin. Two causes were found:

- ``write_timing_model`` leaves the derates out. The tile's FF view written
  with the constraints' 0.95 / 1.05 derates and written again with 1.0
  gave the same 114.97655 and 115.07158 ps for ``scan_in[1]``. The model's
  constraint is therefore the nominal one: the capture clock inside the
  tile is 8.5 ps too early (5% of 170.9 ps) and the data 3 ps too late.
- The view takes each input's constraint at the input slew of its limit
  (45 ps at FF). The top drives ``scan_in[1]`` at 10 ps to the tile's pin,
  so its path inside the tile is faster than the view assumes, which a hold
  check does not allow for.

Before the tiles were clocked four buffers later, these paths kept 70.6 ps
of hold at FF and the gap stayed hidden. The offset sweep of
``scripts/tile_clock_offset.tcl`` read the same views and took 14.4 ps to
be in hand there. The fix belongs in the view (each input's constraints
with the derates, hold at the smallest slew and setup at the largest), and
then in a new cluster layout that repairs against it; neither is made in
this run.

The views fixed, the layout timed again
---------------------------------------

b24baa9 times each input's setup and hold constraint again in the view's
session, with the derates, hold at a 5 ps edge and setup at the limit's
slew, and raises the model's constraint where it is smaller. Written for
this run's tile (``make tile-views``), every one of the 1,440 input
constraints rose: hold by 16 to 29 ps (median 25 ps at FF), setup by 7 to
83 ps at FF (median 13 ps; the most at ``scan_en``, whose fan-out reaches
every flop). ``scan_in[1]``'s hold at FF went from 115.0 to 138.0 ps.

The cluster's sign-off timing on this run's layout, with the new views
(``signoff run signoff/dda_cluster.toml --only slack`` in a folder of its
own):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 103 s
           fail hold/shift/FF: -0.008601 ns (at least 0), scan_in[1] to u_tile0/scan_in[1]; 3 of 21013 endpoints miss, by 0.01614 ns in all

Hierarchical and flat timing now agree on that path (-8.6 and -8.5 ps).
This run's cluster was laid out and signed off on the views before the
fix, so it does not pass against the new ones; the cluster is laid out
again on them from synthesis (run 11).

Run 11's first stages, in this build folder at b24baa9 (not finished when
this record was written; no figure below is signed off):

==========================  =========  ========  ==========================================
Stage                       Setup      Hold      Note
==========================  =========  ========  ==========================================
tree (placement est.)       -4.4 ps    +5.0 ps   1,439 hold buffers, 1 chain from a tile
                                                 output; worst port register 47.4 ps off
                                                 the mean (a gated register, which the
                                                 port balance does not move)
first global route          -20.2 ps   -7.3 ps   repair stopped in the router (GRT-0183 on
                                                 ``_23610_``), done on placement estimates
second route, own session   -108.2 ps  -12.3 ps  0 overflow; its slew repair passed (174
                                                 misses, 268 buffers, routed again)
detailed route              -70.6 ps   -30.2 ps  0 DRC; TNS -1,501 ps; hold worst at
                                                 ``u_update_writer.hold[1]`` (an input
                                                 port's path), then ``u_tile0/scan_in[0]``
                                                 (-29.2 ps), left to the ECO
==========================  =========  ========  ==========================================
