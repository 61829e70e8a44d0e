Runs
====

Each row is one run of the tile flow at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 30 ps setup uncertainty. Figures before the clock tree
use ideal clocks and placement parasitics, so they are estimates.

============================  ============  ========  ========  =========  ========  =====  ==========
Run                           Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
============================  ============  ========  ========  =========  ========  =====  ==========
tile_first_synthesis, RTL 1   synthesis                                                     7,967
tile_first_placement, RTL 1   placement     +16.2     0         not run                     8,129
tile_first_placement, RTL 2   placement     -7.4      -38.5     not run                     7,658
tile_first_placement, RTL 3   placement     +10.2     0         not run                     6,666
tile_first_placement, RTL 4   placement     +26.8     0         not run                     6,077
tile_first_placement, RTL 5   placement     +29.6     0         not run                     6,079
tile_first_clock_tree, RTL 1  clock tree    -44.9     -269.3    -11.9 (1)                   +10%
tile_first_clock_tree, RTL 3  clock tree    +5.1      0         +14.8                       +4.9%
tile_first_clock_tree, RTL 4  clock tree    +0.9      0         +14.8                       +5%
tile_first_clock_tree, RTL 5  clock tree    +0.6      0         +14.7                       +5%
tile_first_route, RTL 3       global route  -6.3      -17.4     +15.0      0                +0.1%
tile_first_route, RTL 3       detail route                                           4 (2)
tile_first_route, RTL 5       global route  +1.0      0         +15.0      0                +0.1%
tile_first_route, RTL 5       detail route  +11.4     0         +9.4                 0      6,716 (63%)
tile_route_signoff, RTL 6     synthesis                                                     5,733
tile_route_signoff, RTL 6     placement     +15.6     0         not run                     6,070 (57%)
tile_route_signoff, RTL 6     clock tree    +15.3     0         +14.4                       +5.5%
tile_route_signoff, RTL 6     global route  +0.5      0         +15.0      0                +0.1%
tile_route_signoff, RTL 6     detail route  +16.3     0         +10.5                 0
tile_route_signoff, RTL 6     sign-off      +16.2     0         +11.2 (3)            0      6,689 (63%)
tile_route_signoff, RTL 6     route again   +6.2      0         +8.6       0         0
tile_route_signoff, RTL 6     sign-off      +6.2      0         +9.2 (3)             0      6,692 (63%)
tile_eco, RTL 6               ECO           +6.2      0         +8.6                        6,692 (63%)
tile_eco, RTL 6               sign-off      +6.2      0         +9.2 (3)             0      6,692 (63%)
tile_eco, RTL 6, M6 grid      placement     +15.6     0         not run                     6,070 (57%)
tile_eco, RTL 6, M6 grid      clock tree    +15.3     0         +14.4
tile_eco, RTL 6, M6 grid      detail route  +6.7      0         +8.6                 0
tile_signoff, RTL 6, M6 grid  sign-off      +6.7      0         +7.3 (3)             0      6,692 (63%)
run3, 546f497                 synthesis                                                     5,738
run3, 546f497                 placement     +34.7     0         not run                     6,071 (57%)
run3, 546f497                 clock tree    +8.3      0         +14.4
run3, 546f497                 detail route  +2.0      0         +9.9                 0
run3, 546f497                 sign-off      met                                      (6)
run3, 546f497, split          detail route  -0.9      -0.9      +10.0                0
run3, 546f497, split          sign-off      -0.9                                     0      (7)
run3, 546f497, split          ECO           +10.9     0         +10.0
run3, 546f497, split          sign-off      +10.9     0         +11.0 (3)            0      6,700 (62%)
run4, 2f0f212                 synthesis                                                     5,716
run4, 2f0f212                 placement     +13.1     0         not run
run4, 2f0f212                 clock tree    +3.0      0         +5.1
run4, 2f0f212                 detail route  +13.0     0         +1.7                 0
run4, 2f0f212                 sign-off      +13.0     0         +3.3 (3)             0      6,436 (60%)
run7, ac99b3c (13)            sign-off      +13.0     0         +3.3 (3)             0      6,436 (60%)
run8, 68228f4 (14)            sign-off      +13.0     0         +3.3 (3)             0      6,436 (60%)
run9, 0214716 (15)            synthesis                                                     5,753
run9, 0214716 (15)            placement     +8.3      0         not run
run9, 0214716 (15)            clock tree    +1.4      0         +5.0
run9, 0214716 (15)            detail route  +24.3     0         -9.6                 0
run9, 0214716 (15)            ECO           +24.3     0         -6.5
run9, 0214716 (15)            sign-off      +24.3     0         -7.4 (3)             0      6,421 (60%)
run9, 4894177 (15)            detail route  +20.1     0         -2.0                 0
run9, 4894177 (15)            ECO           +20.1     0         +4.9
run10, 4894177 (18)           sign-off      +20.1     0         +5.3 (3)             0      6,422 (60%)
============================  ============  ========  ========  =========  ========  =====  ==========

(1) stopped in hold repair with RSZ-0060.

(2) violations after the sixth iteration, when the run was stopped.

(3) worst of both modes and all corners (FF); the other rows are the flow's
own mode with both corners loaded.

(6) setup and hold met; this sign-off failed on a VDD-VSS short that the
ECO stage made and on 40 slew pins of one constant net (``runs/run3.rst``).

(7) setup -0.9 ps at SS on one endpoint, the only miss of the checks that
had run when it was stopped for the ECO fix.

(15) the gated step unit and level switch (1f838d2), the tile flow of
0214716 (chains by clock gate, hold cells freed, 5 ps on inputs), six
threads (``runs/run9.rst``). The hold miss is one input,
``disp_data[66]``; 4894177 repairs inputs to 15 ps again.

Cluster
-------

Each row is one run of the cluster flow at SS with 5% derates, the tile
timed by its Liberty view (so the figures inside the tile's paths are
estimates until its final views).

=============================  ============  ==========  ========  =========  ========  ===  ==========
Run                            Stage         WNS (ps)    TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
=============================  ============  ==========  ========  =========  ========  ===  ==========
cluster_first_placement        placement     -112        -420                                5,335
cluster_first_placement        global route  -118        -790      +43        0
cluster_clock_tree, RTL 7      placement     -107        -4,900
cluster_clock_tree, RTL 7      clock tree    -149.2      -259      +19.6                     +4,185 buf
cluster_clock_tree, RTL 7      global route  -186.1      -58,000   -60.9      0
cluster_timing_fixes, fd6100e  placement     -135.4      -11,921   +37.8                     5,998
cluster_timing_fixes, 29139ad  placement     -128.6      -4,497    +38.4                     6,137
cluster_timing_fixes, 29139ad  clock tree    -24.4 (4)
cluster_timing_fixes, d2d3af3  placement     -176.9      -5,941    +38.5                     6,082
cluster_timing_fixes, d2d3af3  clock tree    -28.6 (4)
cluster_route, e0332ed (5)     placement     -67.2       -137      +38.3                     6,097
cluster_route, e0332ed (5)     clock tree    -26.3       -26       +19.7
cluster_route, e0332ed (5)     global route  -259.2      -237,634  -52.3      0
cluster_route, e0332ed (5)     detail route  -221.9      -144,047  -43.1                0
cluster_route, e0332ed (5)     sign-off      -222.0 (3)            -43.1 (3)            0    6,808
run3, 546f497                  placement     -1.8        -2.9                                6,120
run3, 546f497                  clock tree    -40.9       -153      -44.8 (8)
run3, 546f497                  global route  -35.7       -332      -20.3      0
run3, 546f497                  detail route  -47.0 (9)   -566      -27.9 (9)            0
run3, 546f497                  ECO           +4.4        0         +7.2                 0
run3, 546f497                  sign-off      met (3)               met (3)              0    6,890
run4, 2f0f212                  placement     +3.9        0                                   6,399
run4, 2f0f212                  clock tree    -5.0        -5.0      +5.0
run4, 2f0f212                  global route  -33.1       -262      -8.0       0
run4, 2f0f212                  detail route  -42.6       -499      -31.8                0
run4, 2f0f212                  ECO           -110.6      -3,331    -15.3                0
run4, 2f0f212                  sign-off      -110.6 (3)            -11.8 (3)            0    6,703
run4 trial, 368362a (10)       ECO           +6.4        0         -14.6                0
run4 trial, 368362a (10)       sign-off      met (3)               -12.2 (3)            0
run5, 5337dcd                  placement     +3.9        0                                   6,399
run5, 5337dcd                  clock tree    +12.0       0         +5.0
run5, 5337dcd                  global route  -88.9 (11)  -186      -15.0      0
run5, 5337dcd                  detail route  -60.5       -331      -24.8                0
run5, 5337dcd                  ECO pass 2    +3.2        0         -1.0                 0
run5, 5337dcd                  sign-off      +3.2 (3)              -0.97 (3)            0    6,854
run5, 6e85c08                  ECO pass 3    -10.3       -10.3     -1.4                 0
run5, 6e85c08                  sign-off      -10.3 (3)             -1.43 (3)            0    6,856
run6, 9fc3cc9                  clock tree    +29.5       0         +5.0
run6, 9fc3cc9                  global route  -22.8 (12)  -91       +2.8       0
run6, 9fc3cc9                  detail route  -15.7       -74       -3.6                 0
run6, 9fc3cc9                  ECO pass 1    +10.4       0         +4.9                 0
run6, 9fc3cc9                  ECO pass 3    -18.0       -18       +5.2                 0
run6, 2451ed7                  ECO sizing    +12.2       0         +5.2                 0
run6, 2451ed7                  sign-off      +12.2 (3)             +5.2 (3)             0    6,864
run7, ac99b3c (13)             ECO sizing    +12.2       0         +5.2                 0
run7, ac99b3c (13)             sign-off      +12.2 (3)             +5.2 (3)             0    6,864
run8, 68228f4 (14)             sign-off      +12.2 (3)             +5.2 (3)             0    6,864
run9, 8d58975 (16)             clock tree    +16.8       0         +5.0
run9, f5e9d2c (16)             clock tree    +16.9       0         +5.0
run9, f5e9d2c (16)             global route  see (17)
run10, 4c630cd (18)            placement     -25.7
run10, 4c630cd (18)            clock tree    +6.7        0         +4.9
run10, 4c630cd (18)            global route  -11.7 (19)            -5.6       0
run10, 4c630cd (18)            detail route  -80.0       -995      -3.7                 0
run10, 4c630cd (18)            ECO pass 1    +6.4        0         +4.7                 0
run10, 4c630cd (18)            ECO pass 3    +6.3        0         +5.0                 0
run10, c9a8acd (18)            ECO sizing    +17.2       0         +5.1                 0
run10, c9a8acd (18)            sign-off      +18.1 (3)             +5.1 (3)             0    6,664
run11, b24baa9 (20)            clock tree    -4.4        0         +5.0
run11, b24baa9 (20)            global route  -20.2                 -7.3       0
run11, b24baa9 (20)            detail route  -70.6       -1,501    -30.2                0
run11, 4da4f3a (20)            ECO pass 1    -13.2       -33       +4.0                 0
run11, 4da4f3a (20)            ECO pass 3    -10.2                 +5.0                 0
run11, 454749a (20)            ECO sizing    +17.4       0         +5.0                 0
run11, 454749a (20)            sign-off      +6.1 (3)              +5.0 (3)             0    6,702
run12, 6f247a0 (21)            sign-off      +6.1 (3)              +5.0 (3)             0    6,702
run13, 2b67c41 (22)            clock tree    -27.7       -231      -52.5
run13, 2b67c41 (22)            detail route  -95.2       -5,709    -35.9                0
run13, 2b67c41 (22)            ECO pass 1    +7.5                  -12.4                0
run13, 2b67c41 (22)            ECO pass 3    +8.0        0         -14.5                0
run13, 2b67c41 (22)            ECO sizing    +0.7        0         -11.1                0
run13, 2b67c41 (22)            sign-off      +0.7 (3)              -10.0 (3)            0    6,843
run14, 81998cd (23)            closing ECO   +0.7        0         +8.6                 0
run14, 81998cd (23)            sign-off      +0.7 (3)              +8.6 (3)             0    6,844
run15, 784da74 (24)            closing ECO   +0.7        0         +8.6                 0
run15, 784da74 (24)            sign-off      +0.7 (3)              +8.6 (3)             0    6,844
=============================  ============  ==========  ========  =========  ========  ===  ==========

(4) after the tree stage's repair with a 40 ps setup margin, as the repair
reports it; the runs were stopped there for the RTL fixes of the next row.

(5) flow of e5af835: placement repairs setup with ideal clocks and bars the
platform's barred cells.

(8) after the tree stage's late clock slew repair, which followed its hold
repair (``runs/run3.rst``).

(10) the committed ECO, without its slew repair, run on run4's routed
database in a folder of its own at four threads, and judged by slack,
parasitics, lvs, routing, gatesim, electrical and clocks only.

(9) as the ECO stage first read it; the route stage's own report, which
lacked the parasitics of 22 clock nets, read -51.6 and -5.7 ps.

(11) after the stage's slew and hold repair and the incremental route of
the changed nets; before them -20.9 and -9.6 ps (``runs/run5.rst``).

(12) after the stage's slew and hold repair and a full second route of
every net; before them -19.5 and -8.2 ps (``runs/run6.rst``).

(13) one ``make signoff`` from an empty ``build/`` in a clean clone
(``runs/run7.rst``); every stage's output was identical to that of the
run in the row above it (run4's tile, run6's cluster).

(14) ``make signoff`` again in run 7's clone, moved on to 68228f4, whose
tile timing views carry a late and an early clock-to-output arc for each
output (``runs/run8.rst``); only the tile's views stage ran again among the
layout stages, so the layouts are run 7's. The cluster's sign-off read the
two-arc views.

(16) on release 1.1's tile views, read as two-arc views (6c9ac44), from
a placement made on them; 8d58975 clocks the tiles four buffers later,
f5e9d2c adds the kit's hold cells (``runs/run9.rst``).

(17) GRT-0183 in repair_design's incremental route, then GRT-0187 in the
full second route (``runs/run9.rst``).

(18) both levels laid out stage by stage in one build folder at eight
threads (the tile in a clean clone of 1ecf368, whose tile inputs are the
same), on the tile's views of that layout; the cluster's global route in
two sessions (4c630cd) and its sizing stage with 20 ps in hand (c9a8acd).
Both sign-offs pass; the project's flat timing fails in shift mode at FF
(``runs/run10.rst``).

(19) the first route, before its repair; the second route's own figures
were not reported, since its slew repair stopped in the router.

(20) the cluster from synthesis on run 10's tile views as b24baa9 writes
them, stage by stage in one build folder at eight threads; the ECO's
first pass with estimates on its hold buffers' nets and a late port
register's extra clock stage taken out (4da4f3a), the sizing stage with
output ports' slew (47ca50c) and hold cells made smaller (454749a).
Setup at sign-off is 11.3 ps below the flow's: the port budgets' reference
register differs (``runs/run11.rst``).

(21) one ``make signoff`` of 6f247a0 from an empty ``build/`` in a clean
clone beside the specification's lock, release 1.2's release run; every
layout stage's output was identical to runs 10 (tile) and 11 (cluster),
and ``signoff run --release`` followed at both levels
(``runs/run12.rst``).

(22) one ``make signoff`` of 2b67c41 (the STATUS repair and the flow
since release 1.2) from an empty ``build/`` in a clean clone beside the
specification's lock; the cluster's sign-off failed on hold at FF and one
slew pin (``runs/run13.rst``).

(23) run 13's build carried on with the closing ECO stage
(``flow/cluster/eco_close.tcl``) after the sizing stage; both sign-offs
pass (``runs/run14.rst``).

(24) one ``make signoff`` of 784da74 (the STATUS repair, the flow since
release 1.2 and the closing ECO stage) from an empty ``build/`` in a clean
clone beside the specification's lock; every cluster database from
placement on has the content of runs 13 and 14, both sign-offs pass, and
``signoff run --release`` followed at both levels: release 1.3
(``runs/run15.rst``).
