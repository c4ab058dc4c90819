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
outputs during reset. The RTL carries assertions on the tag array (no request for a
pending tile, a landing only on a pending slot), the fill engine (every fetch inside
the source, and a second landing cycle that frees the entry held in the landing
registers) and the clock control (root gate open during reset, closed only when
empty).

A check bound into the RTL bench compares the lookup state that both walkers keep for
their heads (Head lookups in the specification) with a direct lookup of the head in
the tag array and the fill engine, in every cycle with a valid head and in every run.
It was seen to fail, within the first frame of ``+test=workload``, on RTL with the
landing correction of ``hit`` removed.

The assertions added with the head lookups were each seen to fail once on a seeded
fault in a copy of the RTL (commit 46de389):

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Assertion
     - Seeded fault
     - Failing run
   * - ``a_candidate_position``
     - candidate position from the old read pointer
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

Runs
====

Each run is one Verilator run of the bench, and together they take about 7 s.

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
   * - ``+test=latency``
     - Hit latency at the ports, the fill order of the protocol models' scenarios and
       the frame-start lead of the predictor.

Results
=======

On the RTL of commit f1a83a4 and later, every run passes. The table gives the
results of run route-02, from its whole sign-off run and from our own checks on its
final database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Bench
     - All twelve runs pass
   * - Coverage
     - 99.8% of lines and 99.5% of branches, against 90% for each
   * - Mutants
     - 30 of 30 caught over all modules and 18 of 20 in control logic, against 85%
       and 70%
   * - Gate-level simulation
     - Every run passes on the synthesized and on the final netlist, from three
       random start states and from all ones
   * - Four-state reset simulation (``make fourstate``)
     - Passes on the final netlist
   * - Scan shift simulation (``make scan-shift``)
     - Passes on all eight chains (733 flops on ``pclk``, 1,090 to 1,091 on each
       ``clk_px`` chain)

Two control mutants survive, and no port behaviour shows either of them:

- ``jw_predictor.sv``, ``lead_flags[8]`` stuck at 0. The bit is the predictor's
  "behind the stepper" flag for a step of zero. It is only read while the predictor
  neither steps nor has a pixel ready, and any step reloads it. All twelve runs give
  byte-identical output with and without it. No proof of equivalence was run.
- ``jw_fill_engine.sv``, the reset value of ``fill_beat_valid`` stuck at 1. It stages
  one junk beat while the fill engine is in reset. Every landing follows 16 fresh beats
  that rewrite all four staging words of each row, so the junk never reaches an SRAM.

Known weaknesses
================

- The bench infers the demand count from requests made while the stream stalls. It
  does not see demands as such.
- The landing-time check at the ports depends on the frame buffer's latency of 64 cycles
  in the latency run.
- The frame-start check allows two fills of margin beyond what the specification
  states for fills on their way to the port, because the time from the in-flight table
  to the port is not specified.
- The protocol models cover the two-pixel predictor at reduced size (four beats a
  tile) and leave out the filter, the output FIFO, ENABLE and drain, and ``presetn``
  (Tile cache protocol models). The queue and the in-flight table are never full
  together at that size, so that stall is covered only by the bench.
- The four-state simulation covers both resets together from time 0, not each reset
  alone from a random state. The Verilator bench covers those in two states.
