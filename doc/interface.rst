======================
Jember-WARP interface
======================

The macro has three functional interfaces and a scan port. The fetch port asks the
frame-buffer controller for source tiles and receives them in request order. The
output stream sends the resampled window to the window blender. The APB4 port holds
the settings and the weight table on its own clock. The fetch port and the stream
run on ``clk_px``, the APB port on ``pclk``, and the two clocks are asynchronous.
Every input is sampled at the rising edge of its clock, and every output comes from a
register, so no path runs through the macro from an input to an output. The filter
arithmetic, frames, commit rules and resets are specified in the specification
(Jember-WARP specification), and this document gives what is seen at the pins.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_px``
     - 1
     - in
     -
     - Pixel clock, 133 MHz
   * - ``rst_px_n``
     - 1
     - in
     - clk_px
     - Reset of the ``clk_px`` domain, active low
   * - ``fetch_req_valid``
     - 1
     - out
     - clk_px
     - A tile request is presented
   * - ``fetch_req_ready``
     - 1
     - in
     - clk_px
     - The controller takes the request
   * - ``fetch_req_addr``
     - 32
     - out
     - clk_px
     - Byte address of the tile, bits [6:0] are 0
   * - ``fetch_rsp_valid``
     - 1
     - in
     - clk_px
     - A response beat is presented
   * - ``fetch_rsp_ready``
     - 1
     - out
     - clk_px
     - The macro takes the beat
   * - ``fetch_rsp_data``
     - 64
     - in
     - clk_px
     - Response beat, four pixels
   * - ``m_axis_tvalid``
     - 1
     - out
     - clk_px
     - A pixel is presented
   * - ``m_axis_tready``
     - 1
     - in
     - clk_px
     - The blender takes the pixel
   * - ``m_axis_tdata``
     - 16
     - out
     - clk_px
     - Y in [7:0], Cb or Cr in [15:8]
   * - ``m_axis_tuser``
     - 1
     - out
     - clk_px
     - First pixel of a frame
   * - ``m_axis_tlast``
     - 1
     - out
     - clk_px
     - Last pixel of a line
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - 1
     - in
     - pclk
     - Reset of the ``pclk`` domain, active low
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - Byte address
   * - ``apb_psel``
     - 1
     - in
     - pclk
     - Select
   * - ``apb_penable``
     - 1
     - in
     - pclk
     - Access phase
   * - ``apb_pwrite``
     - 1
     - in
     - pclk
     - Write when 1
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - Write data
   * - ``apb_pstrb``
     - 4
     - in
     - pclk
     - Byte lanes written
   * - ``apb_pprot``
     - 3
     - in
     - pclk
     - Ignored
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - Access completes
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - Read data, 0 on an error
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - Error response
   * - ``scan_en``
     - 1
     - in
     -
     - Scan shift and test enable of every clock gate, 0 in operation
   * - ``scan_in``
     - 8
     - in
     -
     - Scan chain inputs, one chain per bit
   * - ``scan_out``
     - 8
     - out
     -
     - Scan chain outputs

The scan chains are stitched by the flow. Chain 0 is on ``pclk`` and chains 1 to 7 are
on ``clk_px``. ``scan_out`` is 0 while ``scan_en`` is 0, because the flow gates
the output of each chain with ``scan_en``.


Output stream
=============

A pixel is transferred at a rising edge of ``clk_px`` at which ``m_axis_tvalid`` and
``m_axis_tready`` are both 1. Once ``m_axis_tvalid`` is 1 it stays 1, and
``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` stay unchanged, until the
transfer. The only exception is ``rst_px_n``, which drops ``m_axis_tvalid`` in the
cycle after the first edge that samples it low and so withdraws the beat.
``m_axis_tready`` may change in any cycle and feeds only the output register slice.

A frame is Ww x Hw beats in raster order (Ww and Hw from WIN_SIZE). ``m_axis_tuser``
is 1 on the first beat of a frame and ``m_axis_tlast`` on the last beat of every line,
so a 1x1 window has both on every beat. Column i of a line carries Cb when i is even
and Cr when i is odd. Between frames the stream pauses for the frame boundary and
the first fetches of the next frame. A pixel issued in cycle t is presented in cycle
t+11 when the stream does not wait (Jember-WARP specification, Hit latency).

The blender must:

- take every beat of a frame that has started, also after ENABLE is cleared, because
  the window closes its clock only when the ``m_axis_tlast`` beat of the frame's last
  line has been taken,
- start a frame on ``m_axis_tuser`` and drop a frame that ends without its last line,
  which happens only after ``rst_px_n``,
- align its alpha and border timing to the hit latency.

The blender may hold ``m_axis_tready`` low for any number of cycles. The window then
waits, and no beat is lost or repeated.


Fetch port
==========

A request is transferred at an edge at which ``fetch_req_valid`` and
``fetch_req_ready`` are both 1. While a request waits, ``fetch_req_valid`` stays 1
and ``fetch_req_addr`` stays unchanged, except that ``rst_px_n`` withdraws it as on
the stream. At most eight requests are taken and not yet fully answered.

Every taken request is answered with exactly 16 beats, in the order the requests were
taken. A beat is transferred at an edge at which ``fetch_rsp_valid`` and
``fetch_rsp_ready`` are both 1. ``fetch_rsp_ready`` is 1 whenever at least one taken
request is not fully answered and the ``clk_px`` logic is out of reset, so the macro
takes one beat in every cycle that the controller offers one. It may also stay 1 for
one cycle after the last beat of the last outstanding request, because the macro
counts beats one cycle behind the port. The first beat may come in the cycle after
the request is taken, and the controller may leave any number of idle cycles before
or between beats. ``fetch_req_ready`` may change in any cycle.

The macro never requests a tile outside the source rectangle, and never requests a
tile again while an earlier request for it has not landed. A request can be for a tile
that no output pixel needs: the predictor checks every tile of the box of at most 2x2
tiles that a pair of pixels spans (Jember-WARP specification, The predictor). A tile may be requested
again later, after it has been evicted or after a frame boundary.

The frame-buffer controller must:

- answer in request order with 16 beats per request, in the beat order given below,
  and present ``fetch_rsp_valid`` only while a taken request is not fully answered,
- on ``rst_px_n``, drop every response still owed to this port, starting from the
  first edge that samples it low, and answer only requests taken after the reset
  ends, because the in-order protocol carries no identifiers,
- keep the source buffer of the active set unchanged until a COMMIT that changes it
  has been acknowledged (STATUS.COMMIT_PENDING back to 0), as the specification
  requires (Jember-WARP specification, Source change).


Source image in memory
======================

The source is stored in tiles of 16x4 pixels of 16 bits, 128 contiguous bytes each.
Tile (tx, ty) starts at SRC_BASE + ty * SRC_STRIDE + 128 * tx, modulo 2^32, and
pixel (x, y) of the source is at byte address::

    SRC_BASE + (y >> 2) * SRC_STRIDE + (x >> 4) * 128 + (y & 3) * 32 + (x & 15) * 2

with its Y at that byte and its C (Cb for even x, Cr for odd x) at the next.
A request carries the tile's start address. Beat n (0 to 15) is bytes 8n to 8n+7 of
the tile: row r = n >> 2 and word w = n & 3, holding pixels 4w to 4w+3 of that row,
with pixel 4w+q in bits [16q+15:16q].

Software sets SRC_STRIDE to at least 128 * ceil(W/16) so that tile rows do not
overlap. The macro fetches whole tiles, so the controller answers for every tile up
to tile column ceil(W/16)-1 and tile row ceil(H/4)-1. Pixels of those tiles beyond
the source width or height are read but never used.


Registers
=========

APB access
----------

Registers are 32 bits at byte addresses, and ``apb_pprot`` is ignored. Every access
completes in its first access cycle, except around ``presetn``. ``apb_pready`` is two
registers from ``presetn``, so it is low in every cycle after an edge that samples
``presetn`` low, up to and including the cycle after the first edge that samples it
high again. An access whose completing edge samples ``presetn`` low has no effect.

A write changes the byte lanes selected by ``apb_pstrb`` and leaves the others. A
write that is not one of the errors below and selects no lane of its register's fields
leaves the register unchanged, without an error. Unused
bits read 0, and a shadowed register reads the last value written to it, not the
active set. The access returns ``apb_pslverr`` with no effect, and ``apb_prdata`` 0
on a read, for:

- an address that is not in the table below, or whose ``apb_paddr[1:0]`` is not 0,
  read or write,
- a write to STATUS,
- a write to a shadowed register or to COMMIT while COMMIT_PENDING is 1.

These errors apply whatever lanes ``apb_pstrb`` selects, none included.

Register map
------------

Shadowed registers have no reset and reach the active set only through a COMMIT
(Jember-WARP specification, COMMIT and LOADED).

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 12 10 24

   * - Address
     - Name
     - Fields
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - [0] ENABLE
     - RW
     - 0
     - Window enable
   * - 0x004
     - COMMIT
     - [0] request on write, COMMIT_PENDING on read
     - W1
     - 0
     - A write with [0] = 1 and ``apb_pstrb[0]`` requests a commit
   * - 0x008
     - STATUS
     - [0] COMMIT_PENDING, [1] LOADED, [2] ACTIVE
     - RO
     - see below
     - Commit and window state
   * - 0x010
     - ORIGIN_X
     - [31:0] signed 16.16
     - RW shadowed
     - none
     - Source x of output pixel (0, 0)
   * - 0x014
     - ORIGIN_Y
     - [31:0] signed 16.16
     - RW shadowed
     - none
     - Source y of output pixel (0, 0)
   * - 0x018
     - STEP_PX_X
     - [31:0] signed 16.16
     - RW shadowed
     - none
     - x step per output pixel
   * - 0x01C
     - STEP_PX_Y
     - [31:0] signed 16.16
     - RW shadowed
     - none
     - y step per output pixel
   * - 0x020
     - STEP_LN_X
     - [31:0] signed 16.16
     - RW shadowed
     - none
     - x step per output line
   * - 0x024
     - STEP_LN_Y
     - [31:0] signed 16.16
     - RW shadowed
     - none
     - y step per output line
   * - 0x028
     - WIN_SIZE
     - [11:0] width-1, [27:16] height-1
     - RW shadowed
     - none
     - Window size Ww x Hw
   * - 0x02C
     - SRC_SIZE
     - [11:0] width-1, [27:16] height-1
     - RW shadowed
     - none
     - Source size W x H, bit 0 reads 1 because W is even
   * - 0x030
     - SRC_BASE
     - [31:7] address, [6:0] read 0
     - RW shadowed
     - none
     - Byte address of tile (0, 0)
   * - 0x034
     - SRC_STRIDE
     - [31:7] stride, [6:0] read 0
     - RW shadowed
     - none
     - Bytes from one tile row to the next
   * - 0x038
     - BORDER
     - [7:0] Y, [15:8] Cb, [23:16] Cr
     - RW shadowed
     - none
     - Border color
   * - 0x03C
     - PREDICT
     - [9:0] PREDICT_DIST
     - RW shadowed
     - none
     - Predictor lead in pixels
   * - 0x040
     - CACHE_SPLIT
     - [2:0] k
     - RW shadowed
     - none
     - Slot map of 2^k tile columns, reads back as written
   * - 0x400 + 4 * (4p + t)
     - WEIGHT[p][t]
     - [9:0] signed, 8 fraction bits
     - RW shadowed
     - none
     - Tap t (0 to 3) of stored phase p (0 to NP-1)

The frozen RTL has ``PHASES`` = 16, so the table has NP = 9 phases at 0x400 to 0x48C
(17 phases up to 0x50C with ``PHASES`` = 32). Every address not listed, the gaps at
0x00C and 0x044 to 0x3FC included, is unmapped. The weights of every stored phase
must sum to 256 (Jember-WARP specification, Phases and weights).

COMMIT_PENDING reads 1 from the cycle after a COMMIT write completes until the
handshake has settled (Jember-WARP specification, COMMIT and LOADED). LOADED and
ACTIVE are ``clk_px`` state, brought into ``pclk`` by a two-flop synchronizer, so
STATUS shows a change of them within three ``pclk`` cycles. ACTIVE is 1 from the first
frame start until the window is off after its drain, and 0 while the window is off,
also while a COMMIT or ``rst_px_n`` keeps the clock running. ``presetn`` clears none
of them. After ``presetn``, STATUS shows the ``clk_px`` state, and COMMIT_PENDING
shows an acknowledge that is still up.


Meeting requests
================

The table gives the outcome wherever two requests can meet on one address or
resource. B is the cycle at whose end the last beat of a tile is taken at the port.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A landing and a read on one SRAM bank
     - The landing has the SRAMs in the writes at the ends of cycles B+3 and B+4, and
       the stepper issues nothing in cycles B+2 and B+3. A pixel issued up to cycle B+1
       reads the slot's old tile. A pixel issued from cycle B+4 on reads the new tile
       whole.
   * - Two requests for one slot, different tiles
     - At most one fill is pending per slot. The later request, predictor or demand,
       waits until the pending tile has landed and then replaces it. A slot protected
       by a demand takes no predictor fill until the stepper issues the pixel that
       demanded it.
   * - Two requests for one tile
     - The second finds the tile present or pending and is not made.
   * - A demand and a predictor request in one cycle
     - The demand enters the request register, and the predictor presents its
       request again in a later cycle. Queued demands are sent before queued
       prefetches, and each queue keeps its order.
   * - A response beat and a request in one cycle
     - Independent. Both are taken.
   * - COMMIT while a commit is pending
     - ``apb_pslverr``, no effect.
   * - A write to a shadowed register while a commit is pending
     - ``apb_pslverr``, no effect. Reads are allowed and return the shadow value.
   * - A write to a setting or the table while the window runs, no commit pending
     - Allowed. It changes the shadow copy only. The running frame and later frames
       keep the active set until the frame boundary after the next COMMIT.
   * - COMMIT while no frame is in progress (the window off or draining)
     - The copy is made at once, and LOADED is set. With the window running, it is
       made at the next frame boundary.
   * - A write to CTRL while a commit is pending
     - Allowed. ENABLE is not shadowed.
   * - ENABLE cleared and set again before the frame ends
     - No visible effect. The level at the frame boundary decides whether the next
       frame starts.
   * - ENABLE cleared while ``m_axis_tready`` is low
     - The frame is finished as the blender takes it, with no beat lost or repeated,
       and the clock stays on (ACTIVE = 1) until the ``m_axis_tlast`` beat of the
       last line is taken and the window is empty.
   * - ``rst_px_n`` while a commit request is up and not yet acknowledged
     - After the reset the request is seen with the window off, the copy is made at
       once, LOADED is set and the commit completes.
   * - ``rst_px_n`` while the request and the acknowledge are both up
     - The reset clears the acknowledge. The request is still up, so the copy is made
       again with the same data and the commit completes with LOADED set.
   * - ``rst_px_n`` while the acknowledge is up and the request already dropped
     - The reset clears the acknowledge and LOADED, COMMIT_PENDING falls, and the
       window stays off until the next COMMIT.
   * - ``presetn`` while a commit request is up and not yet acted on
     - The request is cleared. ``clk_px`` may or may not have seen it. The active set
       is then either unchanged or the whole new set, never a mix, and software
       repeats the COMMIT after the reset.
   * - ``presetn`` while the acknowledge is up
     - The copy is done. ``clk_px`` drops the acknowledge on seeing the request low,
       and COMMIT_PENDING reads 1 until then.
   * - ``presetn`` while the window runs
     - ENABLE is cleared, and the window stops at the end of its frame.
   * - Both resets at once
     - As in the specification (Jember-WARP specification, Resets).
   * - An APB access in the first cycle after ``presetn``
     - It waits while ``apb_pready`` is low (APB access) and then completes as
       usual.
   * - An APB access during or right after ``rst_px_n``
     - Unaffected, since ``pclk`` is not reset. A COMMIT written then stays pending
       until ``clk_px`` is out of reset and completes. LOADED is cleared at the third
       ``clk_px`` edge of the reset and STATUS shows it within three ``pclk``
       cycles.
   * - A fetch or stream transfer in the first cycle after ``rst_px_n``
     - None takes place. ``fetch_req_valid``, ``fetch_rsp_ready`` and
       ``m_axis_tvalid`` are 0, and stay 0 until a COMMIT has completed and ENABLE is
       set, because LOADED is 0. This holds from any start state, power up included:
       each of the three comes from a register on the ungated ``clk_px`` (Jember-WARP
       specification, Resets).
