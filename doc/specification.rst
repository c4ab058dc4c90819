==========================
Jember-WARP specification
==========================

Jember-WARP resamples one window of a video wall. It walks the output window in
raster order, maps every output pixel through a signed 16.16 affine transform into
the source frame, and filters the source neighborhood around that point: bicubic on
luma over 4x4 pixels, bilinear on the chroma sample of the pixel's own type. The
source comes from the frame-buffer controller in tiles of 16x4 pixels, which are
held in a direct-mapped cache of 128 tiles in eight 256x64 SRAMs. A second walker,
the predictor, runs a programmed distance ahead on the same transform and requests
missing tiles, so that the main walker, the stepper, normally finds every tile
present and issues one pixel a cycle. The result leaves as 8-bit 4:2:2 YCbCr on an
AXI4-Stream port.

The block is one flat macro on IHP SG13G2. The data path runs on ``clk_px`` at
133 MHz (7.52 ns). The register block runs on ``pclk`` at 50 MHz, asynchronous to
``clk_px``, and hands a complete setting to the data path only at a frame boundary.
The ports and registers are specified in the interface document (Jember-WARP
interface), and this document refers to registers by name.

The weight table size is set by the parameter ``PHASES`` (16, 32 or 64, planned 32).
The RTL is frozen with ``PHASES`` = 16 (At RTL freeze). We write PB = log2(PHASES) and
NP = PHASES/2 + 1, the number of stored phases. Throughput does not depend on
``PHASES``.


Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Module
     - Clock
     - Job
   * - ``jw_apb_regs``
     - pclk
     - APB4 slave, CTRL, COMMIT and STATUS, shadow copies of the settings and the
       weight table
   * - ``jw_config_cdc``
     - both
     - Commit handshake, copy of the shadow set into the active set, LOADED
   * - ``jw_clock_ctrl``
     - clk_px, ungated
     - Reset registers, ENABLE and request synchronizers, run and drain state,
       frame boundaries, root clock gate
   * - ``jw_stepper``, ``jw_predictor``, ``jw_affine_walk``
     - clk_px
     - The two walkers over the shared affine walk, tag checks, issue
   * - ``jw_tag_array``
     - clk_px
     - 128 tags of 11 bits with valid and pending bits, in four sub-arrays by tile
       parity, demand protection
   * - ``jw_fill_engine``
     - clk_px; its two port registers ungated
     - Request register, demand and prefetch queues, in-flight table of eight fills,
       response register, beat distribution, landing
   * - ``jw_bank_pair`` (4)
     - clk_px
     - Two SRAMs of one source row mod 4, address and capture registers, staging
       words, column select
   * - ``jw_weights``, ``jw_filter``
     - clk_px
     - Phase read and mirroring, weight folding, vertical and horizontal stages,
       rounding and clamp
   * - ``jw_output``
     - clk_px; its port register ungated
     - Border substitution, 4:2:2 packing, output FIFO of 16 entries, register slice

SRAMs, clock gates and synchronizers appear only inside ``jw_sram``,
``jw_clock_gate`` and ``jw_sync``. The SRAM is ``RM_IHPSG13_1P_256x64_c2_bm_bist``
with ``A_DLY`` at 1, every BIST pin at 0 and ``A_BM`` all ones.


Pixel format and arithmetic
===========================

The results below are exact. Every sum and product is an exact integer, and the
widths in the table at the end of this section hold every value that can occur.

Pixels and 4:2:2 order
----------------------

A pixel is 16 bits with Y in [7:0] and C in [15:8], in the source frame buffer and on
``m_axis_tdata`` alike. In the source, even columns carry Cb and odd columns carry Cr,
and the source width W is even. At the output, the pixel in column i of the window
(i counts from 0 at the window's left edge on every line) carries Cb when i is even
and Cr when i is odd. We write tc = i & 1 for the chroma type of an output pixel
(0 Cb, 1 Cr).

Sample position
---------------

The sample point of output pixel (i, j) is (xs, ys), two 32-bit two's complement
values in 16.16 format, built by addition only:

- line start: xl(0) = ORIGIN_X and xl(j+1) = xl(j) + STEP_LN_X, modulo 2^32,
- along the line: xs(0, j) = xl(j) and xs(i+1, j) = xs(i, j) + STEP_PX_X, modulo 2^32,

and the same for ys with ORIGIN_Y, STEP_LN_Y and STEP_PX_Y. The integer parts are
x0 = xs >> 16 and y0 = ys >> 16 (arithmetic shifts, so x0 and y0 are signed 16-bit
values) and the fractions are fx = xs[15:0] and fy = ys[15:0].

The sample is inside the source when 0 <= x0 <= W-1 and 0 <= y0 <= H-1. An output
pixel whose sample is not inside gets the border color without filtering: Y is
BORDER.Y and C is BORDER.Cb for even i or BORDER.Cr for odd i. The border color is
sent as programmed and is not clamped.

Phases and weights
------------------

The horizontal phase is px = fx >> (16 - PB) and the vertical phase is
py = fy >> (16 - PB). Each phase has four taps, t = 0 to 3, at offsets -1, 0, +1
and +2 from x0 (or y0). The table stores phases 0 to PHASES/2, and the others are
read mirrored:

- p <= PHASES/2: w[t] = WEIGHT[p][t],
- p > PHASES/2: w[t] = WEIGHT[PHASES-p][3-t].

A weight is a signed 10-bit value with 8 fraction bits, and the four weights of
every stored phase must sum to exactly 256. The horizontal weights wh[k] are those of
px and the vertical weights wv[t] those of py.

Luma
----

Luma column k (0 to 3) is ck = clamp(x0-1+k, 0, W-1), and luma tap t reads row
clamp(y0-1+t, 0, H-1).

The hardware does not move rows between bank pairs. It folds the weights instead,
and the folded form below defines the result. For a table whose phases sum to 256 it
gives the same value as the clamped rows. Bank pair b = (y0-1+t) mod 4 holds the row
of tap t. The valid taps form the range [tlo, thi], with tlo = 1 when y0 = 0 and 0
otherwise, and thi = 3 when y0+2 <= H-1, 2 when only y0+1 <= H-1, and 1 otherwise.
The folded weight of the pair holding tap t, for t in the range, is the sum of
wv[t'] over every t' with clamp(t', tlo, thi) = t. A pair that holds a tap outside
the range gets weight 0. A folded weight is an 11-bit signed value. For a table
whose phases sum to 256 it never leaves -1024 to 1023. For a table that breaks that
rule the folded weight is the sum modulo 2^11 (two's complement), and the reference
model does the same.

With Y(r, c) the luma of source row r and column c:

- V[k] = sum over the four pairs of (folded weight) * Y(row of that pair, ck),
- S = sum over k of wh[k] * V[k],
- Yout = clamp(floor((S + 32768) / 65536), 16, 235).

This rounds half up (an exact half goes toward plus infinity) and clamps to the
BT.709 limited range for luma.

Chroma
------

Chroma is bilinear between the two nearest source samples of the pixel's own type,
which lie two columns apart:

- c0 = x0 when (x0 & 1) == tc, else x0 - 1, and c1 = c0 + 2,
- d = xs - (c0 << 16), so 0 <= d < 2^17, and fx8 = d[16:9],
- c0' = clamp(c0, tc, W-2+tc) and c1' = clamp(c1, tc, W-2+tc).

The clamp keeps each tap on a column of type tc, so Cb and Cr never mix at the left
and right source edges. Each chroma sample is taken at the column that carries it, in
the source and at the output, and an odd output pixel's Cr is computed at that pixel's
own sample point. This is not BT.709 co-siting, which sites Cb and Cr together at the
even luma sample: the two agree only for STEP_PX = (1, 0), and otherwise the Cr of an
odd output pixel is taken (STEP_PX_X - 1, STEP_PX_Y) source pixels away from the
co-sited point. Rows are y0 and y1 = min(y0+1, H-1), with fy8 = fy >> 8.
With C(r, c) the chroma byte of the source pixel:

- CV0 = (256-fy8) * C(y0, c0') + fy8 * C(y1, c0'),
- CV1 = (256-fy8) * C(y0, c1') + fy8 * C(y1, c1'),
- Cs = (256-fx8) * CV0 + fx8 * CV1,
- Cout = clamp(floor((Cs + 32768) / 65536), 16, 240).

For example, take a 1920-wide source with flat Cb = 100 and Cr = 200, and an even
output pixel at xs = 1918.5. Then x0 = 1918, c0 = 1918, c1 = 1920 and fx8 = 64. Both
taps clamp to column 1918 and Cout = 100. Clamping c1 to W-1 instead would read the
Cr column 1919 and give 125.

Widths
------

.. list-table::
   :header-rows: 1
   :widths: 32 46 22

   * - Quantity
     - Range
     - Width
   * - xs, ys
     - 16.16, modulo 2^32
     - signed 32
   * - x0, y0
     - -32768 to 32767
     - signed 16
   * - px, py
     - 0 to PHASES-1
     - PB
   * - Stored weight
     - -512 to 511
     - signed 10
   * - Folded vertical weight
     - -1024 to 1023
     - signed 11
   * - V[k]
     - at most 4 * 1024 * 255 = 1,044,480 in magnitude
     - signed 21
   * - wh[k] * V[k]
     - at most 512 * 1,044,480 = 534,773,760 in magnitude
     - signed 30
   * - S
     - at most 2,139,095,040 in magnitude
     - signed 32
   * - (S + 32768) >> 16, before the clamp
     - -32,608 to 32,640
     - signed 16
   * - fx8, fy8
     - 0 to 255
     - 8
   * - CV0, CV1
     - 0 to 256 * 255 = 65,280
     - 16
   * - Cs + 32768
     - at most 16,744,448
     - 24

The luma bounds hold for any table content, because folding wraps at 11 bits. With a
table that sums to 256, V stays within -195,330 and 260,610.

An identity transform (origin on an even column and a whole row, unit steps along x
and y) with a phase 0 of (0, 256, 0, 0) returns the source unchanged, apart from the
clamps to 16 to 235 and 16 to 240.


Tile cache and fetch
====================

Tiles and slots
---------------

A tile is 16x4 source pixels, and tile (tx, ty) holds columns 16tx to 16tx+15 and rows
4ty to 4ty+3. The source is at most 4096 x 4096 pixels, so tx has 8 bits and ty has
10. The memory layout of a tile and its address are given in the interface document
(Jember-WARP interface, Source image in memory).

The cache has 128 slots. Software chooses a slot split per frame with CACHE_SPLIT,
and the hardware uses k = clamp(CACHE_SPLIT, 1, 6), clamped when the active set is
copied:

- slot = {ty[6-k:0], tx[k-1:0]} (7 bits),
- tag = {ty[9:7-k], tx[7:k]} (11 bits).

The slot map therefore repeats every 2^k tile columns and 2^(7-k) tile rows, from
64x2 tiles at k = 6 to 2x64 tiles at k = 1. Because tx[0] and ty[0] are in the slot
for every k, the four tag sub-arrays (one per parity of tx and ty) each hold one of
the up to four tiles of a neighborhood. Tags and their valid bits are flops and are
cleared at every frame start.

Bank pair r holds source row r of every tile. Its even SRAM holds words 0 and 2 of
that row and its odd SRAM words 1 and 3, where word w holds pixels 4w to 4w+3. The
SRAM address is {slot, w[1]}. Eight SRAMs of 256 words by 64 bits give the
131,072 bits of 128 tiles.

Tiles of a pixel
----------------

A pixel inside the source needs columns cl = clamp(x0-1, 0, W-1) to
cr = clamp(x0+2, 0, W-1) and rows rt = clamp(y0-1, 0, H-1) to rb = clamp(y0+2, 0,
H-1), so tile columns cl>>4 to cr>>4 and tile rows rt>>2 to rb>>2, at most 2x2 tiles.
A border pixel needs no tile, and no request ever addresses a tile outside the
source. Each pair reads word wl = cl>>2 and word wl+1, one from each of its SRAMs.
When cr>>2 = wl the second word is not used, and the stepper addresses a word of a
present tile in its place.

Fill and landing
----------------

The fill engine sends the tile address, keeps up to eight fills in flight, and
receives 16 beats per tile in request order. A beat taken at the port is held for one
cycle in the response register beside the pins (see Pipeline and latency), and the
fill engine counts it from there. Every beat then goes to all four bank pairs, and
the pair of its row keeps it in its staging words. A tile lands in two cycles. When
its last beat is taken at the port at the edge that ends cycle B:

- all eight SRAMs write words 0 and 1, and the tag is written, at the edge that ends
  cycle B+3,
- all eight SRAMs write words 2 and 3 at the edge that ends cycle B+4,
- the tag is valid for checks from cycle B+4,
- the stepper issues nothing in cycles B+2 and B+3, because their reads would meet
  these writes, and a stepper that waits only for this tile issues in cycle B+4.

The landing time is therefore 4 cycles. Beats of the next tile can arrive in every
one of these cycles, and the port accepts one beat a cycle without a pause.

Requests and pending tiles
--------------------------

Both walkers request tiles through one request register, which takes one request a
cycle, a demand before a prefetch. From there a demand goes into the demand queue and
a prefetch into the prefetch queue, 4 entries each. The fill engine sends the oldest
demand first and otherwise the oldest prefetch, as long as fewer than eight fills are
in its in-flight table. The request register takes a request only when its queue,
counted before this cycle's send and with a request of the same kind still in the
register, has room. A walker whose request was not taken decides again in the next
cycle from that cycle's state, so it never repeats a request that was taken.

A tile is pending from the cycle it sits in the request register until its tag is
valid in cycle B+4. Its in-flight entry retires only at the end of the second landing
cycle (B+4), so the tile stays pending through cycles B+1 to B+3 and never has a
cycle in which it is neither pending nor present. The tag array keeps a pending bit
per slot, but not the tag of the pending tile. The bit is set from the request
register and cleared when the tag is written with words 0 and 1 at the end of cycle
B+3, so a slot has at most one pending fill and takes a new request from cycle B+4
on. To tell a pending tile from a slot that is busy with another one, the tiles of
the predictor's check are compared with the request register and every queued and
in-flight fill. Both walkers see present and pending tiles, so a tile is requested
once. A slot keeps its old tile readable until the new one lands.

The stepper
-----------

The stepper issues one pixel a cycle when all tiles of the pixel are present, the
output FIFO has room (see Pipeline and latency) and no landing blocks it. Border
pixels also wait out cycles B+2 and B+3, because every issue takes the SRAM ports.
When a needed tile is neither present nor pending, the stepper makes a demand request
as soon as the slot has no pending fill, and stalls. The demanded slot is protected,
taking no other fill, from the cycle the demand enters the request register until
the stepper issues the pixel that demanded it. All protections belong to that pixel,
so they are released together, and at most four slots are protected, one per parity
sub-array.

At a frame start the stepper holds until the predictor leads by PREDICT_DIST pixels
or has passed the frame's last pixel, which is what gives the predictor its lead. The
stepper makes no demand during this hold.

The predictor
-------------

The predictor walks the same pixels up to PREDICT_DIST pixels (in raster index)
ahead of the stepper and stops after the frame's last pixel. Each cycle it looks at
its pixel i and, unless i ends its line, at pixel i+1. It treats the two as a pair
when the union of their tile ranges spans at most two tile columns and two tile rows
(a border pixel adds nothing to the union) and a double step keeps its lead within
PREDICT_DIST, that is lead + 2 <= PREDICT_DIST. It then checks every tile of the
box of at most 2x2 tiles that the union spans, one per parity sub-array, which can
hold a tile that neither pixel needs, and advances by two once all of them are
present or pending. Otherwise it checks pixel i alone and advances by one, while its
lead is below PREDICT_DIST. No tile is ever skipped, since every tile of pixel i+1
lies in the union.

The predictor requests at most one tile a cycle: the first tile of its check, in
sub-array order, that is neither present nor pending and whose slot has no pending
fill and is not protected. It does not move on while a tile of its check is missing,
so it waits as a whole while that tile's slot is pending or protected. A requested
tile counts as pending from the next cycle, when it sits in the request register, and
the predictor advances then at the earliest.

The predictor can fall behind the stepper, with PREDICT_DIST = 0 or when the stepper
issues pixel i while the predictor waits on a tile of pixel i+1. It then skips one
pixel a cycle, without checks or requests, until it is level again.

Head lookups
------------

Both walkers decide on a head window each cycle: the stepper's pixel at C0 and the
predictor's check. The tiles of that window are not read from the tag array in the
cycle of the decision. Each walker looks up the window that becomes its head one cycle
ahead, and keeps the result for the head in registers, per parity sub-array:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - State
     - Meaning
     - Kept by
   * - ``hit``
     - the slot is valid and holds the tile's tag
     - stepper, predictor
   * - ``busy``
     - the slot's pending bit is set
     - stepper, predictor
   * - ``pending``
     - the tile is in a queue or in the in-flight table of the fill engine
     - predictor

The window that becomes the head is already in registers a cycle ahead. For the
predictor it is the next or the one after the next window of its queue, chosen by
whether the head takes a double step, which is known from registers. Its position in
the queue is kept one-hot, and the window itself is copied into registers with its
one-hot slot selects at the end of the cycle before. Whether the next step is double
depends on the lead after the current cycle's step and issue, which is known too late
for the copy, so the copy is made at the position that the current lead flags give.
The copy is fresh, and the head does not take it in the next cycle, when that guess was
wrong or when its window is written into the queue at the same edge as the copy (a tail
completed by its next pixel, or a window written into an empty queue), since the copy
may then hold the entry's earlier contents. The head then takes the new copy one cycle
later. The guess changes only where the lead crosses PREDICT_DIST, and a fresh copy
costs a cycle only when the head is ready to move. In the bench only the 60 and 90
degree runs moved, by 2 and 2 pixels per 1000 cycles. The stepper's pixels pass a split stage
(clamps and tile ranges of the sample point), a one-entry skid that catches a pixel
arriving while the next stage stalls, and now a lookup stage ahead of C0. The lookup
stage holds the next pixel with its tiles, slots and one-hot slot selects, and takes a
new pixel whenever the head takes one or the stage is empty. It adds one cycle between
the walk and C0, which delays the first issue of a frame by a cycle when the stepper
does not wait for the predictor's lead (PREDICT_DIST = 0). It changes neither the hit
latency (11 cycles from C0) nor the throughput, since the stage moves whenever C0
does.

In the cycle before a window becomes the head, the lookup reads the tag array and the
fill engine's queues and table as they stand in that cycle. The same cycle can also
write the tag array and the fill engine, so the lookup is corrected for this cycle's
landing and request before it is registered:

- a first landing cycle (``land_valid`` and not ``land_half``) on the tile's slot sets
  ``hit`` to whether the landing tag is the tile's, and clears ``busy``,
- a second landing cycle of the tile itself clears ``pending``, since its in-flight
  entry retires then (the landing registers hold the retiring entry, which the fill
  engine asserts),
- a request register holding the tile's slot sets ``busy``, and holding the tile
  itself also sets ``pending``, since the request enters its queue at the end of the
  cycle,
- a frame start clears ``hit``, as it clears every valid bit.

A head that does not move is carried over with the same corrections. A request and a
first landing on one slot in the same cycle leave ``busy`` set, as in the tag array. The
correction uses only registers of that cycle (the landing registers and the request
register), and the choice between the looked-up window and the carried head is the
last step, so the decision itself selects two ready results.

The registers therefore always equal a lookup of the head in the current cycle's tag
array and fill engine. The request register is kept apart: each head also registers
whether the request register will hold one of its slots, and one of its tiles, on the
next cycle. This is compared with the register's next contents, which the fill engine
chooses from the demand and the prefetch of the cycle, and the choice between the
looked-up window and the carried head is again the last step. So the predictor's step
decision and the stepper's issue decision read registers only. The predictor also
compares its head's slot indices with the four protection registers in that cycle (a
5-bit compare per sub-array) before it requests, so a protection set by a demand or
released by an issue is seen at once, and no prefetch can enter a protected slot.

No stale state can reach a decision. A tile whose tag was overwritten by another
landing in the cycle before loses ``hit`` through the first correction, a tile cleared
by a frame start through the last, and a tile requested in the cycle before is pending
through the third. The stepper issues exactly as if it read the tag array in C0, and
the predictor requests and steps exactly as before. The testbench compares the
registers of both heads with a direct lookup in every cycle with a valid head.

The tag array compares every entry of a sub-array with the predictor's window tag
first and lets the select pick one of the 32 results, which is shorter than reading
the tag and comparing it after. The stepper's lookup reads the tag before the compare,
which has margin.

These rules are a protocol between the walkers, the fill engine and the landing. They
are checked, with both lookups of a cycle, the pending bits and the commit's settle
time, by two protocol models at the smallest size at which requests collide (Tile
cache protocol models). With no settle cycle the pipeline model finds the hazard that
the settle time exists for, and with one cycle it finds none, so the second cycle is
margin at the specified clock ratio.


Frames and configuration
========================

Frames
------

The window runs while the synchronized ENABLE and LOADED are both 1. It produces
frames back to back, each in raster order: lines j = 0 to Hw-1, columns i = 0 to
Ww-1, where Ww and Hw come from WIN_SIZE. ``m_axis_tuser`` is 1 on pixel (0, 0) of
every frame and ``m_axis_tlast`` on column Ww-1 of every line. A frame runs on one
active set from its first pixel to its last.

A frame boundary happens only when the stepper has issued the frame's last pixel, the
request register, both queues, the in-flight table and the landing stage are empty,
and the filter pipeline holds no pixel of the frame. The output FIFO and register
slice may still hold some. At the boundary the active set is copied if a commit is
pending, every tag is cleared, and both walkers restart at pixel 0 if the window
still runs. The boundary costs about a dozen cycles, mostly the nine pipeline stages
draining.

COMMIT and LOADED
-----------------

Software writes the shadowed registers and then COMMIT. The write raises a four-phase
request in ``pclk``, which ``clk_px`` sees through a two-flop synchronizer. When
``clk_px`` sees the request and has no acknowledge up, it waits for the next frame
boundary, or acts at once when no frame is in progress (the window is off, or
draining after its last frame), and then copies every shadowed
setting and the whole table into the active set, sets LOADED and raises the
acknowledge. ``pclk`` clears the request when it sees the acknowledge, and ``clk_px``
drops the acknowledge when it sees the request low. ``clk_px`` acts on the level of
the synchronized request at the boundary.

STATUS.COMMIT_PENDING is 1 while the request is up, while the synchronized
acknowledge is up, and in the two ``pclk`` cycles after the request falls. When it
reads 0 the copy is done and the handshake is idle. The two extra cycles are needed
because a ``rst_px_n`` can cut the acknowledge to one cycle, and ``clk_px`` may then
copy once more before it sees the request low, so no setting may change until that
has settled.

While COMMIT_PENDING is 1, a write to a shadowed register or to COMMIT returns
PSLVERR and has no effect, so the data under a visible request never changes. LOADED
is set by a completed copy and cleared only by ``rst_px_n``.

ENABLE and drain
----------------

Clearing ENABLE takes effect at the end of the current frame, because no new frame
starts at the next boundary. The window is then draining. It is off once the beat with
``m_axis_tlast`` of the frame's last line has been accepted and the request register
and queues, the in-flight table, the pipeline, output FIFO and register slice are all
empty. Only then does the root clock gate close and STATUS.ACTIVE fall. A drain with
``m_axis_tready`` held low lasts as long as the blender holds it. Setting ENABLE
again starts a new frame at pixel 0, after the current frame if one is still running.
During a drain it starts the new frame at once, without waiting for the output to
empty.

Source change
-------------

The source frame changes only through a COMMIT, normally one that writes SRC_BASE.
The frame-buffer controller must keep the old buffer unchanged until that COMMIT is
acknowledged (STATUS.COMMIT_PENDING back to 0). The reason is the prefetch. A window
that waits for the blender already holds tiles of its next frame, fetched long before
the frame is shown, and a buffer switched during that wait would give a frame made
of two source images. With the rule, every frame comes from one buffer, and the
switch takes effect at the first frame boundary after the COMMIT.


Pipeline and latency
====================

The filter pipeline never stalls. Only the stepper waits, for misses, landings,
frame boundaries and output credits. The stepper issues only while fewer than 16
pixels are issued and not yet moved into the register slice, which is the depth of
the output FIFO, so every issued pixel has a FIFO entry. The register slice holds two
more beats (its output register and a skid entry), so with ``m_axis_tready`` held low
the block holds at most 18 finished pixels.

The period leaves 7.52 - 0.23 = 7.29 ns after setup uncertainty. A register to
register stage of scan flops (clock to output about 0.45 ns, setup about 0.35 ns at
the slow corner) keeps about 6.5 ns, or 6.2 ns after 5% OCV, for logic and wire.
We plan about 0.6 ns per mm of buffered wire, and no stage except C9 crosses more
than about 1 mm.

.. list-table::
   :header-rows: 1
   :widths: 8 46 22 24

   * - Cycle
     - Work
     - Place
     - Longest wire
   * - C0
     - Issue decision (the head's hit registers, landing block, credit), issue
       registers loaded at its end
     - south band
     - 1 mm to the far channel
   * - C1
     - SRAM address at the pins and sampled at its end, phase weights read
     - channels, spine
     - short
   * - C2
     - SRAM read, ``A_DOUT`` captured at its end
     - channels
     - at the pins
   * - C3
     - Column select, folded weights registered once per pair
     - channels, spine
     - 0.8 mm
   * - C4
     - Vertical products (16 luma, chroma lerps)
     - spine
     - short
   * - C5
     - Vertical sums
     - spine
     - short
   * - C6, C7
     - Horizontal products and their sum
     - spine
     - short
   * - C8
     - Rounding, clamp, border, packing
     - spine, south end
     - short
   * - C9
     - Transport to the east edge
     - south band
     - 1.1 mm
   * - C10
     - Output FIFO head
     - east edge
     - short
   * - C11
     - Beat on ``m_axis`` (register slice output)
     - east edge
     - to the pins

The SRAM read stage is the tight one. Clock to ``A_DOUT`` is about 5.4 ns at the slow
corner with the load of the capture flop and its wire, or 5.66 ns with 5% OCV. That
leaves 7.29 - 5.66 - 0.35 = 1.28 ns for wire and clock skew, so the capture flops sit
at the pins and nothing else is in C2. The SRAM clocks run at least 0.5 ns ahead of
their channel's flops, which raises this to about 1.8 ns or more, and the lead is set
for the SRAM input hold (see Clocking).

At the ports, the fetch inputs and outputs keep 7.52 - 4.1 - 0.23 = 3.19 ns inside
the macro, the stream ports 7.52 - 3.0 - 0.23 = 4.29 ns and the APB ports
20 - 9 - 0.6 = 10.4 ns. Every port is registered next to its pins, and
``m_axis_tready`` feeds only the register slice. The handshake outputs
``fetch_req_valid``, ``fetch_rsp_ready`` and ``m_axis_tvalid`` come from registers of
their own, with only the port buffer behind them (Resets).

Inside the macro, the 3.19 ns of the fetch inputs must cover the wire from the west
pins as well as the logic. In run route-03 the paths from ``fetch_rsp_valid``
into the beat counter and the fill count missed setup at the slow corner by up to
0.372 ns. The fetch inputs therefore reach only registers beside the pins. A beat
taken at the port (``fetch_rsp_valid`` and ``fetch_rsp_ready`` both 1 at an edge) is
held for one cycle in ``rsp_valid_q`` and ``rsp_data_q``, a taken request in
``launched_q``, and the beat counter, the fill count and everything behind them count
these copies. This costs the miss path one cycle, which is in the landing time of
Fill and landing, and costs the hits nothing.

Hit latency
-----------

The hit latency is exactly 11 cycles. A pixel issued in cycle t (C0) is presented on
``m_axis`` in cycle t+11, when ``m_axis_tready`` is high and the FIFO holds no
earlier pixel. The requirement allows 12, which leaves one cycle for a wire stage
that placement may call for.

At the ports, this is seen from the fetch port. For a pixel that waits only for one
tile whose last beat is taken at the edge that ends cycle B, the beat is presented in
cycle B + 4 + 11 = B + 15. The testbench prints the hit latency as the beat's cycle
minus B minus the landing time of 4, which is 11.


Throughput
==========

The workload
------------

The throughput target is set on a 192x192 window rotated by 30 degrees at unity
scale (36,864 pixels) about its centre, which maps to source point (255.8, 255.7) of
a 512 x 512 source, with PREDICT_DIST = 256 and CACHE_SPLIT = 4. The bench frame
buffer takes the first beat of a request at the 64th edge after the edge that takes
the request, or right after the previous request's last beat if that is later, and
the other beats one an edge. The angles run uses the same placement with its own
angle, split and PREDICT_DIST.
The testbench's workload run (``+test=workload``) plays two such frames back to back
and measures the second, from the end of the first frame to the end of the second.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Item
     - Per frame
     - Source
   * - Fills
     - 677
     - ``+test=workload``
   * - Beats, 16 per fill
     - 10,832 (0.29 per pixel, 28% of the port)
     - from the fills
   * - Tiles of the first line
     - 48
     - estimate
   * - Issue cycles
     - 36,864
     - one per pixel
   * - Landing cycles, 2 per fill
     - 1,354
     - from the fills
   * - Start, until the first tiles land and the predictor leads
     - about 550
     - estimate
   * - Frame boundary
     - about 12
     - estimate
   * - Cycles
     - 38,831
     - ``+test=workload``
   * - Throughput
     - 949 pixels per 1000 cycles
     - ``+test=workload``

The requirement is 850. Tags are cleared at every frame start, so every frame pays
the start and fetches its tiles again, and the sustained figure equals the per-frame
one. Without the predictor's lead every fill is a demand, and the cycle model of the
first plan gave 0.41 pixels a cycle with PREDICT_DIST = 0 (estimate).

Envelope
--------

Throughput depends on whether the tiles that one output line and the predictor's
lead need at the same time map to different slots. The slot map repeats every
16 * 2^k source columns and 4 * 2^(7-k) source rows. When one of these repeat
offsets lies along an output line, within a tile's reach across it and within the
window's width along it, the stepper and the predictor evict each other's tiles and
throughput falls to between 0.02 and 0.5 pixels a cycle (estimate). A wide window
also runs out of slots, since one line of it needs more tiles than the cache holds.

The table lists the split and PREDICT_DIST to use. For windows up to 192 pixels wide
they are CACHE_SPLIT = 4 with PREDICT_DIST = 256 up to 45 degrees, and CACHE_SPLIT =
1 with PREDICT_DIST = 512 above. The angle is the rotation folded into 0 to 90
degrees (a rotation by a, -a, 180-a or 180+a degrees behaves alike). The measured
rows name their testbench run. The estimates come from the cycle model of the first
plan, in steps of 5 degrees, with the predictor moving one pixel a cycle,
PREDICT_DIST = 256, a single request queue of 4 entries, unity scale and the window
inside the source. They were not repeated for the predictor as built. Up to 512
pixels wide, the cases not listed stay below 0.85 with every split (estimate). Wider
windows are listed on the axis only. A few degrees off the axis some of them reach
0.85 with another split, and from 15 degrees on none does. The block still produces
correct frames outside the envelope, only slower.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 18 20

   * - Window
     - Angle (degrees)
     - CACHE_SPLIT
     - PREDICT_DIST
     - Pixels per 1000 cycles
     - Source
   * - 192 x 192
     - 0
     - 4
     - 256
     - 954
     - ``+test=angles``
   * - 192 x 192
     - 30
     - 4
     - 256
     - 949
     - ``+test=workload``
   * - 192 x 192
     - 45
     - 4
     - 256
     - 944
     - ``+test=angles``
   * - up to 192 wide
     - 0 to 45
     - 4
     - 256
     - 930 to 960
     - estimate
   * - 192 x 192
     - 60
     - 1
     - 512
     - 939
     - ``+test=angles``
   * - 192 x 192
     - 90
     - 1
     - 512
     - 906
     - ``+test=angles``
   * - up to 192 wide
     - 50 to 85
     - 1
     - 512
     - 920 to 950
     - estimate at PREDICT_DIST 256
   * - 256 wide
     - 0 to 25
     - 5
     - 256
     - 940 to 950
     - estimate
   * - 256 wide
     - 30 to 75
     - 1
     - 256
     - 920 to 930
     - estimate
   * - 256 wide
     - 80
     - 2
     - 256
     - 910
     - estimate
   * - 384 wide
     - 0 to 25
     - 5
     - 256
     - 940 to 960
     - estimate
   * - 384 wide
     - 30 to 40
     - 1
     - 256
     - 940
     - estimate
   * - 512 x 16
     - 0
     - 6
     - 256
     - 897
     - ``+test=wide``
   * - 512 wide
     - 0
     - 6
     - 256
     - 960
     - estimate
   * - 512 wide
     - 5 to 25
     - 5
     - 256
     - 860 to 950
     - estimate
   * - 512 wide
     - 30
     - 4
     - 256
     - 870
     - estimate
   * - 640 to 960 wide
     - 0
     - 6
     - 256
     - 960
     - estimate
   * - 1024 wide
     - 0
     - 6
     - 256
     - 860
     - estimate
   * - 1280 wide
     - 0
     - 6
     - 256
     - 760
     - estimate
   * - 1920 x 8
     - 0
     - 6
     - 256
     - 574, fetch-bound
     - ``+test=wide``
   * - 1920 wide
     - 0
     - 6
     - 256
     - 580, fetch-bound
     - estimate

The wide run (``+test=wide``) uses short windows of 16 and 8 lines, in which the
frame start weighs more than in a full-height window.

A quarter turn is the weak case inside the small windows. At exactly 90 degrees
every line that enters a new tile column needs the whole column of tiles at once,
about 49 for a 192-wide window, and the predictor waits there for queue room. A
predictor that moves one pixel a cycle, like the stepper, regains the lead it loses
there only while the stepper stalls, and the angles run gave 832 pixels per 1000
cycles with it. The predictor as built steps over two pixels in a cycle where their
tiles allow (The predictor), which gave 846 at PREDICT_DIST = 256 and 908 at 512 in
the angles run, and 906 at 512 since the predictor's head takes no fresh copy of its
next window (Head lookups).

A full-panel window is fetch-bound under every split. A 1920-wide line at 0 degrees
needs 122 tile columns in one or two tile rows, 213 tiles on average, while the cache
holds 128. Nearly every line therefore fetches its tiles again. The wide run's
1920 x 8 window takes 1,648 fills for 15,360 pixels, 1.7 beats per pixel, and the
port's one beat a cycle caps it at 574 pixels per 1000 cycles, below the 780 of
1080p50. This follows from the cache size in the requirements.


Resets
======

Each reset clears its own domain only, and both resets are synchronous to their own
clock. The clocks must run while a reset is asserted.

``rst_px_n`` is sampled by a reset input register on the ungated clock, which holds
``rst_px_q = !rst_px_n``. One distribution stage of replicated ungated flops then
gives the active-high ``rst`` of the units. The root clock gate is forced open while
``rst_px_q`` or the distribution stage is 1, and every fine gate of a register with a
reset opens while ``rst`` is 1. ``fetch_req_valid``, ``fetch_rsp_ready`` and
``m_axis_tvalid`` are low in every cycle after an edge that sampled ``rst_px_n`` low,
and the handshake inputs ``fetch_req_ready`` and ``fetch_rsp_valid`` are masked with
``!rst_px_q`` inside, as is the slice's valid that ``m_axis_tready`` meets, so no port
accepts a transfer until the logic behind it is out of reset.

Each of the three outputs comes from a register of its own beside its pin (the port
register), which the placement stage finds by its path to the pin. Beside the inner
register that the unit's logic uses (the fill engine's request and response-ready
registers and the slice's valid), the port register takes the inner register's next
value ANDed with ``rst_px_n`` itself, the value that the reset input register samples
at the same edge. The port registers run on the ungated clock, like the reset input
register, so the first edge that samples ``rst_px_n`` low reaches them even with the
root gate closed at power up (R1). At an edge where the root gate is open they load
with their inner registers, so each port register equals its inner register masked
with ``!rst_px_q``, the cycle behaviour of release 1.2, where the mask was a gate at
the output. The gate closes only with the fetch port idle and the output empty
(``a_gate_closes_empty``), so while it is closed the inner registers and their next
values are 0, and the port registers stay 0. ``a_fetch_req_valid``,
``a_fetch_rsp_ready`` and ``a_port_valid`` check the equality at every ``clk_px`` edge
from the second on; each was seen to fail in ``+test=resets`` with the port register's
reset term left out (and ``a_port_valid`` with the port register a cycle late). The
four-state reset simulation checks the three outputs from the first edge of a power-up
with every flop and the root gate unknown.

The gate at the output drew the reset input register's wire across the die: in run
route-08 the clock to
``m_axis_tvalid`` was 6.758 ns at the slow corner, through about 1.2 mm of wire from
that register at the south pins. Now ``rst_px_n`` itself runs to the west and east
pins, inside the half period that its budget leaves (Jember-WARP integration notes,
Port budgets).

``rst_px_n`` clears LOADED, the acknowledge, the run and
drain state, the tags, the slot protections, the request register, queues and
in-flight table, the pipeline valid bits (the stepper's skid, lookup stage and head,
and the predictor's queue and head), the heads' lookup state, the output FIFO and the
register slice. The window then stays off, and
STATUS.LOADED reads 0, until the next COMMIT completes. A commit whose request is
still up in ``pclk`` completes after the reset, with the same data, since the shadow
registers cannot change under it. A frame cut short by the reset is not finished. The
frame-buffer controller drops this port's outstanding responses on the same reset.

``presetn`` resets the APB interface, ENABLE and the commit request. The settings and
the table have no reset, so the data under a visible request never changes, and the
four-phase handshake survives a reset on either side. The interface document gives
``apb_pready`` around the reset (Jember-WARP interface, APB access). A commit whose
request is dropped by ``presetn`` before ``clk_px`` has acted on it is lost, and the
active set stays as it was. If ``clk_px`` has already copied, the handshake completes
and COMMIT_PENDING reads 1 until the acknowledge has dropped. Apart from the
request and its two settle cycles, which ``presetn`` clears, STATUS holds no state of
its own in ``pclk``. After ``presetn`` it shows LOADED and ACTIVE of ``clk_px``
and any acknowledge still up, none of which ``presetn`` clears. Because ENABLE is
cleared, a running window stops at the end of its frame as in ENABLE and drain.

When both resets overlap, each domain clears as above. Afterwards ENABLE, the request
and the acknowledge are 0. LOADED is 0, unless ``clk_px`` left its reset while a
commit request was still visible, in which case that commit completed with the
unchanged shadow set. The window stays off until software sets ENABLE, and in the
first case also completes a COMMIT.

Minimum lengths
---------------

The synchronizers have no reset. They sample on the ungated clocks during a reset as
at any other time, so they hold the true level of the other domain two edges after
the reset starts, and no stale request, acknowledge or ENABLE is acted on when it
ends.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Edges needed
     - clk_px
     - pclk
   * - Reset input register samples the reset
     - 1
     - 1
   * - Distribution stage
     - 1
     -
   * - First gated edge with the reset active, the gates being forced open by the
       reset input register
     - 1
     - 1
   * - Synchronizers flushed, in parallel with the rows above
     - (2)
     - (2)
   * - Margin
     - 5
     - 2
   * - Minimum length in cycles
     - 8
     - 4

``rst_px_n`` must be low for at least 8 ``clk_px`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles, from any start state, a closed root gate at power up
included. The margin covers a further distribution stage that placement may add and,
on ``rst_px_n``, the frame-buffer controller, which drops this port's outstanding
responses on the same reset.


Floorplan
=========

Area and outline
----------------

The outline is a rectangle of 1.6:1, sized for 54% utilization counted as standard
cells and SRAMs over the core. Before the RTL was written, we sized it from an estimate
of every unit's cells. The outline is now fixed from the synthesized netlist (At RTL
freeze), and the plan below, which comes from synthesis of the current RTL, replaces
the estimate as the budget of the units. A cell here is a standard cell after
synthesis without buffers and tie cells, and the cell count includes the flops.

The outline stays at its frozen size after the RTL changes that followed the freeze.
With the heads' lookups a cycle ahead and the walkers' prefix adders, the placed cells
without buffers fill 55.6% of the core (placement of commit 179e056), against 54.3%
for the frozen RTL, and the floorplan check holds placement to 55.6% within one point.
With buffers the ceiling stays at 60% (56.9% there).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Unit
     - Estimated flops
     - Estimated cells
     - Planned flops
     - Planned cells
   * - APB register block with the weight table (``jw_apb_regs``)
     - 1,100
     - 3,000
     - 733
     - 2,466
   * - Configuration crossing and active set (``jw_config_cdc``)
     - 1,050
     - 1,600
     - 690
     - 703
   * - Phase read, mirroring and weight folding (``jw_weights``)
     - 200
     - 2,600
     - 272
     - 1,743
   * - Stepper and predictor (``jw_stepper``, ``jw_predictor``)
     - 550
     - 3,400
     - 1,730
     - 13,606
   * - Tag array (``jw_tag_array``)
     - 1,550
     - 5,000
     - 1,688
     - 9,554
   * - Fill engine (``jw_fill_engine``)
     - 300
     - 900
     - 674
     - 4,990
   * - Bank pairs (4 ``jw_bank_pair``)
     - 1,900
     - 4,000
     - 1,872
     - 6,859
   * - Filter (``jw_filter``)
     - 750
     - 10,500
     - 757
     - 19,581
   * - Output and clock control (``jw_output``, ``jw_clock_ctrl``)
     - 430
     - 1,100
     - 376
     - 1,279
   * - Top level (``jember_warp``)
     -
     -
     - 0
     - 8
   * - Units summed
     - 7,830
     - 32,100
     - 8,792
     - 60,789
   * - Saved across units in the flat netlist
     -
     -
     - -125
     - -5,947
   * - Block
     - about 7,800
     - about 32,100
     - 8,667
     - 54,842

The planned figures come from ``make cell-plan`` on the RTL of commit 13299b1
(``PHASES`` = 16, the heads' lookups a cycle ahead, prefix adders in the walkers), with every enable gated as the
flow's synthesis has it since commit 1ebd14a. It synthesizes the RTL with the options
of the flow's synthesis against the slow library, once with every unit kept as a module of its own and once
flat, as the flow builds the netlist. A unit kept apart cannot simplify logic across
its ports, so the units sum to 5,947 cells more than the flat netlist. On the RTL of
commit 522d1ff most of this was at the tag array, which cost about 2,400 cells more
when it alone was kept apart. The
block's figures, and the budget below, are those of the flat netlist.

The estimate came close on flops but not on the logic beside them. The walkers, the tag
array, the fill engine, the bank pairs and the filter have about 48,000 cells besides
their flops, against 18,750 estimated, which is two to seven times as many for each of
them. Against commit 522d1ff's plan, the heads' lookups a cycle ahead (Head lookups)
and the walkers' prefix adders added 2,627 logic cells and 231 flops to the flat
netlist, most of them for the stepper's lookup stage, the predictor's candidate copy and
the adders.
The estimate took ``PHASES`` as the main lever on size, but none of these units
depends on it. The APB register block, which holds the weight table, has only 2,499
cells at ``PHASES`` = 16, so no setting of ``PHASES`` brings the block near 32,100.

The placed design is held to the plan by rows, where the buffers are left out because
placement and the clock tree add them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Row
     - Estimate
     - Plan
     - Budget
   * - Scan flops
     - 7,800
     - 8,667
     - 8,840
   * - Other logic cells, clock gates included
     - 24,300
     - 46,175
     - 47,098
   * - Tie cells, shared up to a fanout of 8
     - 1,200
     - 1,294
     - 1,319
   * - Hold cells
     - 600
     - 956
     - 975
   * - Standard cells without buffers
     - 33,900
     - 57,092
     - 58,232

The tie cells are planned from the constant pins of the flat netlist in groups of
eight. There are 9,187 pins tied high (the reset pin of every flop, and ``A_DLY`` and
``A_BM`` of each SRAM) and 1,155 tied low (mostly the SRAMs' BIST inputs), which gives
1,149 + 145 = 1,294 tie cells.

The hold cells are planned from the clock plan. Short paths need delay where they are
launched earlier than they are captured, and the plan sets two such offsets. Every
SRAM input that carries data (600: 64 data, 8 address and 3 control pins on each of the
eight SRAMs) needs up to about 1.0 ns of hold at the slow corner, of which the SRAM
clock's 0.5 ns lead over its channel covers about half (see Fine gates and SRAM
clocks), so each gets one cell. The channels' registers are clocked about 0.45 to
0.5 ns after the south band on average, more than the shortest path into them, so
each bit that enters a channel from the south band gets one cell: the 64 fill data
bits, shared by the four staging words of a pair, and about 25 bits of the issue bundle
(addresses and controls), in each of the four pairs, 4 x 89 = 356. The plan is
600 + 356 = 956 cells, and the budget adds 2% as in the other rows.

The SRAM clock's lead is now set for the inputs' hold (see Fine gates and SRAM clocks),
so few of the 600 cells planned there are needed. The budget of 975 is kept, and
``make check-sram-hold`` counts every hold cell of the final database against it, those
of the tree, global routing and the post-route repair together.

``make check-cell-budget`` fails when the placed design exceeds the budget in any row
or in total. The budget is the plan plus 2% in every row. The margin covers the spread
of synthesis and the cells that placement repair adds. Flat syntheses of the same RTL
that differed only in the order of the netlist gave 44,278 to 44,646 other logic cells
(with the heads' enables then ungated), a spread of 0.8%, and their flops and tie
cells did not change. On the frozen RTL, the flow's own synthesis gave 43,955 other
logic cells against 44,121 from the flat synthesis of ``make cell-plan``. Placement in
run route-03 added 8 logic cells and no flops, and placed 1,254 tie cells, where its
netlist's constant pins give 1,255. Its placed database meets every row of the budget
(8,369 flops, 43,963 other logic cells, 1,254 tie cells), but it was built from the
frozen RTL, before the fetch response register slice and the walkers' carry-select
sums.

The first outline was sized from the estimate:

.. list-table::
   :header-rows: 1
   :widths: 46 14 18 22

   * - Item
     - Count
     - um2 each
     - um2
   * - Scan flops (``sg13g2_sdfrbpq_1``, 16.80 x 3.78 um)
     - 7,800
     - 63.5
     - 495,300
   * - Other logic cells
     - 24,300
     - about 11
     - 267,300
   * - Tie cells, shared up to a fanout of 8
     - 1,200
     - 7.26
     - 8,700
   * - Hold cells (``sg13g2_dlygate4sd3_1``)
     - 600
     - 16.3
     - 9,800
   * - Standard cells
     -
     -
     - 781,100
   * - SRAMs, 784.48 x 118.78 um
     - 8
     - 93,180
     - 745,400
   * - Cells and SRAMs
     -
     -
     - 1,526,500

The tie count covers the tied-off asynchronous reset pin of every flop
(7,800 / 8 = 975 ties) and the 206 constant pins of each SRAM (BIST inputs, mask
and delay select, 8 * 206 / 8 = 206 ties). At 54% the core needs
1,526,500 / 0.54 = 2,826,900 um2. The core sits 10 um inside the outline on every
side, and the outline is 1.6:1. Solving (1.6h - 20)(h - 20) = 2,826,900 and
rounding to whole rows of 3.78 um and sites of 0.48 um gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Planned size
     - Width x height (um)
     - Area
   * - Outline
     - 2,155 x 1,347 (1.60:1)
     - 2.90 mm2
   * - Core, 351 rows
     - 2,135 x 1,327
     - 2.83 mm2, 53.9% used

At RTL freeze
-------------

The RTL is frozen at commit f1a83a4 (``PHASES`` = 16). Its netlist has 52,324 logic
cells without buffers and ties (run route-02), 8,369 of them flops, which is 1.6 times
the estimated 32,100. The outline follows the synthesized netlist. The flow sizes the
die at 1.6:1 for 54% utilization of the core, which lies 10 to 14 um inside the die, to
whole rows and sites:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Frozen size (run route-02)
     - Width x height (um)
     - Note
   * - Die
     - 2,276.00 x 1,422.38
     - 1.600:1
   * - Core, 370 rows
     - 2,255.52 x 1,398.60
     - 54.2% used at placement

Runs place-01 to route-01 had a core of 1.6:1 with the margins outside it, which left
the die at 1.592:1.

Placement
---------

::

                                     2,135 um
    north +-------------------------------------------------------------------+
          | SRAM 0E (N)               |             | SRAM 1E (N)               |
          |   channel, bank pair 0    |    spine    |   channel, bank pair 1    |
          | SRAM 0O (FS)              |             | SRAM 1O (FS)              |
          |   30 um gap, blockage     |   weights,  |   30 um gap, blockage     |
          | SRAM 2E (N)               |   vertical  | SRAM 3E (N)               |
          |   channel, bank pair 2    |   and       |   channel, bank pair 3    |
          | SRAM 2O (FS)              |  horizontal | SRAM 3O (FS)              |
    west  +-------------------------------------------------------------------+ east
    fetch | fill engine  predictor  tags  stepper   clock, APB, config  output |m_axis
          +-------------------------------------------------------------------+
                        south: APB, clk_px, pclk, resets, scan

Each column of SRAMs is 784.48 um wide and stands at the west or east edge of the
core, which leaves a spine of 2,135 - 2 * 784.48 = 566 um. The two SRAMs of a pair
face each other with their pin edges across a channel of 130 um. A 10 um halo on each
pin edge leaves 110 um of placement rows. The inner end of each SRAM, which faces the
spine, keeps 5 um free of rows, because a standard-cell n-well closer to the SRAM's own
well breaks the well spacing rule NW.b1. Pairs stack back to back with a 30 um gap
under a hard placement blockage. A column is 4 * 118.78 + 2 * 130 + 30 = 765 um high
and starts at the north edge of the core, so the south band is 1,327 - 765 = 562 um
high. On the larger frozen core (run route-02) the spine is 685.8 um wide and the south
band 633.5 um high.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Region
     - Contents
     - Cell area (um2, estimate)
     - Density (estimate)
   * - Channel (each of 4)
     - Address and capture registers, staging words, column select, ties, 150 hold
       cells
     - 39,200 of 86,300
     - 45% (limit 70%)
   * - Spine
     - Weight read and folding, filter
     - 194,800 of 433,000
     - 45%
   * - South band
     - Control units west to east along the data flow, APB, configuration crossing,
       output
     - 429,400 of 1,200,000
     - 36%

The fetch and stream port registers stand in a box of 240 x 260 um at the west and
east ends of the south band, beside their pins and right under the SRAM columns. Global
placement put the fetch capture registers along the lowest west channel, where their
clock came through a channel mouth and arrived 1.0 ns after the mean (route-02), so the
placement stage puts every register on a path from or to those ports into its box, in
the row of its pin and in columns 25 um apart, and holds it there while global
placement runs, so that the logic around it is placed with it. In route-03 the
registers were moved only after global placement, their logic stayed behind, and the
fetch input paths missed setup by up to 0.372 ns. A register that serves both edges
stays where it is, and so do the registers on the ungated clock net: the clock
control's, which belong beside the root gate, and the three handshake output registers,
which global placement put 169, 128 and 518 um from their pins in route-10. Held in the
first column of their rows, the handshake registers stood at their pins in a trial, but
two of the clock control's registers then moved to the west edge. The APB registers are not placed, because every
configuration register takes ``apb_pwdata``.

The south band keeps room for the clock tree and for buffers that placement adds.
SRAMs block Metal1 to Metal4, so every vertical route runs through the spine or
outside the columns, and horizontal routes may cross the SRAMs on Metal5. The issue
bundle travels from the stepper in the south band up the spine and along the
channels, about 1 mm to the farthest address register.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - Edge
     - Pins
     - Count
     - Layer
   * - West
     - Fetch port, beside the fill engine in the south band
     - 100
     - Metal3
   * - East
     - Output stream, beside the output FIFO in the south band
     - 20
     - Metal3
   * - South
     - APB with ``pclk`` and ``presetn`` (90), ``clk_px`` and ``rst_px_n`` (2),
       scan (17)
     - 109
     - Metal2

Signals are routed on Metal1 to Metal5. TopMetal2 stays with the chip.

Power grid
----------

The grid has Metal1 rails on the cell rows, horizontal Metal5 straps and vertical
TopMetal1 straps. TopMetal2 stays with the chip, so the TopMetal1 straps are the
macro's supply pins, VDD and VSS. They are 2.2 um wide and come in pairs every
75.6 um, VDD 6.2 um east of VSS, over the whole height of the core. Every rail joins
each TopMetal1 strap of its own net through a via stack from Metal1 to TopMetal1, and
these stacks carry the cells' current.

The Metal5 straps are 1.4 um wide. One VSS and one VDD strap lie in every 75.6 um
(20 rows), 37.8 um apart, and each joins the TopMetal1 straps of its net, so the two
layers form a mesh over the standard cells. They carry little current, because the
rails have their own stacks. Their positions follow from two hazards:

- A Metal5 strap over a rail takes the place of that rail's via stacks, and pdngen
  then leaves the rails under the strap unconnected (PDN-0178, then PDN-0179). Every
  strap therefore lies in the middle of a row. The stack pads reach 0.22 um from a
  rail's centre line, so a 1.4 um strap keeps 0.97 um from the pads on either side,
  against 0.24 um of Metal5 spacing.
- A strap that runs close along an SRAM's top or bottom edge displaces the SRAM
  grid's outer strap there. With the straps 17.01 um above the core's lower edge,
  one strap passed 1.2 um above two SRAMs and took away 136 of their Metal4 to Metal5
  vias. The grid script therefore takes the row middle farthest from every SRAM edge,
  which is 5.67 um above the core's lower edge and keeps every strap at least
  4.77 um from an SRAM edge.

The row middle lies between two Metal5 tracks, and a 1.4 um strap blocks two tracks
on each side. The straps take 8 of the 180 Metal5 tracks in each 75.6 um, or 4.4%
over the standard cells. The core straps stop at the SRAMs.

The SRAMs bring their supplies upright on Metal4: VDD and VSS straps in the 38.8 um
next to the pin edge, four full-height straps, and the array supply ``VDDARRAY!``
over the rest of the height, which connects to VDD. Horizontal Metal5 straps every
19 um over each SRAM (2.2 um wide) cross all of these straps and join them to
TopMetal1.

The static drop from the TopMetal1 pins to any cell or SRAM supply pin must stay
within 3% of the supply on each rail. The grid was checked on placed databases
against the previous grid, which had no Metal5 over the standard cells. Both
variants were placed from the same floorplan with the same scripts (flow variant
``pdn5`` with this grid, ``pdnref`` with the previous one) and came out with the same
cell positions. Global routing then ran on each placed database with the
layer adjustments of the global-route stage and 50 congestion iterations, and
``analyze_power_grid`` ran at the slow corner (1.08 V) with the default activity and
the supply on TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check, placed database
     - Previous grid (``pdnref``)
     - This grid (``pdn5``)
   * - pdngen warnings, check_power_grid
     - none, connected
     - none, connected
   * - Metal5 routing resource (global route)
     - 700,581
     - 666,434 (-4.9%)
   * - Global route overflow
     - 0
     - 0
   * - Usage of Metal2, Metal3, Metal5
     - 42.7%, 48.6%, 12.6%
     - 42.6%, 48.7%, 13.2%
   * - Wire length (global route)
     - 5.160 m
     - 5.158 m
   * - Worst static drop, VDD and VSS
     - 0.54%, 0.51%
     - 0.54%, 0.51%

The Metal5 straps leave the drop unchanged (no supply pin moves by more than 1 uV),
as expected for straps that carry no rail current. The drop on placed cells with
default activity is an estimate. On the routed database of run route-03, with the
workload's activity, sign-off gives 0.141% on VDD and 0.115% on VSS, with DRC clean
and LVS passing on this grid. Both drop figures rest on the SRAM current from its
Liberty model and are estimates.


Clocking
========

Root gate
---------

One ``sg13g2_slgcp_1`` sits right after the ``clk_px`` pin, inside
``jw_clock_gate``, with its test enable on ``scan_en``. Only the clock control, the
synchronizers and the reset registers are ahead of it. It opens while any of these
holds:

- ENABLE (synchronized) and LOADED, the window runs,
- a commit request is seen and not yet acknowledged,
- the window is draining,
- ``rst_px_q`` or the distribution stage is 1.

With the window off, the whole ``clk_px`` tree below this gate stops while the APB
side stays live.

The gate's clock arrives at the root and its enable comes from registers clocked at the
tree's full latency, so the enable logic keeps only about 3 ns of the cycle at the slow
corner. The tree stage therefore places the enable's last gate, and the logic that feeds
only it, beside the root gate, and leaves the long wires on the registers' side to timing
repair.

Fine gates and SRAM clocks
--------------------------

Synthesis inserts the fine clock gates, all ``sg13g2_slgcp_1`` with the test enable
on ``scan_en``. A gate whose registers have a reset also opens while that reset is
active. In ``pclk`` the setting and table registers sit behind gates that open only
on a write to them.

The SRAM inputs need about 0.96 ns of hold at the slow corner and 0.38 ns at the
fast one, and the staging registers reach the write data in about 0.5 ns and 0.2 ns.
The SRAM clock therefore comes early enough for its own inputs. Each SRAM's clock
buffer first hangs on the channel tap nearest 0.5 ns ahead of the channel's mean, the
tree stage reads the hold slack at the SRAM's inputs at both corners, and the buffer
then moves to the tap that brings that slack to 0.08 ns before repair. The lead taken
at the fast corner is counted as the fast share of the slow one. This puts the SRAM
clocks 0.8 to 1.0 ns ahead of their channel's mean at the slow corner, and the read
path gains the same. The inputs' setup gives up the same lead, and each SRAM input
keeps more than 1 ns of setup slack.

Route-07 used a fixed lead of 0.5 ns over the channel's mean. The staging registers
are early within their channel, so they launched only 0.14 ns after the SRAM clock,
and hold repair put 899 delay cells in front of the write data, 61% of all hold cells.

Clock tree
----------

The tree is built by the flow's clock-tree stage, with these steps on top of the tree
builder:

- The root gate stands within 15 um of the ``clk_px`` pin and drives an
  ``sg13g2_buf_16`` right behind it, because the gate has the drive of the kit's
  smallest cell.
- A fine gate with more than 96 registers is cloned on the same enable, test enable
  and clock, and the clones share its registers by position, at most 64 each. A gate
  is checked at its own clock pin, which is served ahead of its registers by the depth
  of its subtree, so a wide gate loses that depth from its enable path. In route-02
  gate ``_198165_`` (190 registers over 1,244 x 348 um, four levels) missed its check
  by 71 ps for that reason. In route-03 the clones of ``_198165_`` still missed by up
  to 146 ps, because the enable logic now drives three gates.
- The gates of the stepper's and the predictor's heads are cloned further, down to
  eight registers each (39 and 32 gates), because their enables (each head's take) are
  decided in the cycle from a tag-array read and a compare. Each gate then stands among
  its registers with no subtree behind it. With the take as a multiplexer at D
  instead, its buffer tree to the 190 and 262 flops took 0.9 ns, and the predictor's
  head missed setup by 0.325 ns after the tree. The gates are found by their
  registers' names, since synthesis renames the enable nets.
- No vertical routing layer crosses an SRAM, so a clock wire into a channel must
  enter from the spine. Each channel has one trunk: an ``sg13g2_buf_16`` at its mouth
  beside the spine. Before the tree is built, every sink of the gated clock that lies in
  a channel (register or fine gate) moves onto its channel's trunk, so the tree builder
  builds one tree inside each channel and one for the band (the south band and the
  spine) outside them, and hangs each mouth on the band's tree. A fine gate whose
  registers lie in more than one of these regions is cloned, one clone for each
  region. In route-05 the band's tree had branch points in channel 2, and the
  registers of ``u_fill_engine.fill_beat_data``, on both sides of the lower SRAM of
  that channel, were clocked through its mouth three times and came 1.8 ns late.
- After the tree, every buffer and gate stays in its own tree's region: a channel's
  inside the channel, and the band's off the SRAM columns. A cell outside its region
  moves to the nearest place inside it, and a buffer with a load across an SRAM from
  it moves to the middle of its loads.
- The tree builder's dummy loads are not used. In route-05 one of them, in the south
  band, hung on a leaf buffer in channel 2, and its wire round the SRAM gave three
  registers 279 ps of slew at the typical corner.
- Register loads of a clock net that lie outside the driver's channel, or across an
  SRAM from it, get a buffer of their own on their side, fed from the driver's input.
  In route-03 eight bank-pair registers just south of a lower SRAM hung on a leaf
  buffer inside the channel, and their routed clock went round the SRAM (242 ps at the
  typical corner).
- Register loads that span more than 200 um are cut by position into groups of at
  most 200 um, each with a buffer in its middle.
- Every fine gate moves to the middle of its registers before the tree is built, and
  next to the buffers it drives afterwards, so the weak gate drives a short wire.
- Leaf clusters hold at most eight sinks, the kit's fanout limit. A buffer that still
  has more loads after all the steps above gets twins on the same input, and the loads
  are split among them by position. A twin of a buffer that a fine gate drives stands
  beside it, so that the weak gate drives a short wire. The stage stops with an error
  if any clock net then has more than eight loads. In route-05 the side buffers were
  added after the twins, and three clock buffers came out at nine.
- The band and the four channels are brought to one mean latency (see Latency
  targets). A group that comes early gets buffers ahead of its mouth, or, for the band,
  ahead of the tree builder's top buffers.
- Each SRAM clock pin is driven by its own buffer, hung on a tap of its own channel
  that gives its inputs their hold (see Fine gates and SRAM clocks).
- A clock port whose first loads lie more than 60 um from its pin gets an
  ``sg13g2_buf_16`` at the pin, and a repeater halfway to any load more than 400 um
  away. The ports are driven from an ``sg13g2_buf_4``, and in route-07 that drove
  0.9 mm of wire to the ``pclk`` root (333 ps at its input).
- A fine gate that drives more than one buffer (a subtree root and its twins) gets an
  ``sg13g2_buf_8`` beside it, which takes those loads. In route-07 the gate outputs
  with twin ``sg13g2_buf_16`` loads saw up to 271 ps.
- A link of a delay chain that drives only the next link beside it moves down to
  ``sg13g2_buf_4``, the last two links keep their size and the one before them
  becomes an ``sg13g2_buf_8``. A stage that drives an equal stage has the same delay
  at any size, so the chain's delay stays and its power drops.
- Before the groups are balanced, each leaf buffer whose registers see less than 70 ps
  at the slow corner moves down a size. Most of the tree's power is in its
  ``sg13g2_buf_16`` cells (1,838 in route-07). The same step higher up the tree added
  0.9 ns to the latency in a trial.
- The port registers of the fetch and stream interfaces are placed in a box of
  240 x 260 um beside their pins, below the SRAM columns (see Placement). After the
  tree, each of them, or the fine gate in front of it, whose arrival lies more than
  0.15 ns from the mean of all registers moves to the nearby tap whose arrival fits
  best, outside the channels and at fewer than eight loads. The port budgets count
  from that mean, and the bar is 0.5 ns. The registers are taken in order of name, so
  that two runs on one placed database build the same tree.
- The three handshake port registers are on the ungated clock (see Resets). They are
  taken off it before the tree is built, and after the tree each side's registers get a
  branch of their own: an ``sg13g2_buf_16`` beside a tap of the ungated tree (the
  stretch from the ``clk_px`` pin to the root gate and the clock control's registers,
  the root gate's own feed left out), repeaters at most 300 um apart and an
  ``sg13g2_buf_8`` among the registers. A first build from the earliest tap measures
  the branch's own delay, the branch then moves to the latest tap that brings the
  registers within 50 ps over the mean of all registers, and ``sg13g2_buf_4`` delay
  buffers ahead of the leaf make up what is still missing.
- A clock buffer left without loads by these steps is removed.

Setup and hold are then repaired at both corners with a hold margin of 50 ps and a
setup margin of 0.1 ns, again on routed wire estimates after global routing, and twice
more on extracted parasitics after detailed routing, there with a setup margin of 50 ps.
The setup margins stand for what extraction takes back from the estimates (0.28 ns on
the fetch input paths in route-03).

Latency targets
~~~~~~~~~~~~~~~

The ``clk_px`` registers fall into five groups by the tree that feeds them: the band
and channels 0 to 3, each group being the registers placed in that region. The stage
balances the groups at the slow corner on placement estimates, and the clock report
of every stage gives each group's latency, spread and worst clock-pin slew.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - Spread of the five group means
     - at most 0.3 ns
   * - Any register from the mean of its group
     - at most 0.5 ns
   * - SRAM clock pin ahead of the mean of its channel
     - 0.5 ns, the only planned offset
   * - Clock slew at every register clock pin, typical corner
     - at most 130 ps (sign-off limit 150 ps)
   * - Clock slew at every pin of both trees, every corner and mode
     - at most 200 ps

Balanced groups keep short paths between the band and the channels free of skew, so
they need no hold cells for it. The stage upsizes a leaf buffer whose registers see
more than 120 ps at the slow corner on placement estimates, which is about 75 ps at
the typical corner and leaves room for the routed wire.

The tree's own pins (buffers, gates and the ports) have a limit of their own. A pin
slew at the slow corner is about 1.35 times the same pin's slew at the typical corner
(95 ps against 70 ps at the register clock pins of route-07), so the clock-pin bar of
150 ps at the typical corner comes to 200 ps at the slow corner. The constraints set
``set_max_transition -clock_path 0.200`` on both clocks. OpenSTA applies that limit to
ideal clocks only, so ``make check-tree-slew`` reads the slew at every pin of both
trees on the final layout, at each corner and mode with that corner's parasitics, and
fails where one is over. The tree stage upsizes a buffer whose tree loads see more than
160 ps at the slow corner on placement estimates.

Crossings
---------

``pclk`` and ``clk_px`` are asynchronous. Only single-bit levels cross through
``jw_sync`` (two flops): ENABLE and the commit request into ``clk_px``, and the
acknowledge, LOADED and ACTIVE into ``pclk``. The shadow settings and table reach the
active set as data held stable by the handshake. They are stable for at least the two
synchronizer cycles before the copy, so every path between the two clocks, in either
direction, is bounded to one ``clk_px`` period of delay instead of being timed as a
synchronous path, and no bit lands later than the request that qualifies it.

``scan_en`` reaches flops of both clocks. It has an input delay of a quarter period
on each clock, 10 ns in the scan mode. Functional mode holds it at 0 by case
analysis, because it is 0 throughout operation and changes only in test, where the
tester drives both clocks at 25 MHz; its change into the root gate's test enable is
no 7.52 ns path. The scan mode (shift) leaves it free, so one mode times the shift
paths, the capture paths and the change of ``scan_en`` into every scan-enable and
test-enable pin at 40 ns (Scan and modes). There each clock times it on its own, and
a path from one clock through ``scan_en`` into the other falls under the crossing
bound of one ``clk_px`` period. The flow's own constraints leave it free at the
functional periods (1.88 ns on ``clk_px`` and 5 ns on ``pclk``), so that placement and
repair see shift and capture paths in one session, and from the clock tree on the
flow drops setup from one clock through ``scan_en`` into the other there, since at
7.52 ns that bound would count from a register's latency.

Scan and modes
--------------

The design has full scan with eight chains, each in one clock domain, on
``scan_in[7:0]`` and ``scan_out[7:0]``. Chain 0 holds every ``pclk`` flop, and
chains 1 to 7 share the ``clk_px`` flops, cut by position into seven strips of equal
count. The netlist of run place-02 has 733 scan flops on ``pclk`` and 7,636 on
``clk_px``, so chain 0 is 733 flops long and chains 1 to 7 are 1,090 or 1,091. No
chain ends on the first stage of a synchronizer. Each chain ends in an AND with
``scan_en``, which keeps ``scan_out`` at 0 in operation, and a port buffer at its
``scan_out`` pin. The resets are synchronous and there are no clock multiplexers, so
``scan_en`` alone sets shift mode, and it opens every clock gate through the test
enables.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``clk_px``
     - ``pclk``
     - Use
   * - func
     - 7.52 ns
     - 20 ns
     - Operation, ``scan_en`` low
   * - shift
     - 40 ns
     - 40 ns
     - Scan at 25 MHz: shift (``scan_en`` high), capture (``scan_en`` low) and the
       change of ``scan_en``, which is left free

The scan mode times ``scan_en`` into the scan-enable pin of every scan flop and the
test enable of every clock gate (``make scan-enable-report`` counts them and gives the
worst setup and hold of each kind). Its distribution is built in the tree stage, once
the clock gates stand beside their subtrees. The buffers that placement's repair put
on it are taken out, and the loads are grouped by position, eight to an
``sg13g2_buf_4`` at their middle, by halving each set along its wider side in
proportion to the groups that it holds. The buffers are grouped again into
``sg13g2_buf_8``, level by level, until at most eight remain, which hang on an
``sg13g2_buf_16`` beside a new port buffer at the pin. The loads within 150 um of the
pin get a leaf buffer of their own on that top buffer, so that they are not reached
through the middle of the die. Hold at the fast corner is repaired with the rest of
the design, because the flow's constraints leave ``scan_en`` free. Placement's fanout
repair alone had built a branch of 12 ``sg13g2_buf_16`` with two loads each, 17 levels
in all, and left an ``sg13g2_buf_1`` driving eight test enables with 1.22 ns of slew at
the slow corner (run route-08, read with ``scan_en`` free at 25 MHz).

Once the tree is built, each chain is walked again from its first flop to its last,
keeping its flops. The next flop is taken from the next 64 in the stitched order,
preferring one whose clock, with the derates on both branches below their common
point, comes at most 0.1 ns after the current flop's at the fast corner, and then the
closest one. Stitched by position alone, neighbours hung on distant leaves, and in
route-07 the shift paths took 423 hold cells. The successor's scan input joins the
same net as before (the flop's output or the buffer behind it), so no net gains a
load.

The chains are left unbalanced because the gain would be small. The tester's shift
time is set by the longest chain, 1,091 flops, and spreading all 8,369 flops evenly
over eight chains would only bring it down to 1,047, which saves 44 shift cycles (4%)
per pattern. One chain would then cross between ``pclk`` and ``clk_px``, which needs
a lockup latch at the crossing and one shift clock shared by both clock pins, while
the modes keep the two clocks asynchronous.

Idle power
----------

With the window off and both clocks running, only the clock control, the
synchronizers and the reset registers are clocked in ``clk_px`` (about 35 flops), and
only the APB interface and the status synchronizers in ``pclk`` (about 15 flops at
50 MHz). Against 7,636 ``clk_px`` flops and the filter's switching under the
workload, this and leakage gave 1.96 mW against 66.5 mW of standard-cell power on
the workload in run route-02, an idle ratio of 2.95%. The requirement allows 15%.
