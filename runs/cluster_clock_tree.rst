Cluster clock tree
==================

The cluster's clock tree has to meet three kinds of sink: the top's own
flops (about 8,300, 120 of the clock gates' branches among them), the eight
tiles, whose flops sit a further 253 to 328 ps behind their clock pin at
SS by the tile's Liberty view, and the eight SRAMs. All figures are at SS
with placement parasitics and the tile's Liberty view, so they are
estimates until the routed tile's views are final.

First tree: one call of the tree builder
----------------------------------------

The first run disconnected only the SRAM clock pins, built one tree with
``clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable``
and hung each SRAM on a sibling of its nearest leaf buffer. The tool put
the tiles and all 120 clock gates on its macro tree and balanced the
register tree against it::

  [INFO CTS-0011]  Clock net "clk" for macros has 128 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 981 sinks.

It did so with 13 ``delaybuf_*`` cells in series at the register root, so
that the flops came out between 378 and 971 ps (593 ps of skew) while the
tile clock pins arrived at 432 to 526 ps, 300 to 450 ps before the flops
that feed them. Setup repair and 4,854 hold buffers gave a WNS of -74.3 ps
on placement parasitics, but at global route the tile inputs failed::

  worst slack max -322.7      (u_tile6/disp_data[24])
  worst slack min -65.7

Setup repair on global-route parasitics then stayed in its first pass for
30 minutes and was stopped.

Second attempt: a search per pin
--------------------------------

The tiles and SRAMs were taken off before the tree, and delay buffers were
added one at a time at each tile branch until its flops met the register
tree. The per-buffer figure read back after the first buffer was wrong, so
the search overshot: the tile pins came out at 916 to 1,418 ps, and hold
repair stopped with ``RSZ-0060 Max buffer count reached`` after 14,352
buffers. This run decided nothing beyond the register tree's own spread.

Register tree alone
-------------------

Built with the tiles and SRAMs off (``-balance_levels`` made no
difference), the register tree's flops have a mean latency of 491 ps at
SS, and 90% of them lie between 495 and 562 ps. The outliers are the
dispatch bus registers, whose clock gates the tool puts near the root
(250 ps), and the west spine slices behind long leaf wires (723 ps).

Fix
---

``flow/cluster/cts.tcl`` now builds the register tree alone and then:

* delays every clock gate whose flops lead the register tree's mean, by
  whole buffers at the gate's clock input;
* feeds each tile from a buffer chain of its own, one BUFx12 every 80 um
  from a root beside the clock port, and delays the register tree at its
  root until the latest tile's flops (pin arrival plus the mean of the
  view's early and late insertion delay) no longer lead it, then delays
  each tile branch at its end to meet the register tree's mean;
* hangs each SRAM on a sibling of its nearest ungated leaf buffer.

Result
------

The rebuilt tree needed 10 delay buffers at the register root and none at
the tile branch ends or the clock gates. At SS the flops' latency is 703 to
769 ps (5% to 95%, mean 690 ps; 424 ps at FF). The tile clock pins arrive
at 387 to 429 ps, so with the view's 252 to 310 ps inside the tile its flops
meet the top's. Setup repair then left two endpoints failing and hold
repair at both corners needed 4,185 buffers::

  register tree 506.1 ps, latest tile flop 701.4 ps: 10 delay buffers
  worst slack max -149.2
  worst slack min 19.6
  tns max -259.4

Both failing endpoints are enables of the clock gates ``gen_entry_gate`` in
``dda_ray_dispatch``, fed by ``ray_valid`` straight from the port. Each
gate clocks 272 flops, so the tool places it near the root, 240 ps ahead of
the flops, and the 450 ps input budget leaves too little. The enable needs
a register behind the port in the RTL.

Two faults remain. The clock gates' own pins run early even where their
flops are balanced, which costs setup at their enables. The SRAMs hang on
leaf buffers of different depth and arrive at 513 to 789 ps.

At global route (no overflow, 1,094,175 um) the timing fell to a WNS of
-186.1 ps, a TNS of -58 ns and hold at -60.9 ps. Besides the two enables,
the east dispatch bus to ``u_tile6`` and ``u_tile7`` and the east half of
the interval collector fail by 120 to 140 ps on their routed lower-metal
wires. Hold repair on global-route parasitics stayed in its first pass for
10 minutes and was stopped, so the detailed route started from the tree's
repair alone.

Figures
-------

============================  ==========  ===============  ==========  =========
Run                           Flop skew   Tile pin (SS)    WNS (ps)    Hold (ps)
============================  ==========  ===============  ==========  =========
one tree, after repair        593 ps      432 to 526       -74.3       +9.4
one tree, global route                                     -322.7      -65.7
search per pin                                             failed      RSZ-0060
rebuilt tree, after repair    66 ps (1)   387 to 429       -149.2      +19.6
rebuilt tree, global route                                 -186.1      -60.9
============================  ==========  ===============  ==========  =========

(1) 5% to 95% of the flops; the SRAMs and the clock gates' own pins lie
outside it, as above.
