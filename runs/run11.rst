Run 11: the cluster laid out on the fixed tile views
====================================================

Run 10's cluster (``runs/run10.rst``) was laid out and signed off on tile
views whose input constraints left out the derates; on the fixed views
(b24baa9) its sign-off reads hold -8.6 ps at FF in shift mode. This run
lays the cluster out again from synthesis on those views, stage by stage
in one build folder at eight threads. The tile is run 10's layout; only
its views were written again (byte for byte the same by the current
script at SS, TT and FF).

Stages
------

Setup and hold are the flow's view (SS for setup, both corners for hold,
mode ``flow``):

==========================  =========  ========  ==========================================
Stage                       Setup      Hold      Note
==========================  =========  ========  ==========================================
tree (placement est.)       -4.4 ps    +5.0 ps   1,439 hold buffers, 1 chain from a tile
                                                 output; worst port register 47.4 ps off
                                                 the mean
first global route          -20.2 ps   -7.3 ps   repair stopped in the router (GRT-0183 on
                                                 ``_23610_``), done on placement estimates
second route, own session   -108.2 ps  -12.3 ps  0 overflow; its slew repair passed (174
                                                 misses), routed again
detailed route              -70.6 ps   -30.2 ps  0 DRC; TNS -1,501 ps
ECO pass 1, first try       +9.8 ps    +5.0 ps   before its route; -98.2 ps after it
                                                 (stopped, see below)
ECO pass 1                  -13.2 ps   +4.0 ps   +8.7 ps before its route; 1 clock stage
                                                 taken out, 1 port clock edit, 136 cells
                                                 sized, 33 hold buffers; 0 DRC
ECO pass 2                  -13.2 ps   +5.0 ps   4 hold buffers; 0 DRC
ECO pass 3                  -10.2 ps   +5.0 ps   +5.9 ps before its route; 14 slew buffers
                                                 in 15 nets; 0 DRC
sizing stage                +17.4 ps   +5.0 ps   5 cells sized for slew, 1 hold cell one
                                                 size smaller (below), 53 cells changed;
                                                 0 DRC
==========================  =========  ========  ==========================================

Three faults of the ECO stages
------------------------------

**Hold buffers read as wires of no length.** The first pass repaired hold
on the routed SPEF alone, so each hold buffer's new net had no wire in the
timer. ``hold31195`` (HB4xp67) on ``ivl_ready``'s fan-out sat 53 um from
its load; the pass read setup +9.8 ps before its route and -98.2 ps on 103
endpoints after it (179.9 ps through the buffer at 146.8 ps of slew).
The run was stopped there. 4da4f3a gives the first pass's hold repair
placement estimates under the SPEF, after its setup repair (its port
balance moves clock pins outside the resizer, which a setup repair under
estimates stops on), and the second pass from its start, as the third
already had. The first pass then inserted 33 hold buffers in place of 45
and read -13.2 ps after its route.

**A clock-slew buffer one stage below a gated leaf.** ``signoff run
--only clocks`` on the first try's second pass read port-register skew
53.7 ps at SS against 50 ps: the 13 ``ivl_data`` registers behind
``clock_slew_728707``, a buffer that the tree stage's clock-slew repair
put below ``clkbuf_3_3_0`` of the collector's output gate and that became
that leaf's only load. The gate's other leaves were 22 to 28 ps late. The
tree stage's repair moves every load of a leaf that is not a trunk onto
one new buffer, which adds a stage; it is unchanged. 4da4f3a takes such a
stage out in the ECO's first pass, for port registers more than 35 ps
late (``lift_late_stages``): the lower buffer is driven from the upper
one's input net. Worst port register: 27.1 ps off the mean before the
first pass's route, 32.2 ps after it.

**An output port's slew stopped the sizing stage.** Its first slew miss
was ``scan_out[1]`` at 387 ps at SS, a port, which the stage looked up as
a pin (STA-2200). The port's buffer ``output546`` (BUFx2) sat 118 um from
its pin. 47ca50c sizes the driver of a port's net: BUFx5 in four rounds
(387, 323, 297, 295 ps against the stage's 290 ps target).

Sign-off of the sizing stage's layout
-------------------------------------

``make cluster-signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on that
layout:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 209 s
           fail setup/func/SS: -0.002789 ns (at least 0), upd_valid to u_update_writer.state[3]$_DFF_P_/D; 1 of 21016 endpoints miss, by 0.002789 ns in all
   SIGNOFF FAIL dda_cluster (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The flow read +12.5 ps on the same path. The port budgets refer to the
register nearest the mean clock arrival (``at_mean_arrival`` of the
sign-off's constraint helper). The flow's sessions hold SS and FF and
take the register nearest the mean at both; the sign-off holds one corner
a session and takes the one nearest the mean at SS alone. The flow's
register (``u_arbiter.gen_queue[6].gen_ring[0].stored[0]``) sat 13.5 ps
below the SS mean and launched ``upd_valid`` at 726.2 ps; the sign-off's
(``u_collector.gen_queue[0].gen_entry[0].stored[8]``) at 741.4 ps. Every
path from an input is that much shorter in the flow than at sign-off. The
path had +125.4 ps in the sizing stage until its hold repair, which keeps
10 ps of setup in hand in the flow's view, put a second HB4xp67
(``hold31295``) on it; the two hold cells take 228 ps at SS, and the
sign-off read hold at FF +51.9 ps on the path.

The sizing stage now measures that lag (``reference_lag``) and, after its
hold repair, makes hold cells on paths short of setup one size smaller at
a time while hold through each keeps 10 ps, holding paths from inputs to
20 ps plus the lag (``shrink_hold_cells``). On the layout above it changed
``hold29610`` from HB4xp67 to HB3xp67 (setup at ``state[3]`` +40.1 ps,
hold through the cell +32.9 ps, in the flow's view). The port budgets and
the hold repair's own margin are unchanged, so the flow still reads paths
from inputs 13.5 ps short at SS; the step repairs only where hold cells
stand on such a path.

Sign-off
--------

``make cluster-signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on the
final layout, the specification's lock beside this checkout (``lock`` 3
of 3 passed):

.. code-block:: text

   SIGNOFF PASS dda_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================================  ==============  ==============  ==============
Figure                                      Release 1.1     Run 10          Run 11
==========================================  ==============  ==============  ==============
setup, SS (func)                            +12.2 ps        +18.1 ps        +6.1 ps
hold, SS                                    +11.4 ps        +12.6 ps        +6.1 ps
hold, TT                                    +9.9 ps         +10.1 ps        +10.3 ps
hold, FF                                    +5.2 ps         +5.1 ps         +5.0 ps
clock skew (sign-off figure)                207.2 ps        98.3 ps         141.6 ps
port-register skew, SS                      49.1 ps         32.7 ps         32.9 ps
clock slew, TT                              33.9 ps         34.0 ps         38.9 ps
peak power, TT, ``test=peak``               142.94 mW       127.87 mW       128.04 mW
static IR drop, own                         1.335%          1.692%          1.346%
cell area of the top                        6,864 um2       6,664 um2       6,702 um2
wire length                                 1,123,600 um    1,114,769 um    1,121,268 um
top hold buffers (``hold_buffers.tcl``)     4,212           1,398           1,558
of them on tile-output chains               413 chains      0               1 chain
==========================================  ==============  ==============  ==============

Run 10's figures were signed off on the views before b24baa9 and do not
hold against the current ones (``runs/run10.rst``).

Three margins come out below release 1.1's:

- Setup at SS, +6.1 ps: ``upd_data[47]`` to ``u_update_writer.beat[47]``
  and five more paths from ``upd_data``. The flow reads every path from
  an input 13.5 ps longer in slack than the sign-off (the reference
  register above), so these read about +20 ps in the sizing stage, at its
  margin; the step that makes hold cells smaller does not give paths from
  inputs the extra 13.5 ps it means to (the script reads the endpoint for
  the start).
- Hold at SS, +6.1 ps: a scan hop, ``u_mbist.mismatch[4]`` to
  ``u_return_xbar.gen_word[0].base_stored[7]/SI``; the flow repairs scan
  hops to 5 ps in its own view (``scan_hold_repair 10 5``).
- Hold at FF, +5.0 ps (5.03 ps): the same kind of scan hop.

The final database's hold buffers by class:

.. code-block:: text

   hold_buffers: 1558 buffers in 1505 chains, build/dda_cluster/6_final.odb
   head   register                  954 chains
   head   port                      381 chains
   head   logic                     169 chains
   head   dda_tile output             1 chains
   sink   logic                    1124 pins
   sink   register SI               414 pins
   sink   register D                 21 pins
   sink   register SE                18 pins
   sink   fakeram7_128x64 input       1 pins
   sink   dda_tile input              1 pins

Tile clock offset, before and after
-----------------------------------

``scripts/tile_clock_offset.tcl`` on this run's final cluster, one corner
and mode a session, and ``scripts/tile_clock_offset.py`` over them, as in
run 10 (worst over the eight tiles; gaps in ps, clock arrival to clock
arrival, func mode):

=========================================  ================  ================
                                           Release 1.1       Run 11
=========================================  ================  ================
clock gap to the late tile flop, SS        +58.6 to +90.7    -26.5 to +17.9
clock gap to the late tile flop, TT        +38.3 to +59.6    -23.7 to +3.8
clock gap to the late tile flop, FF        +24.9 to +43.2    -23.7 to -5.3
clock gap to the early tile flop, FF       +60.4 to +78.7    +11.6 to +30.0
setup, tile outputs into the top, SS       +203.3 ps         +69.0 ps
setup, tile outputs into the top, TT       +417.4 ps         +336.2 ps
setup, tile outputs into the top, FF       +535.7 ps         +474.9 ps
hold, tile outputs into the top, SS        +47.8 ps          +52.8 ps
hold, tile outputs into the top, TT        +26.9 ps          +35.6 ps
hold, tile outputs into the top, FF        +11.6 ps          +23.6 ps
hold, top into tile inputs, func, SS       +203.3 ps         +96.3 ps
hold, top into tile inputs, func, TT       +142.3 ps         +42.0 ps
hold, top into tile inputs, func, FF       +104.2 ps         +13.2 ps
hold, ``scan_in`` into chain heads, SS     +169.7 ps         +108.6 ps
hold, ``scan_in`` into chain heads, TT     +106.0 ps         +50.8 ps
hold, ``scan_in`` into chain heads, FF     +70.6 ps          +21.8 ps
=========================================  ================  ================

Every limit of the offset keeps release 1.1's margins (the binding one is
hold into ``u_tile3``'s inputs in func mode at FF, +13.2 ps against
+5.2 ps; the script's largest further offset for all tiles together is
12.7 ps at SS). One chain of one hold buffer starts at a tile output. The
sweep finds 300 of the top's timed hold buffers unneeded with 10 ps in
hand at every corner and mode; the flow leaves them.

Power after, beside the baseline
--------------------------------

``make power-breakdown`` and ``make power-idle`` with ``POWER_OUT`` a
folder of its own, on this run's final databases and sign-off tables
(idle: ``tests/power/idle_tb.sv`` from 2,000.25 to 4,000.25 ns, with the
cluster's extracted SPEF, which is the typical one). The tile is run 10's
layout, so its tables are run 10's (``runs/run10.rst``): 9.856 mW at peak,
1.300 mW idle.

Top (mW; the tiles are zero in the top's table):

===================  =======  =======  =======  =======  =======  =======
Group                Cells    Cells    Peak     Peak     Idle     Idle
                     1.1      run 11   1.1      run 11   1.1      run 11
===================  =======  =======  =======  =======  =======  =======
clock network          1,799    1,816   5.1165   5.3111   4.2477   4.4576
registers              8,597    8,597   3.0379   3.0051   1.7338   1.7338
clock gates              122      122   0.0709   0.0708   0.0431   0.0430
hold buffers           4,212    1,558   0.0871   0.0160   0.0006   0.0001
combinational logic   31,195   31,031   3.4988   3.1987   0.0150   0.0107
SRAMs (Liberty)            8        8  22.5845  22.5844  22.5512  22.5512
all cells            309,131  304,858  34.3958  34.1861  28.5914  28.7963
===================  =======  =======  =======  =======  =======  =======

Cluster (mW):

==========================================  ========  ========  =======  =======
Part                                        Peak 1.1  Peak      Idle     Idle
                                                      run 11    1.1      run 11
==========================================  ========  ========  =======  =======
top logic (all groups but the SRAMs)         11.8113   11.6017   6.0402   6.2451
SRAMs, kit Liberty                           22.5845   22.5844  22.5512  22.5512
SRAMs, requirement's full-access estimate    15.0000   15.0000        0        0
eight tiles                                  93.5441   78.8496  43.0653  10.3998
cluster                                     142.9398  128.0357  71.6568  39.1961
==========================================  ========  ========  =======  =======

The top's clock network is 0.19 mW higher at peak than release 1.1's and
0.21 mW higher at idle: the tile branches' offset buffers and the clock
cells that this run's tree added (1,816 against 1,799); its hold buffers
and logic are 0.37 mW lower at peak.

The project's own checks
------------------------

``make -k -j2`` of the checks on this run's layouts and sign-off folders
(the tile's are run 10's):

================================  ======  ==================================================
Check                             Result  Figure
================================  ======  ==================================================
model self-test                   pass    15 of 15
four-state outputs, both levels   pass    tile 11 s, cluster 95 s
scan shift                        pass    tile 2 chains, 7,063 flops; cluster 20 chains
SLVT share                        pass    tile 25.3%, top 0%
IR drop at each tile, top + tile  pass    at most 0.884% (VDD), 0.779% (VSS) against 2.4%
flat timing                       FAIL    func fast passes; func slow, shift slow and shift
                                          fast fail the 10 ps comparison
================================  ======  ==================================================

Flat timing meets every check with the hierarchical worst slacks (setup
+6.1 ps at SS, hold +5.0 ps at FF, +6.1 ps at SS), so run 10's flat hold
miss in shift mode is gone. It fails its comparison of the 20 worst paths
through the tiles in three of its four runs:

.. code-block:: text

   check  hierarchical      flat  diff ps  start -> hierarchical end | flat end
   setup        0.1515    0.1761     24.6  gen_spine[0].u_return.valid_out$_SDFF_PP0_/QN -> u_tile0/ret_valid | u_tile0/u_level_switch/u_return_gate/u_icg/ENA over
   setup        0.1697    0.1877     18.0  gen_reset[7].u_tile/rst_out$_DFF_P_/QN -> u_tile7/rst | u_tile7/rst_local$_DFF_P_/D over
   setup        4.5147    4.5368     22.1  scan_in[12] -> u_tile6/scan_in[0] | u_tile6/u_level_switch/req_valid$_SDFF_PP0_/SI over
   setup        4.8216    4.8090    -12.6  u_tile5/scan_out[0] -> scan_out[10] | scan_out[10] over
   FAIL func slow: setup 0.0061 ns, hold 0.0061 ns, ... (2 of 20 paths differ from the hierarchical slack by more than 10 ps)
   FAIL shift slow: setup 0.6139 ns, hold 0.0061 ns, ... (5 of 20 paths differ ...)
   FAIL shift fast: setup 0.8116 ns, hold 0.0050 ns, ... (2 of 20 paths differ ...)

All but the last are setup into a tile input, where the hierarchical
figure is now the pessimistic one by 11 to 25 ps: the views take each
input's setup at the limit's slew (80 ps at SS), and the top drives these
inputs faster. The last is the path from ``u_tile5``'s scan output, 12.6 ps
worse flat, as in run 10 (12.2 ps), with 4.8 ns to spare. The check stays
failing and is listed.

What is left open
-----------------

- The release run (one ``make signoff`` from an empty ``build/`` on the
  release commit, then ``signoff run --release`` at both levels) has not
  been started.
- Setup at SS and hold at SS and FF below release 1.1's margins (above).
- Flat timing's 10 ps comparison (above).
- ``shrink_hold_cells`` reads a path's endpoint where it means its
  start, so paths from inputs get no extra margin; fixing it changes the
  layout.
- The tree stage still adds a stage below a slow leaf; the ECO takes it
  out for late port registers only.
