Run 7: one make signoff from an empty build folder
===================================================

Both levels from synthesis to sign-off in one ``make signoff``, in a clean
clone of ac99b3c whose ``build/`` was an empty folder:

.. code-block:: text

   $ make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

RTL of 5337dcd, tile flow of run 4, cluster flow of 2451ed7 (run 6's). The
layout steps ran at eight threads, the tile's sign-off at six beside the
cluster's layout, the cluster's at twelve. While the layout and sign-off
ran, and before the project's checks began, the clone was moved on to
b25d1fc and then 802f312, whose changes no layout or sign-off step reads:
the flat timing script's sign-off constraints (below) and its self-test,
two report scripts for hold buffers, and absolute LEF paths in the layout
picture's script.

Stages
------

=========================================  ========  =======  =====================================
Stage                                      Ended     Minutes  Output against runs 4 to 6
=========================================  ========  =======  =====================================
tile synthesis                             16:04:48  2        synth.v identical
tile floorplan, placement                  16:08:04  3
tile clock tree                            16:10:23  2
tile global and detailed route             16:29:05  19
tile final, ECO                            16:31:17  2        6_eco.v identical
tile views, three corners                  16:34:33  3        LEF and three Liberty files identical
cluster synthesis                          16:36:08  2        synth.v identical
cluster floorplan, grid, placement         16:46     10       3_place.odb identical
cluster clock tree                         16:52     6        4_cts.odb identical
cluster global route                       17:45     53       5_1_grt.odb identical
cluster detailed route                     18:24     39       5_route.odb identical
cluster ECO pass 1                         19:15     51       5_2_eco.odb identical
cluster ECO pass 2                         19:34     19       5_3_eco.odb identical
cluster ECO pass 3                         19:58     24       5_4_eco.odb identical
cluster sizing stage                       20:17     19       5_5_eco.odb identical
cluster final, GDS                         20:20     3        6_final.odb, 6_final.v identical
cluster sign-off (beside its release run)  21:07     46
=========================================  ========  =======  =====================================

ECO pass 1 stopped once on ``DRT-1231`` (a pin without access point) and
ran again with those nets' wires destroyed as well, by its own script, as
in run 6.

"Identical" means the same MD5 sum as the file that the earlier runs left
in the working build folder: the tile's of run 4 (whose views run 5 wrote
again) and the cluster's of run 6. The GDS files of both levels differ only
in the dates of their library and cell records; every other record is the
same (compared record by record with the dates left out). Each step ran
at the thread count of those runs, and the flow repeats itself exactly at
a fixed thread count, so this run rebuilt run 4's and run 6's layouts bit
for bit, and its sign-off figures are theirs.

Sign-off
--------

The tile's sign-off (``signoff run -j 6 --record``, beside the cluster's
layout) and then the cluster's (``-j 12 --record``), with
``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS dda_tile: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dda_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS   +0.012187 ns        hold/func/FF   +0.005197 ns
   slew/func/SS    0 pins over; worst place22807/A 0.3112 ns (at most 0.32)
   port_skew/func/SS/clk  0.049097 ns (at most 0.05), u_dispatch.entry_skid[211]$_SDFF_PP0_/CLK
                   at 0.7247, mean 0.6756; 0 of 758 port registers over
   slew/func/TT (clock)   33.892 ps (at most 60); 0 of 8597 pins over
   drop/VDD        1.3349 % (at most 1.8), 9.34 mV at u_base0.u_macro (445.112, 71.28)
   drop/VSS        1.4111 % (at most 1.8), 9.88 mV at clkbuf_sram_u_base0_u_macro (456.03, 82.08)
   total           142.9 mW on the run test=peak, mode func, corner TT
   drc             3 of 3 items passed, 2495 s

Every figure is run 6's (``runs/run6.rst``): cell area 6,864 um2, 31,555
synthesized top cells, mutants 100% (control 100%), lines 99.7% and
branches 99.5%. The cluster's run took 46 minutes, DRC most of it, beside
its release run. The tile's figures are run 4's and run 5's: setup
+13.0 ps, hold +3.3 ps at FF, VSS drop 0.493%, 11.69 mW, mutants 100%
(control 95%).

The tile's sign-off inside ``make signoff`` read no specification lock: the
clone's folder had none beside it, so ``lock`` was not applicable (27
passed). The same command was run again on the same layout once the lock
was in place beside the clone: ``SIGNOFF PASS dda_tile: 28 passed``, lock 2
of 2.

Own checks
----------

``make -k -j2 checks`` on the same layouts, with the tile's and the
cluster's sign-off folders of this run:

.. code-block:: text

   SCAN SHIFT PASS: 2 chains, 7063 flops, 276 s                     (tile)
   SCAN SHIFT PASS: 20 chains, 65101 flops, 1043 s                 (cluster)
   FOURSTATE PASS: dda_tile netlist, 10 s
   FOURSTATE PASS: dda_cluster netlist, 110 s
   PASS build/dda_tile/6_eco.v: 11033 SLVT of 45296 cells, 24.4% (limit 28.0%)
   PASS build/dda_cluster/6_final.v: 0 SLVT of 45925 cells, 0.0% (limit 28.0%)
   ir_instances: 16 passed, 0 failed (worst VDD 1.046% at u_tile1, VSS 1.041%, against 2.4%)
   FAIL func slow: setup 0.0122 ns, hold 0.0114 ns (4 of 20 paths differ from the hierarchical slack by more than 10 ps)
   FAIL shift slow: setup 0.6273 ns, hold 0.0114 ns (4 of 20 paths differ)
   PASS func fast: setup 0.2411 ns, hold 0.0033 ns
   FAIL shift fast: setup 0.8191 ns, hold 0.0033 ns (5 of 20 paths differ)

The reference model's self-test passed as well (15 of 15). Flat timing
met every slack flat and failed its 10 ps comparison with the hierarchical
slack in three of its four runs; ``make signoff`` therefore ended at 21:26,
5 h 23 min after it began, with make's error for ``flat-timing`` (exit 2)
after every other check had passed.

The flat script now sources the sign-off's own constraints of each mode
and corner (``effective.sdc``, the constraints as the sign-off's timer held
them) in place of the project's SDC. Sourced flat, the SDC took its port
budgets' reference register at the mean clock arrival of every register,
the tiles' as well, 30 ps from the register that the hierarchical run
chose; that alone moved the scan paths into and out of the tiles by 26 to
40 ps in run 6. Those paths now agree within 9.7 ps at SS. What still
differs is the tile model's one clock-to-output arc per output:

============  ===============================================  ============  =========  ============
Mode, corner  Path                                             Hierarchical  Flat       Diff (ps)
============  ===============================================  ============  =========  ============
func SS       hold u_tile5/tile_ivl_data[34] to the collector  +69.4 ps      +50.2 ps   -19.2
func SS       hold u_tile4/tile_ivl_data[39] to the collector  +69.2 ps      +51.1 ps   -18.1
func SS       hold u_tile3/req_addr[9] to the spine request    +67.4 ps      +57.4 ps   -10.0
shift FF      setup u_tile7/scan_out[1] to scan_out[15]        5.2248 ns     5.2072 ns  -17.6
shift FF      setup u_tile6/scan_out[0] to scan_out[12]        5.1732 ns     5.1607 ns  -12.5
func SS       setup, worst 10 paths into the tiles             +58.0 ps      +59.1 ps   -9.1 to +2.9
func FF       hold, worst 10 paths out of the tiles            +11.6 ps      +11.1 ps   -0.5 to +0.7
shift SS      setup, worst 10 scan paths                       4.4558 ns     4.4528 ns  -9.7 to +0.7
============  ===============================================  ============  =========  ============

The slow view carries the late clock-to-output, so hold at SS reads the
tile outputs 10 to 19 ps kinder than flat, and the fast view the early one,
so setup at FF reads the tile scan outputs 12 to 18 ps kinder. Setup binds
at SS and hold at FF, where the two agree within 9.7 ps. A Liberty arc holds
one delay, the sign-off reads one model for each macro and corner, and a
second timing group between the same pins is not read as a second arc (a
trial in OpenSTA: the early and late arrival through such a model did not
move), so this stays open.

Hold buffers
------------

Two report scripts trace the hold buffers of the final databases (neither
judges anything). ``scripts/hold_buffers.tcl`` counts chains of cells named
``hold*`` by what drives them and what they feed; ``scripts/hold_skew.tcl``
times each register pin behind them at FF in ``func`` and reads the clock
arrivals at both ends of its worst hold path.

.. code-block:: text

   hold_buffers: 4210 buffers in 2666 chains, build/dda_cluster/6_final.odb
   head   logic                    1217 chains
   head   register                  655 chains
   head   dda_tile output           413 chains
   head   port                      381 chains
   sink   register D               1757 pins
   sink   logic                    1745 pins
   sink   register SI               411 pins
   hold_buffers: 1598 buffers in 1269 chains, build/dda_tile/6_eco.odb

   class                          pins      slack     launch    capture        gap
   port to data input              365       30.7          -      425.5          -
   register to data input           87       27.1      369.1      436.0       66.9
   register to scan input          407       14.7      382.7      435.0       52.0
   tile output to data input      1305       22.7      215.0      432.9      215.8

(medians in ps at FF: hold slack, early clock arrival at the launching
clock pin, late arrival at the capturing register, and their difference.)

Most of the top's hold buffers guard paths out of the tiles: 1,305 of the
2,164 timed register pins behind them capture a tile output. The capturing
registers clock 215.8 ps after the tile's ``clk`` pin, while the tile's own
tree reaches its registers 148 to 184 ps after that pin (the fast view's
``min_clock_tree_path`` and ``max_clock_tree_path``): the top's registers
clock 32 to 68 ps after the tile's at FF, and the tile's clock-to-output
of about 200 ps (early, from its pin) does not cover that and the 20 ps
hold margin of the tree stage. The other classes are scan hops (52.0 ps
between launch and capture), register pairs between gated branches
(66.9 ps) and port inputs, whose minimum budget of 0 is taken at the
register nearest the mean arrival, 44 ps before the median capturing
register (381.6 ps at FF for ``u_collector.ivl_data[27]``).

Hand-off views
--------------

``make views`` in the same clone, beside the cluster's sign-off, built
``build/handoff/dda_tile`` (GDS, LEF, netlist, three Liberty models, three
SPEF files, the SDC of each mode) and ``build/handoff/dda_cluster`` (GDS,
LEF, netlist, Liberty for ``func`` and ``shift`` at SS, TT and FF, three
SPEF files, the SDC of each mode) from this run's final databases, with the
figures of run 6: 306 output tables lowered to the early clock-to-output in
``func`` and 112 in ``shift``, by up to 174.5 ps at FF and 205.8 ps at TT
(``ray_ready``). The layout picture (``make cluster-image``) first drew the
tiles as empty boxes: klayout read the tile's abstract by a path relative
to the DEF's folder and found none, with only a warning. With the paths
made absolute (802f312) it came out as the committed picture, byte for
byte.

Release runs
------------

``signoff run --release`` at both levels on this run's layouts in the same
clone, each in a folder of its own (``build/signoff/NAME_release``), with
``signoff/pending`` empty. The tile's ran after its second sign-off, beside
the cluster's layout (``-j 6``):

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dda_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The cluster's (``-j 3``) ran beside the cluster's sign-off and the checks,
from 20:22 to 22:40, and compared this run's recorded figures
(``runs/signoff.csv``) as well:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dda_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI
--

``.ci/run`` in a clean clone of b25d1fc with an empty HOME passed (exit 0)
in 18.6 minutes, while the machine ran this run's tile routing and
sign-off.
