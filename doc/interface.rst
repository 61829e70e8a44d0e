Hangzhou-DDA interface
======================

Hangzhou-DDA takes rays on a 272-bit valid/ready stream, walks each one
through the occupancy grid and returns the occupied intervals on a 96-bit
valid/ready stream. Between ray batches an update stream rewrites the
occupancy data, and an APB port gives access to the counters, the status and
the memory BIST. This document gives what you see at the ports and registers
of the cluster (``dda_cluster``) and of the hardened tile (``dda_tile``).
The traversal itself is defined in the specification.

Cluster ports
-------------

Every output is driven straight from a flip-flop and every input is captured
by a flip-flop, except ``apb_rdata``, ``apb_ready`` and ``apb_slverr``, which
are registered in the ``pclk`` domain.

===================  ===  =====  ======  ================================================
Port                 Dir  Width  Clock   Use
===================  ===  =====  ======  ================================================
``clk``              in   1              core clock, 1.0 GHz
``rst_n``            in   1      clk     core reset, active low
``ray_valid``        in   1      clk     ray record offered
``ray_ready``        out  1      clk     ray record taken when both are high
``ray_data``         in   272    clk     ray record
``ivl_valid``        out  1      clk     interval record offered
``ivl_ready``        in   1      clk     interval record taken when both are high
``ivl_data``         out  96     clk     interval record
``upd_valid``        in   1      clk     update beat offered
``upd_ready``        out  1      clk     update beat taken when both are high
``upd_data``         in   96     clk     update beat
``pclk``             in   1              APB clock, 100 MHz, asynchronous to ``clk``
``presetn``          in   1      pclk    APB reset, active low
``apb_sel``          in   1      pclk    APB select
``apb_enable``       in   1      pclk    APB access phase
``apb_write``        in   1      pclk    write when high
``apb_addr``         in   12     pclk    byte address
``apb_wdata``        in   32     pclk    write data
``apb_rdata``        out  32     pclk    read data
``apb_ready``        out  1      pclk    access completes
``apb_slverr``       out  1      pclk    access completes with an error
``test_mode``        in   1              1 in scan test, 0 in functional mode
``scan_en``          in   1              scan shift enable
``scan_in``          in   20     clk     scan chain inputs (19 on ``pclk``)
``scan_out``         out  20     clk     scan chain outputs (19 on ``pclk``)
===================  ===  =====  ======  ================================================

Streams
~~~~~~~

A transfer happens in every cycle in which valid and ready are both high at
the rising edge of ``clk``. Once valid is high, the record is held stable and
valid stays high until the transfer. Ready may rise and fall at any time and
does not wait for valid.

Ray record
~~~~~~~~~~

=========  ===========  ================================================
Bits       Field        Format
=========  ===========  ================================================
[31:0]     origin x     FP32, grid units (one voxel is 1.0)
[63:32]    origin y     FP32
[95:64]    origin z     FP32
[127:96]   inverse x    FP32, 1 / direction x, supported magnitude 1 to 4096
[159:128]  inverse y    FP32, as x
[191:160]  inverse z    FP32, as x
[223:192]  t_min        FP32
[255:224]  t_max        FP32
[271:256]  ray ID       unsigned, returned in every interval of the ray
=========  ===========  ================================================

Interval record
~~~~~~~~~~~~~~~

=========  ===========  ================================================
Bits       Field        Format
=========  ===========  ================================================
[13:0]     count        occupied voxels merged into the interval, saturating at 16,383
[14]       empty        1 for a record that carries no interval
[15]       last         1 on the last record of the ray
[47:16]    t_exit       FP32
[79:48]    t_enter      FP32
[95:80]    ray ID       from the ray record
=========  ===========  ================================================

Every ray gives exactly one record with ``last`` set, and it is the ray's
last record. An empty record has ``count``, ``t_enter`` and ``t_exit`` zero
and ``last`` set. It is sent for a ray that has no interval, and for a ray
whose last interval closed in an earlier pass than the one that finishes the
ray (the interval then goes out with ``last`` clear and is followed by the
empty record). An interval that closes in the finishing pass itself carries
``last``. The records of one
ray leave in order of increasing ``t_enter``. Records of different rays can
interleave in any order.

Update record
~~~~~~~~~~~~~

=========  ===========  ================================================
Bits       Field        Use
=========  ===========  ================================================
[63:0]     data         word to write
[71:64]    parity       bit 64+i is the XOR of data byte i (even parity)
[79:72]    enables      bit 72+i enables data byte i
[91:80]    index        word index, by target
[95:92]    target       see below
=========  ===========  ================================================

====== ======================= =============== ===========================================
Target Name                    Index range     Word written
====== ======================= =============== ===========================================
0      macrocell bitmap word   0 to 7          bits 64*index to 64*index+63 of the 512-bit macrocell bitmap, in every tile
1      brick bitmap            0 to 511        brick bitmap of macrocell ``m`` = index
2      base word               0 to 255        base bank index[0], word index[7:1]; data[10:0] is the base of macrocell ``{index[7:1], 0, index[0]}``, data[42:32] that of ``{index[7:1], 1, index[0]}``
3      pool slot               0 to 2,047      voxel bitmap of slot ``s`` = index
4      end of frame            0               closes the frame; data and enables are not used
====== ======================= =============== ===========================================

Only the bytes whose enable is set are written. A beat is dropped, and
counted in ``ERRORS``, when its target is above 4, when its index is above the
range of its target, or when any of the eight parity bits is wrong, in that
order of precedence (a beat is counted once). The parity of every byte is
checked, whatever its enable. A dropped end-of-frame beat does not close the
frame.

Update frames
~~~~~~~~~~~~~

Updates are taken in frames between ray batches.

1. While no frame is open, ``upd_ready`` is low. A frame opens in the cycle
   after ``upd_valid`` is first seen high. From that cycle ``ray_ready`` is
   low. A ray taken in the cycle in which ``upd_valid`` first rose is
   traversed on the old data like any other.
2. The first beat is taken only when every ray in the cluster has returned its
   last record to the interval collector and no ray is on its way to a tile.
   Records still waiting on ``ivl_valid`` may be drained at any time.
3. Inside a frame, ``upd_ready`` follows the update writer. A beat with
   target 1 to 3 takes three cycles (read, merge, write), and ``upd_ready``
   is low for the two cycles after it is accepted, even when its checks
   then drop it. An end-of-frame beat holds ``upd_ready`` low for one cycle
   while its checks decide. A macrocell bitmap beat, and a beat with a
   target above 4, take one cycle. Gaps in ``upd_valid`` inside a frame are
   harmless.
4. An end-of-frame beat closes the frame. ``ray_ready`` rises again only after
   every beat before it has been written. Rays taken after that see every
   beat of the frame. With ``upd_valid`` already high as a frame closes,
   ``ray_ready`` is high for one cycle before the next frame opens, and a ray
   taken then sees the closed frame.

Beats are written in the order in which they are taken. Two beats to the same
word, back to back, leave the second one's enabled bytes over the first
one's. Two beats that write the two halves of one pool word, or the two bases
in one base word, leave both halves written.

When ``upd_valid`` and ``ray_valid`` rise in the same cycle on an idle
cluster, the ray offered in that cycle may be taken (``ray_ready`` was
already high), and the frame opens after it. Its intervals are computed on
the old data.

APB registers
-------------

The APB port follows the AMBA APB protocol (setup phase with ``apb_sel``
high and ``apb_enable`` low, access phase with both high until
``apb_ready``). Registers are 32 bits wide at word addresses; ``apb_addr[1:0]``
is ignored. An access to an address that is not listed completes with
``apb_slverr``, returns zero and has no effect. A write to a read-only register completes
without error and has no effect.

=======  ============  ======  ====  ==========================================================
Address  Name          Access  Side  Content
=======  ============  ======  ====  ==========================================================
0x000    ``ID``        RO      pclk  0x0DDA0001
0x004    ``CONTEXTS``  RO      pclk  contexts per tile (6)
0x008    ``CONTROL``   WO      core  bit 0: start BIST; bit 1: clear the counters below; reads 0
0x00C    ``STATUS``    RO      core  bit 0: frame open; bit 1: BIST pending or running; bit 2: BIST done; bit 3: BIST failed; bit 4: cluster idle; others 0
0x010    ``STEPS``     RO      core  DDA steps since the last clear; reading it also captures ``CYCLES``
0x014    ``CYCLES``    RO      core  ``clk`` cycles since the last clear, as captured by the last read of ``STEPS``
0x018    ``RAYS``      RO      core  rays taken on the ray port
0x01C    ``RECORDS``   RO      core  interval records sent on the interval port
0x020    ``ERRORS``    RO      core  [7:0] bad target, [15:8] bad index, [23:16] bad parity, each saturating at 255; [31:24] 0
0x024    ``FRAMES``    RO      core  frames closed
=======  ============  ======  ====  ==========================================================

The cluster is idle (``STATUS`` bit 4) when no frame is open, no BIST is
pending or running, every context credit is home, and dispatch, spine,
request queues and collector are empty. ``STATUS`` passes through a short
pipeline to the west end of the spine, so it lags the core by a few cycles.
Every bit of one read comes from the same core cycle, and bit 1 falls in
the cycle in which bit 2 rises.

``STEPS`` counts every pass of a context through a step unit that is not a
descent (see the specification), summed over the eight tiles. The counters
are 32 bits wide and wrap. They are cleared by a core reset and by writing 1
to ``CONTROL`` bit 1. ``ERRORS`` is cleared the same way.

Registers on the core side are reached through a request and acknowledge
handshake between the clock domains. While the core is in reset, as seen
through the reset status synchronizer, an access to a core-side register
completes with ``apb_slverr``, returns zero and has no effect. The access
phase lasts as below, the spread depending on where the synchronizers
resolve.

===============================================  ===============================================================================================
Access                                           Access phase, ``pclk`` cycles
===============================================  ===============================================================================================
``ID``, ``CONTEXTS`` or an unlisted address      2, or 3 directly after a core-side access (2 or 3 if that access ended with ``apb_slverr``)
Core side                                        4 to 7
Core side, core in reset (``apb_slverr``)        2 to 7
===============================================  ===============================================================================================

An access set up in the ``pclk`` cycle in which ``presetn`` rises, or in the
next, takes up to two cycles more.

BIST
~~~~

Writing 1 to ``CONTROL`` bit 0 requests a March C- test of all eight SRAMs.
From the request on, ``ray_ready`` is low. A request made inside a frame
lets the frame go on to its end-of-frame beat, and no new frame opens while
the request is pending, so ``upd_ready`` is low outside that frame. The test
starts when no frame is open and the cluster is idle. An update offered
while the request is pending or the test runs waits, and its frame opens
when the test ends. At the start, the macrocell bitmap in every tile is
cleared, as after a core reset, and ``STATUS`` bit 2 and bit 3 are cleared.
Bit 3 is set as soon as a read compares wrong, so it can be seen beside
bit 1 while the test runs. When the test ends, ``STATUS`` bit 2 is set and
both streams are released. The test leaves every SRAM word zero. Because
the macrocell bitmap is empty, rays traced after BIST see an empty grid until a frame writes a
new scene. A full frame (macrocell bitmap, brick bitmaps, bases and pool)
must follow before rays are traced on a scene.

Resets
~~~~~~

===========  ===============  =================================================================
Reset        Minimum length   What it does
===========  ===============  =================================================================
``rst_n``    32 ``clk``       resets every core-domain flip-flop: contexts, queues, counters,
                              frame state, BIST, macrocell bitmaps (all empty), the core side of
                              the APB handshake. SRAM contents are kept, except the word of a
                              beat in progress, which is left old or new, and every word during
                              a BIST, which is left undefined.
``presetn``  4 ``pclk``       resets the APB block and the ``pclk`` side of the handshake.
===========  ===============  =================================================================

Both clocks must run during a reset. The lengths are derived in the
specification. Each reset passes a two-flop synchronizer first, so it acts
from the third rising edge after its pin falls. From then on, ``ray_ready``,
``upd_ready`` and ``ivl_valid`` are low until at least the fifth ``clk`` edge
after ``rst_n`` rises, by which time the reset has left every tile, and
``apb_ready`` is low until ``presetn`` has risen. A frame offered while the
core is in reset opens as the core comes up, before any ray is taken.
A core reset alone drops every ray and record inside the cluster. A reset of
the APB side alone abandons an access in progress and leaves the core
running. In neither case is a register access repeated or completed
spuriously.

Requests that meet
------------------

==========================================  ===========================================================
Case                                        Outcome
==========================================  ===========================================================
two tiles request one SRAM bank             round robin over the tiles whose queue head wants the bank; the other waits
a ray and an update offered together        the ray is taken if ``ray_ready`` is high in that cycle, then the frame opens
back-to-back updates to one word            written in order; the later beat's enabled bytes win
updates to both halves of one pool word     both halves are written
APB access while the core is in reset       ``apb_slverr``, read data zero, no effect
BIST request inside a frame                 waits for the end of the frame
BIST request while rays are in flight       streams stop; the test starts when the cluster is idle
``upd_valid`` during BIST                   waits; the frame opens after the test
BIST request and ``upd_valid`` together     either goes first: the frame is written and then zeroed by
                                            the test, or the test runs and the frame opens after it
two writes of ``CONTROL`` bit 0             a request while one is pending or running is ignored
==========================================  ===========================================================

Tile ports
----------

The tile ``dda_tile`` is hardened once and placed eight times, so it has no
instance parameter. Every port is registered inside the tile.

======================  ===  =====  =======================================================
Port                    Dir  Width  Use
======================  ===  =====  =======================================================
``clk``                 in   1      core clock
``rst``                 in   1      synchronous reset, active high, from the spine
``test_mode``           in   1      scan test
``scan_en``             in   1      scan shift enable
``scan_in``             in   2      scan chain inputs
``scan_out``            out  2      scan chain outputs
``disp_valid``          in   1      dispatch word for this tile
``disp_kind``           in   2      0 ray, 1 macrocell bitmap word, 2 clear the macrocell bitmap
``disp_data``           in   272    ray record, or [63:0] data, [71:64] byte enables, [74:72] word
``queue_credit``        out  1      one pulse when a ray leaves the tile's 2-entry ray queue
``req_valid``           out  1      memory request
``req_kind``            out  1      0 brick bitmap and base, 1 pool slot
``req_context``         out  4      context number
``req_addr``            out  11     macrocell ``m`` (kind 0) or slot ``s`` (kind 1)
``ret_valid``           in   1      memory return
``ret_context``         in   4      context number of the request
``ret_data``            in   64     brick bitmap (kind 0) or voxel bitmap (kind 1)
``ret_base``            in   11     slot base (kind 0), zero for kind 1
``tile_ivl_valid``      out  1      interval record to the collector
``tile_ivl_data``       out  96     interval record
``tile_ivl_credit``     in   1      one pulse when the collector frees a slot of this tile's queue
``tile_step``           out  1      one DDA step retired in this cycle
======================  ===  =====  =======================================================

A tile holds four interval credits after reset (the collector's queue depth
for the tile). It holds at most one request in flight per context, and a
return for a context comes only after that context's request.
