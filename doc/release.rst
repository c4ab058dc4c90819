===========================
Jember-WARP release 1.1
===========================

Release 1.1 hands one Jember-WARP macro to chip integration: the RTL, the routed
database that ``make signoff`` builds from it on a clean checkout, and the hand-off
views written from that database. How the chip team uses the views is described in the
integration notes (Jember-WARP integration notes). It replaces release 1.0.

Every figure on this page, unless it names another run, comes from run route-07, the
``make signoff`` run from a clean checkout of commit 9253726 that built the release
database, and from the release run of the sign-off command on that database. Release
1.1 is signed off: the sign-off command gives SIGNOFF PASS.


Contents
========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.1
   * - RTL
     - ``PHASES`` = 16; frozen at commit f1a83a4, with the changes listed under RTL
       changes since the freeze (last RTL change 0df2a78)
   * - Repository commit
     - 9253726 for the database and views; the records of the run were committed
       after it
   * - Database
     - ``build/flow/results/ihp-sg13g2/jember_warp/base/6_final.odb``, variant
       ``base``, from ``make signoff``
   * - Views
     - ``make views``, in ``build/flow/results/ihp-sg13g2/jember_warp/base/views``

The views are:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - View
   * - ``jember_warp.gds``
     - Layout, with the SRAM layouts merged in
   * - ``jember_warp.lef``
     - Abstract
   * - ``jember_warp.v``
     - Netlist with scan
   * - ``jember_warp_func_CORNER.sdc``, ``jember_warp_shift_CORNER.sdc``
     - Constraints of the two modes at slow, typ and fast
   * - ``jember_warp_slow.lib``, ``jember_warp_typ.lib``, ``jember_warp_fast.lib``
     - Timing models
   * - ``jember_warp_slow.spef``, ``jember_warp_typ.spef``, ``jember_warp_fast.spef``
     - Parasitics

The release does not commit the database, the views or any report. They are rebuilt
from the repository commit above.


Sign-off run
============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Release run
   * - Run
     - route-07, 11:30 to 13:49 on one make call, build folder and ``HOME`` empty at
       the start, six flow threads
   * - Command
     - ``make signoff`` (the flow, the sign-off command with ``--record``, four-state,
       scan shift, idle ratio, ``make views`` and ``make views-readback``)
   * - Verdict of the sign-off command
     - SIGNOFF PASS with ``--record`` (28 checks pass; lock, frozen, rebuilt, levels,
       faults and record not applicable); SIGNOFF PASS with ``--release`` on the same database (30 checks
       pass, lock and record among them; frozen, rebuilt, levels and faults not
       applicable), run in a work tree of 79ee1d2, whose sources, flow and
       configuration equal 9253726's (runs/route_07.rst)
   * - Setup slack, func, slow / typ / fast
     - +0.092 / +1.714 / +2.248 ns
   * - Hold slack, func, slow / typ / fast
     - +0.092 / +0.075 / +0.049 ns
   * - Setup and hold slack, shift
     - setup +18.265 / +18.870 / +19.233 ns, hold +0.092 / +0.075 / +0.049 ns
   * - Clock insertion delay, ``clk_px`` and ``pclk``, each corner
     - ``clk_px`` 3.387 / 2.142 / 1.448 ns, ``pclk`` 1.479 / 0.926 / 0.612 ns (mean
       register arrival, slow / typ / fast)
   * - Port-register skew and clock-pin slew
     - skew 0.153 / 0.115 / 0.134 ns against 0.5 ns; slew 70.1 ps at typical on 8,727
       pins against 150 ps
   * - Slew, capacitance and fanout
     - worst capacitance 56.38 fF against 64 fF on an SRAM output at slow; fanout at
       most 8 against 8; worst slew 0.417 ns against 0.595 ns at slow
   * - DRC, LVS, antennas
     - clean, pass, pass (the SRAMs are the kit's black boxes; density not checked)
   * - Static IR drop, VDD and VSS
     - 0.138% and 0.133% (estimate, with the SRAM current from its Liberty)
   * - Power on the workload, typical
     - 125.2 mW, 50.6 mW of it in the SRAMs (estimate)
   * - Sustained throughput, hit latency, idle ratio
     - 949 pixels per 1000 cycles, 11 cycles (testbench on the RTL), 2.78% (estimate)
   * - Four-state and scan shift simulations
     - pass, on the final netlist; all eight chains shift (733 and 7 x 1,142 flops)
   * - Views read back against sign-off
     - within 0.01 ps in func and shift at slow and fast


Open items and known limits
===========================

Nothing is open in the sign-off command. These items stay open for the next job, with
their figures from route-07 (trial t22 closes the first three, see Toward release 1.2):

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Figure
     - Cause
   * - Hold cells (``make check-sram-hold``, in the pending file)
     - 1,617 on the final database (1,472 from the tree), against 975
     - 899 in front of the SRAM write data, whose clock came only 0.14 ns ahead of
       the staging registers, and 423 on scan paths between distant leaves
   * - Cells without a load
     - 366 cell outputs in the walkers' prefix adders
     - Carries and propagate terms that no level reads, which ABC drives because of
       the ``keep`` attribute on every level
   * - Clock tree cells' input slew
     - 333 ps at ``clkbuf_0_pclk/A``, 271 ps on net ``_102939_`` at slow (route-06: 598 ps
       on net ``_102235_``)
     - The ``pclk`` root is driven by the port's driving cell; gated branches drive a
       ``buf_16`` and its twin. The register clock pins see at most 95 ps

These limits of the design hold for the release:

- A full-panel window is fetch-bound at about 574 pixels per 1000 cycles (testbench,
  sign-off run of route-07), below the 780 of 1080p50.
- Timing of paths into and out of the SRAMs and the SRAM power rest on the kit's
  Liberty models of the SRAM and are estimates. At the fast corner that model is
  characterized at -55 C, beside standard cells at -40 C.
- The logic is 1.7 times the planned size (54,923 logic cells against about 32,000).


Rebuilding release 1.1
======================

Release 1.1 stays the hand-off until a later release is signed off. It is rebuilt from
a fresh clone, with an empty build folder, by::

    git checkout 9253726
    make signoff

at six flow threads (the flow's setting), as route-07 was built.


Toward release 1.2
==================

The next release takes out what release 1.1 carries without need, with the function,
outline, pins, modes, SRAMs and every target unchanged. The changes below are in the
repository from commit fa8cc47 and were judged on trials (runs/closure_round5.rst).
Trial t22, one ``make signoff`` on the flow of fa8cc47, gives SIGNOFF PASS and passes
every own check. Release 1.2 will be cut from a clean run of that flow once it passes.

- Synthesis drops the ``keep`` attribute of the walkers' prefix-adder carries right
  after ABC. This change after the freeze has its reason in route-07's SPEF: 366 cell
  outputs had no parasitics because they drove nothing. The RTL is unchanged, and the
  netlist loses 583 logic cells and gains none, so every walker path keeps its gates.
- The tree stage clocks each SRAM for its own inputs' hold, reorders the scan chains by
  clock once the tree is built, buffers the ``pclk`` port at its pin, gives each fine
  gate that drives several buffers a buffer of its own, and sizes down delay-chain
  links and leaf buffers.
- ``make signoff`` also runs ``check-tree-slew`` (every pin of both trees against the
  constraints' 200 ps clock-path limit), ``check-sram-hold`` on the final database, and
  writes the power by class of cell and the count of outputs without a load.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-07 (release 1.1)
     - trial t22
   * - Hold cells (final database, budget 975)
     - 1,617
     - 326
   * - Worst clock-tree pin slew, slow (limit 200 ps)
     - 333 ps
     - 168 ps
   * - Cell outputs without a load
     - 366
     - 0
   * - Standard-cell power, workload at typical
     - 74.56 mW
     - 71.11 mW
   * - Standard-cell area
     - 1,209,142 um2
     - 1,153,169 um2
   * - Setup, slow / hold, fast
     - +0.092 / +0.049 ns
     - +0.087 / +0.049 ns


RTL changes since the freeze
============================

The RTL was frozen at commit f1a83a4. Each later change has its reason from a report,
named in its commit message; none changed the hit latency, and the bench figures at 60
and 90 degrees fell by 2 pixels per 1000 cycles with the heads' lookups.

- 0a68e87: fetch response register at the port (route-03's setup report).
- 522d1ff: carry-select sums in the walkers (a trial's setup report), replaced by the
  prefix adders below.
- 628049f, 46de389, 4f9f9ff, 9096385, b03db40, 6d2281c: each walker's lookups a cycle
  ahead, kept in registers, and the predictor's candidate copied into registers
  (route-05's setup report on the head loop, then trials t6 to t12).
- fc9b974: the walkers' sums as prefix adders with kept levels (trial t10).
- 0df2a78: each pixel's next tile column and row registered in the first stage
  (route-06's setup report on the window queue).


Runs between release 1.0 and release 1.1
========================================

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Run
     - Commit
     - Result
   * - route-04
     - 1a781f5
     - SIGNOFF FAIL: setup -0.444 ns at slow on 213 endpoints of the predictor's head
       loop; the die 17,000 um2 over the frozen outline, because the floorplan stage
       then sized the core from the synthesized area. The fetch response register,
       port registers held in global placement and the carry-select walkers closed the
       fetch, request and walker paths; clock nets split by SRAM side closed the
       clock-pin slew.
   * - route-05
     - 1ebd14a
     - SIGNOFF FAIL: setup -0.583 ns on 63 endpoints of the same loop after the heads'
       clock gates were cloned down to eight registers; six clock pins of channel 2 at
       279 ps at typical; one Metal1 spacing marker.
   * - route-06
     - 5f909690
     - SIGNOFF FAIL: the heads' lookups a cycle ahead closed the head loop, wire RC
       fitted to extraction, one clock trunk per channel (clock-pin slew 67 ps), DRC
       clean, die at the frozen outline. Setup -0.703 ns on 341 endpoints of the
       predictor's window queue; one flop output at 307.2 fF against 300 fF, which the
       ECO's repair did not see because it read its list on estimates.
   * - route-07
     - 9253726
     - SIGNOFF PASS: the window queue's next tiles in the first stage, the root gate's
       enable beside the gate, slew repaired to half the limit at global route (trial
       t13), and an ECO stage that reads its electrical list on extracted parasitics,
       repairs to its targets plus 30 ps and keeps only a round better than the one
       before (closure round 4). Release 1.1.

Each run has a record in runs/.


Release 1.0
===========

Release 1.0 was the macro of run route-03, the ``make signoff`` run from a clean
checkout of commit b65c766 (RTL frozen at f1a83a4). It was not signed off: the sign-off
command gave SIGNOFF OPEN with three items open, and SIGNOFF FAIL on its release run.
Its page follows as it stood.

Contents of release 1.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.0
   * - RTL
     - Frozen at commit f1a83a4 (``PHASES`` = 16), with no ECO patch
   * - Repository commit
     - b65c766 for the database and views; the records of the run were committed
       after it
   * - Database
     - ``build/flow/results/ihp-sg13g2/jember_warp/base/6_final.odb``, variant
       ``base``, from ``make signoff``
   * - Views
     - ``make views``, in ``build/flow/results/ihp-sg13g2/jember_warp/base/views``

The views are:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - View
   * - ``jember_warp.gds``
     - Layout, with the SRAM layouts merged in
   * - ``jember_warp.lef``
     - Abstract
   * - ``jember_warp.v``
     - Netlist with scan
   * - ``jember_warp_func_CORNER.sdc``, ``jember_warp_shift_CORNER.sdc``
     - Constraints of the two modes at slow, typ and fast
   * - ``jember_warp_slow.lib``, ``jember_warp_typ.lib``, ``jember_warp_fast.lib``
     - Timing models
   * - ``jember_warp_slow.spef``, ``jember_warp_typ.spef``, ``jember_warp_fast.spef``
     - Parasitics

The release does not commit the database, the views or any report. They are rebuilt
from the repository commit above.


Sign-off run of release 1.0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Release run
   * - Run
     - route-03, 16:28 to 18:54 on one make call, build folder empty at the start
   * - Command
     - ``make signoff``, then ``make views`` and ``make views-readback``
   * - Verdict of the sign-off command
     - SIGNOFF OPEN with ``--record`` (25 checks pass; slack, clocks and electrical
       open); SIGNOFF FAIL with ``--release`` on the same items, since the release bars
       allow nothing open
   * - Setup slack, func, slow / typ / fast
     - -0.372 / +1.008 / +1.800 ns
   * - Hold slack, func, slow / typ / fast
     - +0.060 / +0.035 / +0.034 ns
   * - Setup and hold slack, shift
     - setup +18.200 / +18.805 / +19.188 ns, hold +0.060 / +0.035 / +0.034 ns
   * - Clock insertion delay, ``clk_px`` and ``pclk``, each corner
     - ``clk_px`` 3.437 / 2.172 / 1.460 ns, ``pclk`` 1.391 / 0.872 / 0.574 ns (mean
       register arrival, slow / typ / fast)
   * - Port-register skew and clock-pin slew
     - skew 0.365 / 0.256 / 0.186 ns against 0.5 ns; slew 242 ps at typical on 8 of
       8,369 pins against 150 ps (open)
   * - DRC, LVS, antennas
     - clean, pass, pass (the SRAMs are the kit's black boxes)
   * - Static IR drop, VDD and VSS
     - 0.141% and 0.115% (estimate, with the SRAM current from its Liberty)
   * - Sustained throughput, hit latency, idle ratio
     - 949 pixels per 1000 cycles, 11 cycles (testbench on the RTL), 2.78% (estimate)
   * - Four-state and scan shift simulations
     - pass, on the final netlist; all eight chains shift
   * - Views read back against sign-off
     - within 0.01 ps in func and shift at slow and fast



Open items of release 1.0
-------------------------

The open items are the rows of the pending file at the release run:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Figure
     - Cause
   * - Setup
     - -0.372 ns at slow, 24 endpoints
     - Fetch input paths whose port registers were moved beside the pins without their
       input logic; the enables of two wide clock gates and their clones; eight
       stepper-to-fill-engine request paths
   * - Clock-pin slew
     - 242 ps at typical on 8 pins
     - Bank-pair registers south of the lower SRAMs on a leaf buffer inside the
       channel, whose wire goes round the SRAM
   * - Capacitance
     - 351 fF at slow on ``fill_beat_data[24]``
     - A fetch capture register at the west pins driving the write data of all eight
       SRAMs
   * - Cell and hold-cell budgets
     - 53,586 cells against 33,900; 1,507 hold cells against 600
     - The frozen RTL is 1.6 times the plan; the plan's budgets were not revised

These limits of the design hold for the release:

- A full-panel window is fetch-bound at about 574 pixels per 1000 cycles (testbench,
  sign-off run of route-03), below the 780 of 1080p50.
- Timing of paths into and out of the SRAMs and the SRAM power rest on the kit's
  Liberty models of the SRAM and are estimates. At the fast corner that model is
  characterized at -55 C, beside standard cells at -40 C.
