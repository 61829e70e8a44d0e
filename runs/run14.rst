Run 14: the closing ECO stage on run 13's build
===============================================

Run 13 (``runs/run13.rst``) laid out 2b67c41 from an empty build folder
and failed the cluster's sign-off on hold at FF (-10.0 ps from
``upd_valid`` to ``u_update_writer.ready_q``, and three SRAM data inputs
by up to 0.6 ps) and on one slew pin (366 ps at ``place20907/A``). This
run adds a closing ECO stage after the sizing stage
(``flow/cluster/eco_close.tcl``, 5_5_eco to 5_6_eco) and goes on in run
13's clone and build folder, at 81998cd:

.. code-block:: text

   $ make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

Every stage up to the sizing stage kept its stamp (their inputs'
content is that of 2b67c41), so the run made the closing ECO stage, the
final stage and both sign-offs. It is not one ``make signoff`` from an
empty build folder: that stays open.

Tries of the stage
------------------

Three tries of the same command came first, each stopped in or after
the closing ECO stage:

- 8567e92 read the routed parasitics again over estimates after each
  new cell, and the timer stopped on the second reading (``EST-0104``).
  A trial of that stage before it, which read nothing again, put an
  HB4xp67 on ``u_ready_mask``'s input from ``upd_valid``, a net of seven
  loads; the other loads then read as if the net had no wire, and
  ``u_update_writer.state[1]`` took a hold cell it did not need and routed
  to -48.0 ps of setup.
- 258b707 put hold cells only on nets of one load. ``ready_q`` took an
  HB1xp67 at its D pin (hold 1.6 ps, setup through it 36.8 ps) and an
  HB2xp67 on ``upd_valid``'s net into its input buffer (``input406/A``,
  hold 6.4 ps, setup through it 32.7 ps). Routed, the stage read hold
  +8.6 ps and setup -5.1 ps at ``u_update_writer.state[1]``: the port's
  net had read as a wire of no length with no driver's load.

- 0f7a9a0 put no cell on an input port's net, and let endpoints still
  short of hold after the one-load round take cells on nets of several
  loads, after every other endpoint and with 40 ps more setup in hand.
  ``ready_q`` took an HB4xp67 on ``u_ready_mask``'s input from
  ``upd_valid`` (hold 13.6 ps, setup through it 97.1 ps); that net's
  other loads then read as if it had no wire, and the stage stopped on
  its own check before routing: ``u_update_writer.hold[1]`` read
  -16.8 ps after its hold cell.

81998cd prints the readings before routing and judges the stage on its
own extraction after routing, where a setup or hold miss stops it.
