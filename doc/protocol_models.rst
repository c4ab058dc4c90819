Tile cache protocol models
==========================

The tile cache is filled by a protocol between the predictor, the request
queue, the fill engine and its in-flight table, the in-order responses of the
frame-buffer controller, the two-cycle landing, the tag array and the
stepper's own check with its demands and protections. The frame boundary
closes it. We model it twice in Murphi and check both models with Rumur before
the RTL is relied on. The message model lets every unit run at any speed and
treats each request, response and landing as a message. The pipeline model
steps every table cycle by cycle with the stalls and bypasses of the
specification and nothing else.

Both models use the smallest size at which requests collide on slots.

.. list-table:: Model size
   :header-rows: 1

   * - Item
     - Size
   * - Slots
     - 4 (slots 0 and 2 in the even sub-array, 1 and 3 in the odd one)
   * - Tiles
     - 7 (T0, T4 and T6 share slot 0, T1 and T5 share slot 1)
   * - Request queue, in-flight table
     - 2 entries each
   * - ``PREDICT_DIST``
     - 4 pixels
   * - Frames
     - 2, with a tag clear between them and a new source frame after it
   * - Beats per tile
     - 4 (pipeline model only)

Every frame walks the same six pixels, each needing at most one tile from each
sub-array.

.. list-table:: Pixel sequence
   :header-rows: 1

   * - Pixel
     - Even sub-array
     - Odd sub-array
   * - 0
     - T0
     - T1
   * - 1
     - T4
     - T3
   * - 2
     - T0
     - T1
   * - 3
     - T6
     - T5
   * - 4
     - border
     - border
   * - 5
     - T2
     - T1

Message model
-------------

``murphi/fill_messages.m`` holds the queue, the in-flight table, the
controller's own list of requests, a response channel and a landing channel,
each a message of (tile, frame). The predictor, the stepper, the fill engine,
the controller and the tag array each fire on their own. The tag array keeps a
record of the fill it expects for each slot, so a request for a slot that
already expects one, or a landing that it does not expect, stops the run. The
response is compared with the oldest entry of the in-flight table. A landing
writes the bank and the tag together, and an issue checks and reads together.
The demand takes priority over the predictor for the queue.

Pipeline model
--------------

``murphi/fill_pipeline.m`` has one rule, a clock cycle, with three
environment choices per cycle: ``fetch_req_ready``, ``fetch_rsp_valid`` and
the output credit. Its tables are the tags, both SRAM halves of every slot,
the protection, the queue, the in-flight table with the beat count of its
head, the beat copy, the four staging words, the landing stage and the issue
register of C1. A tile whose last beat is accepted at the end of cycle B
writes words 0 and 1 at the end of B+2 and words 2 and 3 at the end of B+3,
and its tag is valid for checks from B+3. The stepper issues nothing in B+1
and B+2. The SRAM read of a pixel issued in cycle t happens at the end of
t+1 and is checked against both halves of every slot the pixel needs. The
stepper holds at a frame start until the predictor leads by ``PREDICT_DIST``
or has passed the last pixel.

One tile is four beats of a single bank pair. Row 0 is the one whose staging
words the next tile overwrites first, so it is the row the model keeps.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership
     - At most one fill pending per slot, counted over queue, in-flight table
       and landing stage. A request never meets a slot that expects a landing.
       A protected slot takes no other tile.
   * - Data
     - Every tile an issued pixel reads is the tile it checked, from the
       current frame. A landing carries the frame it was requested in. A
       staged word is the landing tile's word (pipeline model).
   * - Order
     - A response matches the oldest request (message model). No tile is
       requested while pending.
   * - Port
     - No SRAM read meets a landing write in the same cycle (pipeline model).
   * - Deadlock
     - From every reachable state the stepper can reach the frame's last
       pixel and both frame boundaries can be reached (Rumur liveness).
   * - Predictor lead
     - The predictor is never behind the stepper (pipeline model).

Results
-------

The figures below come from ``make model`` (Rumur 2025.02.02, two threads,
deadlock check by liveness only). Each verifier ran to the end.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Run time
   * - ``fill_messages``
     - No error found
     - 2,901
     - 6,192
     - below 1 s
   * - ``fill_pipeline``
     - No error found
     - 805
     - 6,432
     - below 1 s

``make model-faults`` switches on one seeded fault at a time through the
``FAULT`` constant of each model and fails unless the model reports an error.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Error reported
     - Trace length
   * - 1, predictor skips the pending search
     - both
     - second fill pending for a slot
     - 3 steps
   * - 2, predictor ignores protection
     - message
     - fill into a protected slot
     - 77 steps
   * - 4, landing stage left out of the pending search
     - both
     - second fill pending for a slot
     - 6 and 8 steps
   * - 5, stepper issues during the landing
     - pipeline
     - SRAM read meets a landing write
     - 65 steps

Fault 2 is not caught by the pipeline model at this size, because there the
predictor never wants a second tile for a slot that is still protected. Only
the message model shows that protection is needed.

Decisions
---------

The specification was silent on the following points, and the models fix
them as stated.

* A landing stays in the pending search during B+1 and B+2. The in-flight
  entry retires with the last beat, and the tag is valid only from B+3, so
  without it a tile has two cycles in which it is neither pending nor present.
* The tag of a landing slot is written with words 0 and 1 (end of B+2), so
  checks in B+3 see it and the slot takes a new request from B+3 on.
* The frame boundary also waits for the landing stage to be empty. In the
  pipeline model this never binds, but it costs nothing and keeps a late
  landing out of the next frame.
* Border pixels also wait out B+1 and B+2, because every issue takes the SRAM
  ports.
* The queue takes one request a cycle. Free space is judged at the start of
  the cycle, with no push into a queue that is popped in the same cycle, and a
  demand wins over the predictor.
* The predictor queues one tile a cycle, the first missing one in sub-array
  order, and waits as a whole while that tile's slot is pending or protected.
  It advances in the cycle in which it queues the last missing tile of its
  pixel.
* The stepper makes no demand during the frame-start hold. A protection is set
  in the cycle the demand enters the queue, and every protection is released
  when the stepper issues, since all of them belong to the pixel it holds.

Findings
--------

* With these rules both models are free of errors and deadlocks at this size.
* In the models the predictor never falls behind the stepper: whatever stops
  the predictor at a pixel (a missing tile whose slot is busy, a full queue)
  also stalls the stepper at that pixel. The boundary therefore needs no
  condition on the predictor.
* A full queue is reached in both models, with at most three fills
  outstanding. Queue and in-flight table are never full together at this
  size, so the stall of a full in-flight table behind a full queue is not
  covered.
* Back-to-back responses never overwrite a staging word before it lands.

Scenarios for the testbench
---------------------------

Each counterexample above gives a directed test.

#. Pending across the landing (fault 4). The request for T0 enters the queue
   in cycle 0 and is sent in cycle 1, and its beats are accepted in cycles 2
   to 5 (B = 5). The predictor's next pixel needs T4, which maps to the same
   slot. No request for that slot may appear in B+1 or B+2, and T4 is queued
   from B+3 on.
#. Landing stall (fault 5). With the stepper streaming hits, a fill lands.
   There is no issue in B+1 and B+2, also for a border pixel, and a stepper
   that waited only for the landing tile issues in B+3.
#. Protected slot (fault 2). The stepper reaches pixel 2 after T4 has evicted
   T0 and demands T0. T0 lands while ``m_axis_tready`` is held low, so the
   stepper has no credit. The predictor at pixel 3 needs T6 in the same slot
   and must wait until pixel 2 has issued.
#. Duplicate request (fault 1). Two predictor checks of the same tile in
   consecutive cycles at a frame start give exactly one request.

What the models leave out
-------------------------

Both models are far below five minutes, so neither was cut down. They leave
out the filter pipeline after C1 (the boundary waits only for C1), the output
FIFO and credit count (a credit is a free choice each cycle), commits,
``ENABLE`` and resets, fetch addresses, the slot split and the word selection
of a neighborhood. A tile has four beats instead of sixteen, so landings are
at least four cycles apart instead of sixteen. The message model does not
model cycles, so it does not see the landing stall or the read-write
collision.

The models step the predictor one pixel a cycle and keep a single request
queue. The RTL steps the predictor over two pixels when their tiles allow,
requests the first missing tile whose slot is free, and passes every request
through a request register into a demand queue and a prefetch queue
(Jember-WARP specification, Requests and pending tiles, and The predictor).
The models were not rerun for these changes.
