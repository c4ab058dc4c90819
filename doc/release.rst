===========================
Jember-WARP release 1.0
===========================

Release 1.0 hands one Jember-WARP macro to chip integration: the frozen RTL, the routed
database that ``make signoff`` builds from it on a clean checkout, and the hand-off
views written from that database. How the chip team uses the views is described in the
integration notes (Jember-WARP integration notes).

Every figure on this page comes from run route-03, the ``make signoff`` run from a
clean checkout of commit b65c766 that built the release database, and from the release
run of the sign-off command on that database. Release 1.0 is not signed off.


Contents
========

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


Sign-off run
============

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



Known limits and open items
===========================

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

After release 1.0
=================

Two more runs of ``make signoff`` from clean checkouts were made (route-04 at 1a781f5,
route-05 at 1ebd14a), with the fetch response register, the carry-select walkers, port
registers held during global placement and changes to the clock tree. Neither is a
release: both miss setup at slow (-0.444 and -0.583 ns) on the predictor's head loop.
route-04 also came out with a die 17,000 um2 larger than the frozen outline, because the
floorplan stage then sized the core from the synthesized area, and route-05 has one
Metal1 spacing marker. The outline is now given in the floorplan stage, but no whole run
has been made with it, so release 1.0 stays the hand-off. The runs' records give their
figures.

A third, route-06 at 5f909690, has the heads' lookups a cycle ahead, the walkers' prefix
adders, wire RC fitted to extraction and one clock trunk per channel, and it is built
at the frozen outline. Its clock-pin slew (67 ps at typical), clock fanout and DRC pass,
and the head loop is closed. It is not a release either: setup misses by 0.703 ns at
slow on the predictor's window queue, more than route-03's 0.372 ns, and one flop
output drives 307.2 fF. The window queue is fixed after it (commit 0df2a78), and a
routed trial of that flow met setup after the ECO's first round, but no clean run of it
has been made.

