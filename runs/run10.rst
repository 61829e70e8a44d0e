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
