Tile cache protocol models
==========================

The tile cache is filled by a protocol between the two walkers, the fill engine
and the tag array. The stepper and the predictor look up the tags of their next
head a cycle ahead and keep the result in registers, the predictor for a pair
of pixels where they fit, and both request missing tiles through one request
register. From there a demand goes into the demand queue and a prefetch into
the prefetch queue. The fill engine keeps every sent fill in its in-flight
table until the second landing cycle, the frame-buffer controller answers in
order, and a tile lands in two cycles. The tag array keeps a pending bit per
slot and the protection of the stepper's demands. The frame boundary closes the
protocol, and the commit handshake decides at which boundary a new setting
takes effect (Jember-WARP specification, The predictor, Head lookups, Requests
and pending tiles, Fill and landing, COMMIT and LOADED).

We model the protocol twice in Murphi and check both models with Rumur. The
message model lets every unit run at any speed and treats each request,
response and landing half as a message. The pipeline model steps every table
cycle by cycle with the stalls and bypasses of the specification and nothing
else. It also carries the commit handshake across ``pclk`` and ``clk_px`` and
one ``rst_px_n``, because the settle time of COMMIT_PENDING is a matter of
cycles.

Both models use the smallest size at which requests collide on slots.

.. list-table:: Model size
   :header-rows: 1

   * - Item
     - Size
   * - Slots
     - 4 (slots 0 and 2 in the even sub-array, 1 and 3 in the odd one)
   * - Tiles
     - 7 (T0, T4 and T6 share slot 0, T1 and T5 share slot 1)
   * - Request register, demand queue, prefetch queue, in-flight table
     - 1, 1, 2 and 2 entries
   * - ``PREDICT_DIST``
     - 0, 2 or 4, fixed per run (message model). 4 in setting 0, 0 in setting 1
       and 2 in setting 2 (pipeline model)
   * - Frames
     - 2, with a tag clear between them
   * - Beats per tile
     - 4 (pipeline model only)
   * - Settings, COMMITs, resets
     - 3, 2 and 1 (pipeline model only)

Every frame walks the same seven pixels in two lines, each pixel needing at
most one tile from each sub-array.

.. list-table:: Pixel sequence
   :header-rows: 1

   * - Pixel
     - Even sub-array
     - Odd sub-array
     - Pair with the next pixel
   * - 0
     - T0
     - none
     - yes, the union is T0 and T1
   * - 1
     - T0
     - T1
     - no
   * - 2
     - T4
     - T3
     - no
   * - 3, end of line
     - T0
     - T1
     - no
   * - 4
     - T6
     - T5
     - yes
   * - 5
     - border
     - border
     - yes
   * - 6, last
     - T2
     - T1
     -

Message model
-------------

``murphi/fill_messages.m`` holds the request register, both queues, the
in-flight table, the controller's own list of sent requests, a response channel
and a landing channel. Each walker loads the request register only when it is
empty, and the predictor only when no demand could take it. The register moves
into its queue as a message of its own, which sets the slot's pending bit. The
predictor checks the union of a pair when the pair fits and a double step keeps
its lead within ``PREDICT_DIST``, requests the first missing tile whose slot is
free, and advances once every tile of its check is present or pending. It skips
pixels while it is behind the stepper. The response is compared with the oldest
entry of the in-flight table. The first landing half writes words 0 and 1 with
the tag and clears the pending bit, the second writes words 2 and 3 and retires
the in-flight entry. The stepper issues only while no landing is in progress,
and an issue checks and reads together.

Pipeline model
--------------

``murphi/fill_pipeline.m`` has one rule per ``clk_px`` edge and one per
``pclk`` edge. A ``clk_px`` edge has four environment choices:
``fetch_req_ready``, ``fetch_rsp_valid``, the output credit, and whether the
first flop of the request synchronizer misses a level that changed just before
the edge. Its tables are the tags, the pending bits, the protection, both SRAM
halves of every slot, the request register, both queues, the in-flight table
with the beat count of its head, the response register, the beat copy, the
four staging words, the landing stage, the issue register of C1, the lookup
registers of both heads and the frame sequence of the clock control. Every
decision reads the state at the start of the cycle.

The walkers decide from the lookup registers of their heads, as in the RTL
(Jember-WARP specification, Head lookups). Each head keeps ``hit`` and
``busy`` per sub-array, and the predictor also keeps ``pending``. A head that
moves takes a lookup of its next window made in the same cycle, from the tags,
the pending bits, both queues and the in-flight table as they stand before the
edge. A head that stays carries its registers. Both are then corrected for the
landing and the request of that cycle, and for a frame start. The decision
uses the registers and compares the request register with the head's tiles
itself, for ``busy`` and, in the predictor, for ``pending``. The table below
gives the next window of each head.

.. list-table:: Next window of a head
   :header-rows: 1

   * - Head
     - Moves when
     - Next window
   * - Stepper
     - the pixel issues
     - the next pixel, which the lookup stage always holds
   * - Predictor
     - it steps or skips
     - two pixels on when the head is a pair, otherwise one, chosen from
       registers before the step decision
   * - Both
     - frame start
     - pixel 0, looked up in the frame start cycle

The model asserts that the predictor's step lands on the window it looked up,
and it keeps the registers undefined for a head that is not valid and for a
sub-array that the head does not need.

A beat taken at the port waits one cycle in the response register, and the
beat count sees only that register, as in the RTL. A tile whose last beat is
taken at the port at the end of cycle B writes words 0 and 1 and its tag at the
end of B+3 and words 2 and 3 at the end of B+4, and its in-flight entry retires
at the end of B+4. The stepper issues nothing in B+2 and B+3. The controller
offers a beat only while a taken request is owed one, so the cycle in which
``fetch_rsp_ready`` stays 1 after the last beat carries no beat. The SRAM read
of a pixel issued in cycle t happens at the end of t+1 and is checked against
both halves of every slot the pixel needs. The lead is counted as in the RTL,
from the issue register, so it equals the predictor's pixel less the stepper's
pixel plus one in the cycle after an issue. The stepper holds at a frame start
until the registered lead reaches ``PREDICT_DIST`` or the predictor has passed
the last pixel.

The frame boundary is taken from the registered idle report, and a waiting
copy is made in that cycle, one cycle before the frame start that loads the
walkers. With the window off the copy is made at once. A ``pclk`` period holds
two or three ``clk_px`` edges (20 ns against 7.52 ns), in any sequence. At
every ``pclk`` edge software may write a setting or COMMIT, and the register
block refuses both while COMMIT_PENDING is 1. The phase of the two clocks is
tracked only while a level is on its way between them, and a transfer that
starts from rest finds ``pclk`` at any phase. A COMMIT chooses whether one
``rst_px_n`` of at least eight cycles may come while its handshake runs. The
reset is sampled by the reset input register, which holds off the fetch port at
once, and clears the units one edge later, where a waiting copy still loads the
active set but LOADED stays 0. One tile is four beats of a single bank pair.
Row 0 is the one whose staging words the next tile overwrites first, so it is
the row the model keeps.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership
     - At most one fill per slot before its tag is written, counted over the
       request register, both queues and the in-flight table. The pending bits
       match the queued and in-flight fills. A request never meets a slot whose
       previous fill has not written its tag. A landing never changes the tile
       of a slot that a demand protects for a pixel not yet issued, and a
       protected slot holds or awaits its own tile.
   * - Data
     - Every tile an issued pixel reads is the tile it checked, from the
       current frame. A landing carries the frame it was requested in and, in
       the pipeline model, the setting of that frame. A staged word is the
       landing tile's word (pipeline model).
   * - Order
     - A response matches the oldest in-flight fill (message model). No tile is
       requested while present or pending, also when both walkers look it up in
       one cycle. A requested tile stays pending until its tag is written, and a
       tile is present and pending only in its second landing cycle.
   * - Lookup
     - In every state with a valid head, the head's registers equal a direct
       lookup of its tiles in the current tags, pending bits, queues and
       in-flight table, the request register aside (pipeline model).
   * - Port
     - No SRAM read meets a landing write (pipeline model).
   * - Lead
     - The predictor never leads by more than ``PREDICT_DIST``. As the RTL
       counts it, it is never more than one pixel behind (pipeline model).
   * - Commit
     - A frame runs on one setting. Every copy loads the setting written before
       its COMMIT. Once COMMIT_PENDING has read 0, no copy follows and neither
       the acknowledge nor the synchronized request is up (pipeline model).
   * - Deadlock
     - From every reachable state both frames can complete (message model).
       From every state of a frame the next issue or the frame's end can be
       reached, and a stopped window can start a frame unless the run is over
       or a reset left no setting loaded (pipeline model). Together these give
       the message model's property, because a frame has finitely many pixels.
       Their goals are near, which keeps Rumur's liveness proof short.

Results
-------

The figures below come from ``make model`` on the models with the head lookup
registers, against the RTL of commit 628049f (Rumur 2025.02.02, verifier
compiled with ``-O2 -mcx16``, two threads, deadlock check by liveness only), on
a machine shared with other jobs (load average 8 to 13). Peak memory was read
with ``/usr/bin/time``. Each verifier ran to the end. The head registers add
no states, because in every reachable state they equal a lookup of the rest.
The count is still that of the response register, which added a cycle to
every landing and raised the model from 505,068 states. Four runs of the
pipeline model took 147 s to 165 s, and the model without the head registers
took 143 s on the same machine on the same day.

Rumur evaluates every invariant on every successor state, about ten times per
state here, so the invariants are written to be cheap. The fills per slot are
counted in one pass for all slots, and the lookup invariants call
``pair_fits`` once. Without this, a first version of the model with the head
registers took 235 s, too close to the five-minute limit on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Run time
     - Peak memory
   * - ``fill_messages``
     - No error found
     - 29,619
     - 69,392
     - 1 s
     - 4 MB
   * - ``fill_pipeline``
     - No error found
     - 870,799
     - 8,503,976
     - 165 s
     - 70 MB

``make model-faults`` switches on one seeded fault at a time through the
``FAULT`` constant of each model and fails unless the model reports an error.
The trace lengths below are from one run, and they can change by a few steps
from run to run, because two threads explore the states.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Error reported
     - Trace length
   * - 1, predictor skips the pending search
     - both
     - tile requested while pending or present
     - 4 and 5 steps
   * - 2, predictor ignores protection
     - both
     - fill into a protected slot
     - 29 and 38 steps
   * - 3, stepper makes no demand
     - both
     - liveness violated
     - 48 and 49 steps
   * - 4, in-flight entry retires before the second landing cycle
     - both
     - pending bits do not match the fills
     - 6 and 29 steps
   * - 5, stepper issues during the landing
     - pipeline
     - SRAM read meets a landing write
     - 21 steps
   * - 6, slot busy and blocked leave out the request register
     - pipeline
     - second fill pending for a slot
     - 29 steps
   * - 7, COMMIT_PENDING without the settle cycles
     - pipeline
     - COMMIT_PENDING of 0 with the handshake not idle
     - 179 steps
   * - 8, double step without the lead check
     - pipeline
     - lead above ``PREDICT_DIST``
     - 41 steps
   * - 9, copy in the frame start cycle
     - pipeline
     - a frame runs on two settings
     - 80 steps
   * - 10, head ``hit`` without the landing correction
     - pipeline
     - stepper's head registers differ from a lookup
     - 32 steps

Fault 6 is not seeded in the message model, because there a walker loads the
request register only when it is empty, so the register never needs to be
searched.

Decisions
---------

The specification leaves the following points to the implementation, and the
models fix them as the RTL does.

* A protection ends when its pixel issues. The tag array clears it a cycle
  later, on the issue register, which only holds the predictor back for that
  cycle. In that cycle the stepper may already demand a new tile for the slot,
  because the issued pixel reads the SRAM at the end of the same cycle and the
  new tile lands several cycles later.
* A landing's second half completes the tile whose tag its first half wrote.
  A demand that enters the request register between the halves protects its
  slot only after the second write, so the protection check applies to the
  first half.
* The pending bit is written at the end of the request register's cycle, and
  both walkers compare the register itself in that cycle. Without that compare
  the stepper demands a tile that the predictor requested in the cycle before
  (fault 6).
* The predictor requests the tiles of its pixel also when its lead is at
  ``PREDICT_DIST``, and only moves on while the lead is below it. With
  ``PREDICT_DIST`` = 0 it therefore looks up the stepper's own pixel, and the
  demand wins the request register.
* The frame boundary waits for the in-flight table to be empty, which covers
  the landing stage, since an entry retires only after its second landing
  cycle.
* A copy that meets a reset of ``clk_px`` still loads the active set, while
  LOADED stays 0 until a later copy.

Findings
--------

* Both models are free of errors and deadlocks at this size, once the two
  points on protection above were written into them. Both came up as
  counterexamples of the models, not of the RTL. A probe module bound into the
  RTL for one run, and not kept in the repository, counted both cases in
  ``+test=latency``, which passes with every beat equal to the reference: a
  demand for the slot of the pixel just issued in 14 cycles, and a demand
  beside the second landing write of its slot in 1 cycle. The same run has 8
  cycles in which both walkers look up one missing tile, and ``+test=resets``
  has 3 copies made after ``pclk`` dropped the request, the case the settle
  time is for.
* The pipeline model reaches the pair step, the predictor behind the stepper,
  the demand taking the request register from a prefetch, a full demand queue,
  a launch waiting for a full in-flight table, copies at a boundary, with the
  window off and in reset, and frames on all three settings. The message model
  reaches the pair step and the predictor behind the stepper. We confirmed each
  case with a probe assertion that had to fail.
* Without the settle cycles (fault 7) the model finds the case of the
  specification. An eight-cycle ``rst_px_n`` cuts the acknowledge short,
  ``pclk`` still sees it and drops the request, and COMMIT_PENDING reads 0
  while the request synchronizer still shows the request. Software writes a
  setting, and ``clk_px``, now out of reset, copies it and sets LOADED. With the
  idle checks removed, and copies during the reset left unchecked because they
  leave LOADED at 0, the data check reported this case after 171 steps (model
  without the response register). With one settle cycle the model finds no
  error (871,115 states), because the last copy comes at most three ``clk_px``
  edges after the request falls and two ``pclk`` periods hold at least four.
  The second settle cycle of the specification is margin on this.
* The queue and the in-flight table are never full together at this size, so
  the stall of a full in-flight table behind a full queue is not covered.
* Back-to-back responses never overwrite a staging word before it lands.
* With the head lookup registers the pipeline model is again free of errors
  and deadlocks, so the corrections of the specification are enough at this
  size. To see what the lookup invariants add, we dropped one correction at a
  time with both invariants switched off (runs not kept).

  .. list-table::
     :header-rows: 1

     * - Correction dropped
       - Without the lookup invariants
       - With them
     * - first landing sets ``hit`` (fault 10)
       - tile requested while pending or present, 34 steps
       - caught, 32 steps
     * - first landing clears ``busy``
       - liveness violated, 17 steps
       - not run
     * - request sets ``busy``
       - tile requested while pending or present, 27 steps
       - not run
     * - second landing clears ``pending``
       - no error, 896,298 states
       - caught, 33 steps
     * - request sets ``pending``
       - no error, 667,411 states
       - caught, 5 steps
     * - frame start clears ``hit``
       - no error, 859,498 states
       - caught, 80 steps
     * - all of them
       - tile requested while pending or present, 8 steps
       - not run

  The three that pass the other properties cost only lead. A stale
  ``pending`` or ``hit`` keeps the predictor from requesting a tile that the
  stepper then demands, and a request that does not set ``pending`` makes the
  predictor wait for the landing. A stale ``hit`` of the stepper after a frame
  start would read an old tile, but T6 evicts T0 before the end of every frame,
  so at a frame start only the predictor's head (T1 of the pair 0 and 1) finds
  a tile of the last frame. Likewise the predictor's own compare of ``pending``
  with the request register only costs lead when left out (no error, 936,732
  states), because its ``busy`` compare already stops a second request.

Scenarios for the testbench
---------------------------

Each fault is covered at the ports by a bench run (Jember-WARP verification).

#. Pending across the landing (fault 4) and busy slots (fault 6). The
   ``same_slot`` frames of ``+test=latency`` put every tile of a line in one
   slot, so each request waits for the landing before it.
#. Landing stall (fault 5). The hit latency of ``+test=latency`` has the
   stepper issue in B+4 after a landing.
#. Protected slot (fault 2). The protected-slot frame of ``+test=latency``
   holds ``m_axis_tready`` low while the predictor evicts the stepper's tile.
#. Duplicate request (faults 1 and 6). The ``same_tile`` frame of
   ``+test=latency`` and the port check on repeated requests for an outstanding
   tile.
#. Lead (fault 8). The frame-start check of ``+test=latency`` allows only
   tiles of pixels 0 to ``PREDICT_DIST`` before the first issue.
#. Copy at the boundary (fault 9). ``+test=switch`` commits a new SRC_BASE,
   BORDER and table for every frame and compares every beat.
#. Settle time (fault 7). ``+test=resets`` applies ``rst_px_n`` in each cycle
   of the commit handshake.
#. No demand (fault 3). A stepper that never demands stops every run that
   needs a demand, the protected-slot frame among them.
#. Head lookups (fault 10). A stale ``hit`` shows at the ports only as a
   repeated request or a wrong beat, and a stale ``pending`` not at all. The
   testbench's internal checks therefore compare the registers of both heads
   with a direct lookup in every cycle with a valid head, in every run.

What the models leave out
-------------------------

Both models finish within five minutes, the pipeline model in 165 s, so
neither was cut down. They leave
out the filter pipeline after C1 (the boundary waits only for C1), the output
FIFO and credit count (a credit is a free choice each cycle), ENABLE and
drain (the window stops after the second frame as after a cleared ENABLE),
``presetn``, fetch addresses, the slot split and the word selection of a
neighborhood. The stepper's skid and the predictor's window queue are left
out, so both heads are valid from the first cycle of a frame. The stepper's
lookup stage is modelled only as the pixel after the head, which it always
holds, and the predictor's next windows are always at hand. A head is
therefore never loaded into an empty C0 or predictor head in mid-frame, and
the lookup stage's registers are not in the state. A launch is the
send at the port, without the address stages between them. A tile has four
beats instead of sixteen, so landings are at least four cycles apart instead
of sixteen.

The reset comes at most once, only while a COMMIT's handshake runs, and with
exactly the specified clock ratio. A reset with no COMMIT in flight is not
modelled. The message model has no cycles, so it does not see the landing
stall, the read-write collision, the request register's own cycle, the
response register, the commit handshake or the head lookup registers, and its
walkers still read the tags directly. It needed no change for the
response register, which only delays a response that it already lets arrive
at any time.
