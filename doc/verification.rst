==========================
Jember-WARP verification
==========================

The top-level testbench (``tb/jember_warp_tb.sv``) was written from the specification
and the interface document, not from the RTL. It drives both clocks asynchronously,
programs each case over APB, serves the fetch port from a frame-buffer model that
computes tile contents from the image functions of the vectors, and compares every
beat on ``m_axis`` with the beats that the reference model (``model/jw_model.py``)
wrote into ``tests/cases``. Port assertions check fetch addresses against the source
rectangle, repeated requests for an outstanding tile, handshake stability and the
outputs during reset.

In every run the bench also maps each fetch to its cache slot (Tiles and slots in the
specification) and fails a request for a slot that still holds a pending fill of
another tile. A request taken at the port in cycle P sat in the request register by
cycle P-1, and a slot takes a new request from cycle B+4 of its pending fill, so the
fill before it must have had its last beat by cycle P-5. Fills never cross a frame
boundary, so both tiles belong to one frame. The port does not tell which of the
expected frames that is, and we take the slot under every expected frame whose source
holds both tiles and report a clash only when all of them agree.

At the start of the four-tile and frame-start frames of ``+test=latency`` the bench
also times the first issue. The predictor steps at least one pixel a cycle while every
tile of its check is present or pending, so the port cycles of the requests for the
lead's tiles bound the cycle by which it has passed its lead. From then on the stepper
waits only for the tiles of pixel 0. The first beat must therefore be presented no
later than 11 cycles after cycle B+4 of those tiles or after that bound plus four
cycles, whichever is later. The check is made only when every tile of the lead has a
slot of its own, since the predictor would otherwise wait for a landing.

The RTL carries assertions on the tag array (no request for a pending tile, a landing
only on a pending slot), the fill engine (every fetch inside the source, and a second
landing cycle that frees the entry held in the landing registers) and the clock
control (root gate open during reset, closed only when empty).

A check bound into the RTL bench compares the lookup state that both walkers keep for
their heads (Head lookups in the specification) with a direct lookup of the head in
the tag array and the fill engine, in every cycle with a valid head and in every run.
It was seen to fail, within the first frame of ``+test=workload``, on RTL with the
landing correction of ``hit`` removed, and in ``+test=random_ready`` and
``+test=geometry`` with the registered request compare ignoring the tag or the
choice between the next window and the carried head.

The assertions added with the head lookups were each seen to fail once on a seeded
fault in a copy of the RTL (commits 46de389 to 6d2281c):

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Assertion
     - Seeded fault
     - Failing run
   * - ``a_candidate_position``
     - candidate position from the old read pointer; a wrong guess of the step size
       not marked fresh
     - ``+test=workload``
   * - ``a_candidate_copy``
     - candidate select registered from the copy of the cycle before
     - ``+test=workload``
   * - ``a_load_settled``
     - a fresh candidate loaded; a window written at the edge of the copy not marked
       fresh
     - ``+test=workload``
   * - ``a_pop_is_landing``
     - landing tag taken from the table's write entry
     - ``+test=workload``
   * - ``a_prefetch_not_protected``
     - predictor without its protection compare
     - ``+test=random_ready``, seed 1
   * - ``a_queue_room``
     - request-register room one entry too large
     - ``+test=workload``

These assertions start at the second edge of their clock, because the command's
bench run starts from random values. ``a_fetch_req_valid``, ``a_fetch_rsp_ready`` and
``a_port_valid`` are checked at every edge of the ungated ``clk_px``, the cycles with
the root gate closed included. The first cycle of a power-up reset with the root gate
closed is covered by the four-state simulation (``make fourstate``), which starts with
every flop and the root gate's latch unknown and checks the three handshake outputs
from the first edge that samples ``rst_px_n`` low; on the synthesized netlist it fails
with the port registers on the gated clock (commit 222c140) and passes with them on
the ungated clock (commit 99cc82f).

The assertions on the handshake output registers (specification, Resets) are seeded by
``scripts/port_register_faults`` (``make port-register-faults``), which copies the
project into ``build/port_faults/``, edits one line and runs ``make bench``, and fails
unless the bench fails on the named assertion. On commit 99cc82f each of the four
faults below was caught, and a fifth that changes nothing was reported as not caught:

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Assertion
     - Seeded fault
     - Failing run
   * - ``a_fetch_req_valid``
     - the request's port register without ``rst_px_n``
     - ``+test=resets``
   * - ``a_fetch_rsp_ready``
     - the response-ready port register without ``rst_px_n``
     - ``+test=resets``
   * - ``a_port_valid``
     - the stream's port register without ``rst_px_n``; the port register a cycle late
     - ``+test=resets``; every run

Runs
====

Each run is one Verilator run of the bench. In two ``make test`` runs on the commit
that added the runs at ``PHASES`` 32 and 64, the twelve runs of the main build took
8.4 s and 10.0 s together and those six runs 3.2 s and 2.6 s.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``+test=workload``
     - 192x192 window at 30 degrees, two frames, frame buffer answering 64 cycles after
       a request and then one beat a cycle. It prints the sustained rate over the
       second frame and is also the power workload.
   * - ``+test=idle``
     - One frame, then the window disabled with both clocks running. It prints the
       idle window for the idle power ratio.
   * - ``+test=angles``
     - 0, 45, 60 and 90 degrees, each at least 850 pixels per 1000 cycles.
   * - ``+test=wide``
     - 512 x 16 at 0 degrees (at least 850) and 1920 x 8 (measured and printed only).
   * - ``+test=geometry``
     - Identity, vertical ramps at every y0 mod 4, both source edges at every phase
       with a table whose outer taps are nonzero, chroma at both edges with flat
       unequal Cb and Cr, windows partly and fully outside, one pixel, extreme steps.
   * - ``+test=switch``
     - A commit every frame that switches SRC_BASE, BORDER and the table, and a
       source switch committed while the blender holds ``m_axis_tready`` low after a
       frame.
   * - ``+test=resets``
     - Each reset alone in mid-traffic and both together at their minimum lengths from
       a random start, in each cycle of the commit handshake, ``presetn`` swept from 6
       cycles before to 4 after a frame boundary, and an access in the first cycle
       after each reset.
   * - ``+test=drain``
     - ENABLE cleared mid-frame with ``m_axis_tready`` low for 10,000 cycles.
   * - ``+test=random_ready`` (seeds 1, 2)
     - Random ``m_axis_tready``, request ready, response gaps and latency.
   * - ``+test=apb``
     - Register map, every strobe on every register, every PSLVERR case.
   * - ``+test=geometry``, ``+test=switch`` and ``+test=apb`` at ``PHASES`` 32 and 64
     - ``make bench-phases``: the same bench, built on a copy of the top level whose
       default ``PHASES`` is 32, then 64 (the build fails unless that line alone
       differs), runs these three on the cases in ``tests/cases/phases32`` and
       ``phases64``, and fails unless every case there was written for that setting. The phase step of ``edges`` is
       1/``PHASES``, so every phase of the larger table is read, mirrored and folded;
       ``switch`` loads both tables in turn; ``apb`` writes every strobe on all
       ``PHASES``/2 + 1 table rows, reads them back and expects PSLVERR on the row after
       the last.
   * - ``+test=latency``
     - Hit latency at the ports, the fill order of the protocol models' scenarios, the
       frame-start lead of the predictor and the time of its first issue. Then the three
       frames of ``extreme_steps`` again at split 1 with PREDICT_DIST 1023, which leave
       the stream unchanged. Each tile row then has two slots, so many requests wait
       for a pending slot (1,136 within 40 cycles of another tile's last beat in the
       large-step frame).

Results
=======

On the RTL of commit f1a83a4 and later, every run passes. The table gives the
results of run route-08 (release 1.2, RTL of commit 0df2a78), from its whole sign-off
run and from our own checks on its final database. Until release 1.2 the table gave
run route-02's results, which differed in the mutants (18 of 20 in control logic) and
the chain lengths (1,090 to 1,091 flops on each ``clk_px`` chain).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Bench
     - All twelve runs pass (16 of 16 items of the bench check)
   * - Coverage
     - 99.8% of lines and 99.5% of branches, against 90% for each
   * - Mutants
     - 30 of 30 caught over all modules and 19 of 20 in control logic, against 85%
       and 70%; the release run on the same database proved the one survivor
       equivalent and gave 20 of 20 (Mutants below)
   * - Gate-level simulation
     - Every run passes on the synthesized and on the final netlist, from three
       random start states and from all ones (24 of 24 items)
   * - Four-state reset simulation (``make fourstate``)
     - Passes on the final netlist
   * - Scan shift simulation (``make scan-shift``)
     - Passes on all eight chains (733 flops on ``pclk``, 1,142 on each ``clk_px``
       chain)

The mutant check on the current RTL (``signoff run`` with ``--only mutants``) draws
30 mutants over all modules and 20 in control logic. The slot check and the first-issue
check above were added for two survivors, and each was also seen to fail on its
mutant in a copy of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Mutant
     - Failing check
     - Failing run
   * - ``jw_tag_array.sv``, the pending bit of one slot cleared the cycle after it is
       set
     - A request for slot 89 at split 1 while another tile is pending there
     - ``+test=latency``
   * - ``jw_head_status.sv``, the predictor's ``land_pop`` inverted
     - First issue of the second four-tile frame in cycle 135, not 83
     - ``+test=latency``

The first mutant acts on one slot only (slot 89 at splits 1 and 2), and only when that
slot is asked for a second tile while its fill is outstanding, which no other run does. The second one clears the
predictor's ``pending`` for a tile whose tag the landing registers still hold, which
happens when a frame requests again the tile that landed last in the frame before.
The predictor then waits for that tile to land before it passes its lead.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Before the new checks
     - After
   * - All modules
     - 28 of 30
     - 30 of 30
   * - Control logic
     - 19 of 20
     - 19 of 20

Faults at the other table sizes
-------------------------------

The command's bench runs the design at its default ``PHASES`` (16) only, since a bench
it runs may not override a parameter, so its mutants never reach the decodes of
``PHASES`` 32 and 64. The runs at ``PHASES`` 32 and 64 above were added for this. Each
fault below was put into a copy of the RTL and ``make bench bench-phases`` run on it. The twelve runs
at ``PHASES`` 16 pass with each of them, and the runs named fail with stream mismatches
(200 errors, the run stopped):

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Fault (one line)
     - Failing runs
   * - ``jw_weights.sv``, the phase width PB taken as 4 for ``PHASES`` 64
       (``PHASES == 63`` in place of ``PHASES == 64``)
     - All three at ``PHASES`` 64
   * - ``jember_warp.sv``, the same change to its PB
     - All three at ``PHASES`` 64
   * - ``jw_stepper.sv``, the same change to its PB
     - All three at ``PHASES`` 64
   * - ``jw_weights.sv``, PB taken as 4 for ``PHASES`` 32 (``PHASES == 31``)
     - All three at ``PHASES`` 32

One control mutant survives, and no port behaviour shows it. It is the reset value of
``fill_beat_valid`` in ``jw_fill_engine.sv`` stuck at 1, which stages one junk beat
while the fill engine is in reset. Every landing follows 16 fresh beats that rewrite
all four staging words of each row, so the junk never reaches an SRAM.

Known weaknesses
================

- The bench infers the demand count from requests made while the stream stalls. It
  does not see demands as such.
- The landing-time check at the ports depends on the frame buffer's latency of 64 cycles
  in the latency run.
- The frame-start check allows two fills of margin beyond what the specification
  states for fills on their way to the port, because the time from the in-flight table
  to the port is not specified.
- The time of the first issue allows four cycles from the predictor passing its lead to
  the issue, which the specification does not give. It is checked only on the
  four-tile and frame-start frames, whose stream starts empty.
- The slot check knows the frame of a request only from the expected frames. Where two
  of them map the tiles to different slots, no clash is reported.
- The protocol models cover the two-pixel predictor at reduced size (four beats a
  tile) and leave out the filter, the output FIFO, ENABLE and drain, and ``presetn``
  (Tile cache protocol models). The queue and the in-flight table are never full
  together at that size, so that stall is covered only by the bench.
- At ``PHASES`` 32 and 64 only ``+test=geometry``, ``+test=switch`` and ``+test=apb``
  run, in Verilator on the RTL. Throughput, latency, resets, drain and random ready are
  run at 16 only, as are the command's gate-level, coverage and mutant checks, and the
  flow builds 16 only.
- The four-state simulation covers both resets together from time 0, not each reset
  alone from a random state. The Verilator bench covers those in two states.
