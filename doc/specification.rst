Hangzhou-DDA specification
==========================

Hangzhou-DDA is the ray traversal cluster of a neural-rendering accelerator.
It walks rays in grid space through a 128 x 128 x 128 occupancy grid with a
three-level digital differential analyzer (DDA), skipping empty macrocells
and bricks, and returns the intervals of occupied voxels along each ray. It
is built in ASAP7 for a 1.0 GHz core clock at the SS corner (0.63 V,
100 C). The ports, records and registers are in the interface document.

Grid and memories
-----------------

The grid is 128 voxels along each axis. It is divided into 8 x 8 x 8 = 512
macrocells of 16 voxels, and each macrocell into 4 x 4 x 4 bricks of 4
voxels. A voxel at integer coordinates ``(x, y, z)``, each 0 to 127, lies in

* macrocell ``m = {z[6:4], y[6:4], x[6:4]}`` (9 bits),
* brick ``b = {z[3:2], y[3:2], x[3:2]}`` of that macrocell (6 bits),
* voxel ``v = {z[1:0], y[1:0], x[1:0]}`` of that brick (6 bits).

Occupancy is held at three levels.

=====================  =================================  ==========================================
Data                   Where                              Addressing
=====================  =================================  ==========================================
macrocell bitmap       512 flip-flops in every tile       bit ``m``
brick bitmap of ``m``  ``u_brick_bm0``, ``u_brick_bm1``   bank ``m[0]``, word ``m[8:1]``, bit ``b``
slot base of ``m``     ``u_base0``, ``u_base1``           bank ``m[0]``, word ``m[8:2]``, bits ``32*m[1]+10`` to ``32*m[1]``
voxel bitmap of slot   ``u_pool0`` to ``u_pool3``         bank ``s[1:0]``, word ``s[10:3]``, bits ``64*s[2]+63`` to ``64*s[2]``
=====================  =================================  ==========================================

The slot of brick ``b`` of macrocell ``m`` is
``s = (base(m) + popcount(brick(m) & ((1 << b) - 1))) mod 2048``, so the
occupied bricks of a macrocell take consecutive slots from its base. The
pool holds 2,048 slots, which bounds every scene.

=====================  ===================  ==========  ===========================
Instance               Macro                Words       Use
=====================  ===================  ==========  ===========================
``u_brick_bm0``, 1     ``fakeram_256x64``   256 x 64    brick bitmaps
``u_base0``, 1         ``fakeram7_128x64``  128 x 64    slot bases
``u_pool0`` to 3       ``fakeram_256x128``  256 x 128   voxel bitmaps
=====================  ===================  ==========  ===========================

The SRAMs are single-ported, with no write mask. Each stands behind a
wrapper (``dda_sram_256x64``, ``dda_sram_128x64``, ``dda_sram_256x128``)
that also holds the BIST multiplexer. The project models all three macros
itself (``rtl/models``): a write replaces the word, a read returns the word
after the clock edge, and with ``ce_in`` low the output holds.

Number formats
--------------

The traversal runs in fixed point. Times and crossing times are unsigned
integers in units of 2^-12 (format U20.12, 32 bits). Each conversion below is
exact arithmetic on the real value of the FP32 input, so the reference model
and the RTL agree bit for bit.

Write ``fx(r) = floor(r * 4096)``. For each axis ``a``, let ``s_a`` be the
sign bit of the inverse direction. The traversal works in mirrored
coordinates, in which every ray moves towards larger coordinates:

==============  =====================================================  ==========================
Value           Rule                                                   Range
==============  =====================================================  ==========================
``ofix_a``      ``fx(origin_a)``                                       origin in (-4096, 4096)
``u_a``         ``s_a ? 524288 - ofix_a : ofix_a``                     mirrored origin
``ifix_a``      ``fx(abs(inverse_a))``                                 1 to 2^24 - 1
``static_a``    ``abs(inverse_a) >= 4096`` (infinity included)         the axis never crosses
``tmin``        ``0`` if t_min <= 0, else ``fx(t_min)``                t_min below 4096
``tmax``        ``2^24 - 1`` if t_max >= 4096, ``0`` if t_max <= 0,    0 to 2^24 - 1
                else ``fx(t_max)``
==============  =====================================================  ==========================

A ray is a miss, and gives only an empty last record, when any of these
holds: an origin component is NaN, infinite or outside (-4096, 4096); an
inverse component is NaN or has ``ifix_a = 0`` (zero, or below 2^-12); t_min
or t_max is NaN; t_min is 4096 or more; ``tmin >= tmax``; a static axis has
its origin cell ``ofix_a >> 12`` outside 0 to 127; or the slab clip below
leaves no time inside the grid.

The supported range is therefore a ray parameter below 4096, origin
components below 4096 in magnitude and inverse directions from 1 to 4096 in
magnitude (a direction of at most one voxel per unit of t on each axis). A
smaller inverse is traced along its direction rounded to a multiple of
2^-12, which can pass cells several voxels from the ray. An axis whose
inverse direction is 4096 or more moves less than one voxel over the whole
time range. It is taken as parallel to its planes: its
cell is the origin's and it never crosses. All other arithmetic below is
exact, so no crossing time wraps.

Ray setup
---------

Setup clips the ray against the grid and finds its first macrocell. For each
axis that is not static:

* ``t_in_a = floor(-u_a * ifix_a / 4096)`` (signed, about 38 bits), the time
  at which the ray crosses the grid's entry plane of that axis;
* ``t_out_a = t_in_a + 128 * ifix_a``, its exit plane.

Then ``t_entry`` is the largest of ``tmin`` and every ``t_in_a``, and
``t_exit`` the smallest of ``tmax`` and every ``t_out_a``. The ray misses if
``t_entry >= t_exit``. Otherwise ``0 <= t_entry < t_exit < 2^24``.

For each axis that is not static, with ``D_a = t_entry - t_in_a``:

* ``m_a = floor(D_a / (16 * ifix_a))``, which lies in 0 to 7;
* cell ``c_a = 16 * m_a`` (7 bits, mirrored);
* next macrocell plane ``tn0_a = t_in_a + 16 * (m_a + 1) * ifix_a``.

For a static axis, ``c_a = s_a ? 127 - (ofix_a >> 12) : ofix_a >> 12`` and
every crossing time of the axis is ``TINF = 2^32 - 1``.

The context starts at the macrocell level with ``t_cur = t_entry`` and no
open interval. The cell of a context along axis ``a`` in grid coordinates is
``p_a = c_a XOR (s_a ? 127 : 0)``. Every crossing time of an axis that is
not static stays at or below ``t_out_a``, which is below 2^32 - 1.

Traversal
---------

A context is at level ``L``: 0 for macrocells, 1 for bricks, 2 for voxels. A
cell at level ``L`` is ``size_L`` voxels wide (16, 4, 1), and it takes
``delta_L(a) = size_L * ifix_a`` to cross along axis ``a``. The context holds,
for each axis and level, the time ``tn[L][a]`` of the next plane of that
level. Only the current level and the levels above it are kept up to date.

Each pass of a context through the step unit does exactly one of three
things: descend, advance, or finish.

.. code-block:: text

   T       = min(tn[L][x], tn[L][y], tn[L][z])
   a       = first of x, y, z whose tn[L][a] equals T
   t_leave = min(T, t_exit)
   nonzero = t_cur < t_leave
   occ     = occupancy bit of the current cell at level L
   done    = T >= t_exit

   if nonzero and occ and L < 2:
       descend                                   (nothing else changes)
   else:
       closed = none
       if nonzero and occ:                       (an occupied voxel)
           if open: count = min(count + 1, 16383)
           else:    open = 1, t_open = t_cur, count = 1
       if nonzero and not occ and open:
           closed = (t_open, t_cur, count), open = 0
       if done:
           if open:      send (t_open, t_exit, count), last = 1
           elif closed:  send closed, last = 1
           else:         send the empty record
           free the context
       else:
           if closed:    send closed, last = 0
           advance along axis a

The occupancy bit of the current cell is the macrocell bitmap's bit ``m`` at
level 0, the context's brick bitmap bit ``b`` at level 1 and its voxel bitmap
bit ``v`` at level 2, with ``m``, ``b`` and ``v`` formed from ``p``.

A cell that the ray passes for zero time (``nonzero`` false, at a corner or
edge where two planes are crossed at once) neither opens, extends nor closes
an interval and never causes a descent. Ties between axes are broken in the
order x, y, z, one plane per pass.

Advance
~~~~~~~

.. code-block:: text

   c_a = (c_a with its low log2(size_L) bits cleared) + size_L
   tn[L][a] += delta_L(a)
   if L >= 1 and c_a is a multiple of size_(L-1): tn[L-1][a] += delta_(L-1)(a)
   if L == 2 and c_a is a multiple of 16:        tn[0][a]   += delta_0(a)
   t_cur = T
   L = 0 if L >= 1 and c_a is a multiple of 16
       1 if L == 2 and c_a is a multiple of 4
       L otherwise

A plane of a coarser level is also a plane of every finer level, so the times
agree exactly. Leaving a brick or a macrocell is an ascent. It needs no
memory, because the brick bitmap and base of the current macrocell are still
held in the context. The ray never advances out of the grid: the last plane
along any axis is at ``t_out_a``, which is at or after ``t_exit``, so the pass
that reaches it finishes the ray.

Descent
~~~~~~~

A descent from level ``L`` sends one memory request and parks the context
until the return.

========  =============  =================================================================
Level     Request        Return
========  =============  =================================================================
0         kind 0, ``m``  brick bitmap of ``m`` into the context, and its slot base
1         kind 1, ``s``  voxel bitmap of slot ``s``, with ``s`` from the base and brick bitmap
========  =============  =================================================================

While the request is out, the level-switch controller re-aligns every axis
that is not static to level ``L+1``. The axis that stepped last is already at
a plane, and the two lagging axes are somewhere inside the cell, so all three
use one rule. With ``T = tn[L][a]`` and ``d = delta_(L+1)(a)``:

.. code-block:: text

   k = the largest of 0, 1, 2, 3 with T - k*d > t_cur      (signed compare)
   tn[L+1][a] = T - k*d
   child index along a = 3 - k       (c_a[3:2] at level 1 with c_a[1:0] = 0, c_a[1:0] at level 2)

``k = 0`` always qualifies, because ``T > t_cur``. The parent's near plane
``T - 4*d`` is at or before ``t_cur``, so the child index lies in 0 to 3. A
static axis keeps its cell, and its times stay ``TINF``. On the return the
context moves to level ``L+1`` with ``t_cur`` and its interval unchanged, and
is ready to step again.

Intervals
~~~~~~~~~

Runs of occupied voxels, across brick and macrocell edges too, merge into one
interval. An interval opens at the entry time of its first occupied voxel
and closes at the entry time of the first cell found empty at any level, or
at ``t_exit``. ``count`` is the number of occupied voxels passed for a
nonzero time. Each pass sends at most one record, so each tile's interval
merger writes at most one record a cycle into its output FIFO.

Times go out as FP32. A fixed value ``v`` (below 2^24) becomes the FP32 value
``v / 4096``, which is exact, and zero is +0.0.

Steps
~~~~~

Every pass that is not a descent is one DDA step. ``tile_step`` pulses for
it, and the cluster's ``STEPS`` counter adds the pulses of all tiles.

Tile
----

``CONTEXTS`` contexts sit in each tile. The parameter stands in the package
``dda_pkg`` and is read by the ``CONTEXTS`` register. It is 6, the value in
the allowed range of 6 to 10 that comes nearest the planned 26,000 cells a
tile: the first synthesis gave 48,916 cells at 8 contexts, about 2,000 of
them a context (see the run record of the first synthesis).

==========================  ==========================  ==============================================================
Unit                        Module                      Function
==========================  ==========================  ==============================================================
ray queue and setup         ``dda_ray_setup``           2-entry ray queue with its own dispatch credit; conversion,
                                                        slab clip, entry macrocell; a ray every 8 cycles or better
context file                ``dda_context_file``        per context: cell, crossing times of the current level,
                                                        inverse direction, signs, static flags, level, bitmaps,
                                                        base, ``t_cur``, ``t_exit``, ray ID, open interval; seven
                                                        clock gates per context, one per group of fields
step unit                   ``dda_step_unit``           five stages (pick and read; crossing times; axis select and
                                                        bounds; occupancy and decision; write-back)
level-switch controller     ``dda_level_switch``        slot address, request register, re-alignment, return load
interval merger             ``dda_interval_merger``     fixed point to FP32, output FIFO, four collector credits
macrocell bitmap copy       ``dda_macro_bitmap``        512 flip-flops written by broadcast, byte enables, clear
==========================  ==========================  ==============================================================

The context file keeps the crossing times of the current level only. On an
ascent the parent's planes are recomputed from them, which is exact because
a coarser plane is also a finer one: from brick to macrocell
``tn + (3 - c[3:2]) * 4 * ifix``, from voxel to brick ``tn + (3 - c[1:0]) *
ifix``, and from voxel to macrocell ``tn + (15 - c[3:0]) * ifix``. This saves
192 flip-flops a context against keeping all three levels. ``t_cur``,
``t_exit`` and ``t_open`` are held in 24 bits, since they stay below 2^24.
The re-alignment of a descent is computed on every pass beside the step, as
``k`` = the number of ``j`` in 1 to 3 with ``j * d < T - t_cur``, and written
at the descent's write-back. The request register loads at the end of stage
4, so a descent costs 12 cycles from pick to a ready context, against 5 for
a step.

A context is free, loading, ready, in the step pipeline or parked. The step
unit picks one ready context per cycle by round robin, and a context in the
pipeline is not picked again until its write-back, so each context steps at
most once per five cycles. No state is bypassed between passes.

Setup hands a new context to the context file as one record: ray ID; per axis
``s_a``, ``static_a``, ``ifix_a`` (24 bits), ``c_a`` (7 bits) and ``tn0_a``
(32 bits); ``t_entry`` and ``t_exit`` (32 bits). A miss goes straight to the
interval merger as an empty last record and takes no context. Dispatch has
already reserved a context for every ray that it sends, so setup never waits
for one.

Cluster
-------

==============================  ============================  ====================================================
Unit                            Module                        Function
==============================  ============================  ====================================================
ray dispatch                    ``dda_ray_dispatch``          per tile a context credit and a ray-queue credit;
                                                              round robin over tiles that hold both; broadcast of
                                                              macrocell bitmap words
request arbiter                 ``dda_mem_arbiter``           one request queue per tile (``CONTEXTS`` entries),
                                                              a round-robin arbiter per bank over the queue heads
return crossbar                 ``dda_return_xbar``           SRAM output register, half select, return to the tile
interval collector              ``dda_interval_collector``    a 4-entry queue per tile with credits, round robin to
                                                              the interval port
update writer                   ``dda_update_writer``         frame state, checks, read-modify-write
memory BIST                     ``dda_mbist``                 March C- on all eight SRAMs
APB register block              ``dda_apb_regs``              ``pclk`` domain, handshake to the core registers
spine register slices           ``dda_spine_stage``           registers along the spine
wrappers                        ``dda_clock_gate``,           ICGx1, two-flop synchronizer, reset synchronizer
                                ``dda_sync``,
                                ``dda_reset_sync``
reset pipeline stage            ``dda_reset_stage``           one flip-flop of the reset pipeline
late input gates                ``dda_late_mask``,            the last gate before a port flip-flop for a late
                                ``dda_late_set``              input (``upd_valid``, ``ray_valid``)
==============================  ============================  ====================================================

Tiles 0 to 3 stand west of the center and tiles 4 to 7 east, and each half
has its own dispatch register, placed between that half's two tile columns.
The collector picks by round robin within each half into a two-entry buffer
at each center edge, then alternates between the halves. A half grants from
its own count of reserved buffer slots, registers the grant, and selects
the granted record in the next cycle, so no signal crosses the center into
its round robin or the wide select. The status registers and
counters sit at the west end of the spine, three register stages from the
center.

Two kinds of small module carry ``keep_hierarchy``, because synthesis would
otherwise undo what they are for. Each tile has its own ``dda_reset_stage``
at the center edge and at the tile, and each unit at the center has one of
its own; Yosys would merge all stages with one input into one flip-flop
driving the whole die. The late input gates apply ``upd_valid`` and
``ray_valid`` last, after the next state has been computed for both of their
values from flip-flops, so that the 500 ps and 450 ps input budgets leave a
gate or two of logic.

Each context has at most one request in flight, so a tile queue of
``CONTEXTS`` entries never overflows and no ready signal crosses the spine.
A tile queue offers only its head, so one bank at most grants a tile in a
cycle, and returns to a tile never collide. A context credit comes home when
the ray's last record reaches the interval collector.

Memory latency
~~~~~~~~~~~~~~

Counted from the tile's request register (edge 0), a request that meets no
other returns in 7 cycles. The requirement is 8.

====  ================  ==============================================================
Edge  Where             Stage
====  ================  ==============================================================
1     spine, at tile    request slice
2     center edge       request slice, written into the tile queue
3     SRAM              round robin and address multiplexer, captured by the SRAM
4     center            half select on the SRAM output, output register
5     center edge       return crossbar and slice
6     spine, at tile    return slice
7     tile              input register
====  ================  ==============================================================

A request written into an empty tile queue at edge 2 is offered to its bank
in the same cycle. The cluster's RTL asserts the 7-cycle latency for every
request that meets an empty queue and a free bank.

Update writer
~~~~~~~~~~~~~

The frame state is one registered state machine at the center (idle,
draining, open, closing, BIST). The writer takes one beat at a time. A beat
for an SRAM reads the word, merges the enabled bytes into the addressed half,
and writes the word back, so no beat can see a stale word and no later beat
overtakes an earlier one. A macrocell bitmap beat goes to every tile over the
dispatch bus with its byte enables. The checks come before any write. A BIST
request waits in the pending state until the cluster is idle outside a frame.

Resets
~~~~~~

Every flip-flop except the synchronizers has a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous one. ``rst_n`` is synchronized once
at the center (two flip-flops) and the synchronous reset is pipelined along
the spine to each tile's ``rst`` (two stages), where the tile registers it
once more before its fan-out. At the center each unit (dispatch, memory
arbiter, return crossbar, collector, update writer, BIST) registers it once
more in a stage of its own, so that the synchronizer drives a few dozen
loads and no unit's reset tree crosses the center; the dispatch register of
each half takes one stage more, in the spine beside it. A unit closes its
port with its stage (``ray_ready``, ``upd_ready`` and ``ivl_valid`` are
ANDed with the unit's reset), so the ports close at the third rising edge
after ``rst_n`` falls, as the interface states, while the unit's flip-flops
reset at the fourth. The handshake inside the unit uses the closed port, so
no transfer is taken or sent that the port did not show. ``presetn`` is synchronized at
the west end for the APB block. In scan test (``test_mode`` high) both
synchronizers are bypassed, so the reset is controlled from its pin, and the
ports close from the first rising edge after the pin falls.

The minimum core reset is set by the APB side, which must see it. The core
drives a ``core_up`` flag, low in reset, that the APB block reads through a
two-flop synchronizer on ``pclk``. A pulse is seen reliably when it covers
two ``pclk`` edges plus one for the synchronizer's first stage: 3 x 10 ns,
rounded up to 32 ``clk`` cycles. The core's own pipelines need far less: two
cycles of synchronizer, two of spine, one in the tile, one for a clock gate
to open and one to load the reset value, 7 cycles in all (at the center, with
one unit stage, 5).

The minimum APB reset is 4 ``pclk`` cycles: two for the synchronizer and two
for the handshake's ``pclk`` side to come up in the state that waits for the
acknowledge to be low.

The handshake between the domains is four-phase (request up, acknowledge up,
request down, acknowledge down), so each side recovers from a reset of the
other:

* A core reset alone drops the acknowledge. An access in flight ends
  exactly once: normally, with the data from before the reset, if the
  acknowledge reached ``pclk`` first, or else with ``apb_slverr``, read data
  zero and no effect. The core side serves nothing until ``core_up`` has
  been high for 31 cycles, because a request that the ``pclk`` side has
  already abandoned can still look high for about 43 ns after the reset at
  its minimum length. The holding register of the read data is kept through
  a core reset while the request is up, so an acknowledge raised just
  before the reset still returns its data.
* An APB reset alone drops the request and abandons the access. A core
  write already issued takes effect once. The ``pclk`` side starts in a
  state that waits for the acknowledge to fall before it raises a new
  request, so a stale acknowledge completes nothing. The request payload is
  cleared by the APB reset only once the request is low, because the core
  side can still take it in the two or three ``clk`` cycles after the
  request falls.
* A core-side access takes 4 to 7 ``pclk`` cycles in its access phase.

Clock gating
~~~~~~~~~~~~

Clock gates are explicit ``dda_clock_gate`` instances (ICGx1, test enable on
``scan_en``) on payload flip-flops only: each context's state, the macrocell
bitmap copy (one gate per byte of each word), queue entries, spine slice
data, the step unit's stage payloads (each stage's gate opens on the valid
of the stage before it, and the write-back and record registers on the
third stage's step and record) and the level-switch controller's registers
(each opens on the pass that uses it: a descent's alignment, a brick
level's slot count, an issued request). Valid, credit, pointer and
reset-pipeline flip-flops stay on the free clock, 78 of the tile's 7,063. Every gate's enable is ORed with its local reset, so a synchronous
reset reaches the flip-flops behind it in the gate's next cycle.

A gate sits ahead of its flip-flops in the clock tree, so its enable has a
shorter cycle than their data. No late port input (``ray_valid``,
``upd_valid``, ``ivl_ready``) and no signal from across the center reaches
a gate enable: such a gate opens on the registered ready or on registered
state alone, its register may then load data that no valid bit claims, and
where the register must keep its contents its data select holds them.

Scan
~~~~

Flip-flops become SDFHx1 after synthesis and are stitched by location, one
clock domain per chain. Each tile has chains 0 and 1 (``scan_in[1:0]``),
which are the cluster's chains ``2i`` and ``2i+1`` for tile ``u_tile<i>``.
Chains 16 to 18 are the top's ``clk`` flip-flops and chain 19 its ``pclk``
ones. No chain ends on the first stage of a synchronizer. In the RTL the
scan outputs are driven low.

Clocks and modes
----------------

========  ========  ========  =========  =====================================
Clock     Port      func      shift      Note
========  ========  ========  =========  =====================================
``clk``   ``clk``   1.0 ns    10.0 ns    setup uncertainty 30 ps, hold 10 ps
``pclk``  ``pclk``  10.0 ns   10.0 ns    asynchronous to ``clk``, setup 0.3 ns
========  ========  ========  =========  =====================================

In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0, and in
``shift`` mode at 1. Port budgets count from the mean clock arrival at the
port registers and hold in both modes:

========================  ==========  ===============================
Interface                 Budget      Note
========================  ==========  ===============================
``ray_*``                 450 ps      ``ray_ready`` as output
``ivl_*``                 400 ps      ``ivl_ready`` as input
``upd_*``                 500 ps      ``upd_ready`` as output
``apb_*``                 4.0 ns      to ``pclk``
``scan_*``                4.0 ns      shift mode only
========================  ==========  ===============================

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.
Setup is checked at SS with 5% on-chip variation, and hold at SS and FF.

Clock trees
~~~~~~~~~~~

The tile's tree is built by the tree builder with BUFx12 buffers and clock
wires estimated on M5, and routed on M4 to M6. The builder hangs the clock
gates on a tree of their own and balances it against the free registers
only as a whole, so a gate with a short branch clocks its registers early.
After the tree, the flow measures each gate's registers and puts a BUFx4
ahead of every gate whose registers arrive more than 12 ps before the mean,
in up to three rounds. The tile's flip-flops then sit 313 ps behind its
clock pin at SS, and its port registers within 15 ps of the mean.

At the top, the register tree is built with the tiles and SRAMs taken off.
Each tile's clock pin is then fed early by its Liberty view's insertion
delay, and the SRAM clock pins hang on the register tree, so that the
registers on both sides of the spine and of the SRAM ports are clocked
together. The constraints are read again after each tree, since the port
budgets count from the mean arrival.

The tiles are clocked later than that balance point by four BUFx12 tree
buffers (89 ps at SS, 67 ps at TT and 54 ps at FF). Balanced exactly, the
tile's flip-flops clocked before the top registers that capture the tile's
outputs at FF, because the balance is taken at SS and the top's path and
the tile's own tree scale differently between corners, and hold repair
then delayed every tile output. The offset is set in SS units and limited
by three slacks: setup from the tile outputs into the top at SS (at least
203 ps before the offset), hold into the tile inputs at SS and FF, and the
hold of ``scan_in`` into the first flip-flop of ``u_tile0``'s chains in
shift mode at FF, which bound at 103 ps on the tile views of release 1.1.
Those views gave the tile's inputs hold constraints without the derates;
timed with them, the same hold binds about 23 ps sooner, so the few
``scan_in`` paths into ``u_tile0`` and ``u_tile1`` take hold repair at the
top rather than a smaller offset for every tile. Setup into the tiles
gains the same amount.

Throughput
----------

The sustained workload is the case ``sustained`` (``+test=sustained``): a
scene of smooth blobs thresholded at the lowest level that fits at most
2,000 bricks (1,943), and 64 x 64 camera rays from (-70.5, 150.25, 190.75) towards
(64, 64, 64). Three ceilings bound the cluster:

* the step units, one step per cycle per tile: 8 steps per cycle;
* ray setup, one ray per 8 cycles per tile: ``steps per ray`` steps per
  cycle, 29 steps per ray on the sustained scene;
* the interval port, one record per cycle: ``1 / (records per step)``,
  about 21 steps per cycle on the sustained scene (0.048 records per step).

A context steps at most once per five cycles, and a descent parks it for the
7-cycle return plus a cycle each to issue and to load. With ``k`` steps
between descents, a tile's demand is about ``CONTEXTS * k / (5k + 9)``
passes a cycle, which saturates the step unit near ``k = 3`` at 8 contexts.
The sustained scene gives ``k = 4.6`` (the reference model's count). At 8
contexts the step units bind, and a tile retires about ``k / (k + 1) = 0.82``
steps per cycle, 6.6 for the cluster, less the passes that start and finish
rays. At 6 contexts the demand is about ``6 * 5.6 / 37 = 0.91`` passes a
cycle, or 0.75 steps, 6.0 for the cluster. The bench measured 6.311 steps
per cycle at 8 contexts and 5.409 at 6, in ``+test=sustained`` at the RTL
commit that set the value.
The requirement is 5 steps per cycle on the sustained workload.
``CONTEXTS`` is chosen within 6 to 10 after the first synthesis.

Power and IR drop
-----------------

The static drop limit is 3% per rail at 1.25 times the peak workload's
power. Drop is linear in current, so this is 3% / 1.25 = 2.4% at the
measured power. The budget gives 0.6% to the tile's own grid and 1.8% to the
path from the bumps to the tile pins and the top's cells. A project script
adds, for each of the eight tile instances and each rail, the top's drop at
that instance's pins to the tile's own drop, and fails above 2.4%.

The peak workload (``+test=peak``) fills 32 macrocells (a solid block of
64 x 64 x 32 voxels, all 2,048 bricks with every voxel set) and keeps every
context stepping through it. SRAM power enters at the requirement's
full-access figures: 2.5 mW per ``fakeram_256x128``, 1.5 mW per
``fakeram_256x64`` and 1.0 mW per ``fakeram7_128x64``.

Floorplan
---------

The cluster is a 5:1 strip between the shader array (north) and the MLP
engine (south). Its size follows from the tile, whose outline follows from
its cell area.

=======================  ===================  ==============================================
Item                     Size                 Derivation
=======================  ===================  ==============================================
tile                     148.98 x 75.57 um    the cells after the scan swap (5,736 um2 at
                                              synthesis) at 58% starting utilization, 2:1
spine                    36.24 um high        about 1,090 signals next to the center on M2,
                                              M4 and M6 at 58.6 tracks per um (69% full);
                                              134 rows of 0.27 um
die                      936.9 x 187.4 um     two tile rows and the spine (187.4 um high),
                                              held at 5:1
channels                 12 um                between tile columns and next to the center
center                   293 um wide          what the four tile columns and channels leave
=======================  ===================  ==============================================

The tiles stand in two rows of four, two columns each side of the center.
North-row tiles are mirrored about x, so every tile's port edge faces the
spine, and east-half tiles are mirrored about y, so their ports sit at the
end nearest the center. Every signal pin of the tile is on one vertical
layer at a multiple of its track pitch, so all four orientations land on
track. The top routes signals on M1 to M7 and none over a tile, and M8 and
M9 carry power only.

The eight SRAMs stand in columns across the center, vertically centered on
the spine, with their pin edges (left, M4) facing a shared pin channel of
30 um: 10 um for hold buffers at each pin edge and 10 um of bank logic. A
pool SRAM is 84 um high and blocks M1 to M4, so the spine ends at the
center's two edges, where the tile queues, return slices, collector inputs
and dispatch registers sit, and only the bank buses (about 620 signals)
cross the SRAM region on M6. Rays enter on the north edge above the center,
intervals and updates leave and enter on the south edge below it with
``clk`` and ``rst_n``, and the APB port, ``pclk``, ``presetn`` and the scan
ports are on the west edge, where the APB block and both synchronizers sit.

The tile's grid has M1 and M2 followpins, narrow M5 and M6 straps, and wide
M7 straps that are its supply pins. The top has M7 straps outside the
tiles and M8 and M9 meshes over the whole die, which reach the tiles' M7
pins at every crossing. The bumps are in ``flow/cluster/bumps.csv``,
generated by ``flow/cluster/bumps.py`` from the die size: 76 bumps, 38 a
rail, alternating in a checkerboard at 50 um from (25, 25) um.

Verification
------------

The reference model (``model/dda_model.py``) implements this document and
writes the scenes, rays and expected records into ``tests/cases/``. The
cluster bench (``tb/dda_cluster_tb.sv``) compares every record with the
model, per ray in order.
