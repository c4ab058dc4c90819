===========================
Jember-WARP release 1.2
===========================

Release 1.2 hands one Jember-WARP macro to chip integration: the RTL, the routed
database that ``make signoff`` builds from it on a clean checkout, and the hand-off
views written from that database. How the chip team uses the views is described in the
integration notes (Jember-WARP integration notes). It replaces release 1.1, with the
same RTL, function, outline, pins, modes, SRAMs and targets. What changed is the
implementation: fewer hold cells, a clock tree within its own slew limit, no cell
output without a load, and less standard-cell power and area (Changes since release
1.1).

Every figure on this page, unless it names another run, comes from run route-08, the
``make signoff`` run from a clean checkout of commit e4914ec that built the release
database, and from the release run of the sign-off command on that database. Release
1.2 is signed off: the sign-off command gives SIGNOFF PASS.


Contents
========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.2
   * - RTL
     - ``PHASES`` = 16; frozen at commit f1a83a4, with the changes listed under RTL
       changes since the freeze (last RTL change 0df2a78, the same RTL as release 1.1)
   * - Repository commit
     - e4914ec for the database and views; the records of the run were committed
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
from the repository commit above (Rebuilding a release).


Sign-off run
============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Release run
   * - Run
     - route-08, 22:08 to 00:11 UTC on one make call, build folder and ``HOME`` empty
       at the start, six flow threads; make's exit status 0
   * - Command
     - ``make signoff`` (the flow, the sign-off command with ``--record``, four-state,
       scan shift, idle ratio, ``make views`` and ``make views-readback``, tree slew,
       SRAM hold and hold cells, power by class, outputs without a load)
   * - Verdict of the sign-off command
     - SIGNOFF PASS with ``--record`` (28 checks pass; lock, frozen, rebuilt, levels,
       faults and record not applicable); SIGNOFF PASS with ``--release`` on the same
       database (30 checks pass, lock and record among them), run in a work
       tree of 250048f, whose sources, flow, constraints and configuration equal
       e4914ec's (runs/route_08.rst)
   * - Setup slack, func, slow / typ / fast
     - +0.087 / +1.622 / +2.197 ns
   * - Hold slack, func, slow / typ / fast
     - +0.109 / +0.076 / +0.049 ns
   * - Setup and hold slack, shift
     - setup +18.276 / +18.799 / +19.121 ns, hold +0.109 / +0.076 / +0.049 ns
   * - Clock insertion delay, ``clk_px`` and ``pclk``, each corner
     - ``clk_px`` 3.570 / 2.253 / 1.525 ns, ``pclk`` 1.428 / 0.906 / 0.612 ns (mean
       register arrival, slow / typ / fast)
   * - Port-register skew and clock-pin slew
     - ``clk_px`` 0.144 / 0.086 / 0.061 ns against 0.5 ns, ``pclk`` 0.196 / 0.116 /
       0.073 ns against 0.6 ns; slew 82.1 ps at typical on 8,727 pins against 150 ps
   * - Clock tree's own pins (``make check-tree-slew``)
     - worst 168.0 / 127.7 / 105.1 ps at slow / typ / fast against 200 ps, none over,
       on 15,614 pins in each mode
   * - Slew, capacitance and fanout
     - worst capacitance 54.97 fF against 64 fF on an SRAM output at slow; fanout at
       most 8 against 8; worst slew 0.354 ns against 0.595 ns at slow
   * - Hold cells (``make check-sram-hold``)
     - 326 on the final database against 975 (none in front of an SRAM input); hold at
       the 600 SRAM data inputs +0.109 ns slow, +0.050 ns fast
   * - Cell outputs without a load (``make unloaded-outputs``)
     - 0 of 64,473
   * - DRC, LVS, antennas
     - clean, pass, pass (the SRAMs are the kit's black boxes; density not checked)
   * - Static IR drop, VDD and VSS
     - 0.105% and 0.118% (estimate, with the SRAM current from its Liberty)
   * - Power on the workload, typical
     - 121.7 mW, 50.6 mW of it in the SRAMs (estimate); standard cells 71.11 mW
   * - Area
     - die 2,276.00 x 1,422.38 um (1.600:1); standard cells 1,153,169 um2, 60.2% of the
       core with the SRAMs; 54,340 logic cells, 8,727 registers
   * - Sustained throughput, hit latency, idle ratio
     - 949 pixels per 1000 cycles, 11 cycles (testbench on the RTL), 1.99% (estimate)
   * - Four-state and scan shift simulations
     - pass, on the final netlist; all eight chains shift (733 and 7 x 1,142 flops)
   * - Views read back against sign-off
     - within 0.01 ps in func and shift at slow and fast


Changes since release 1.1
=========================

The RTL, the constraints' clocks, budgets and modes, the floorplan, the power grid and
the sign-off configuration are those of release 1.1. The changes are in the synthesis
script and the clock tree stage, and in the checks that ``make signoff`` runs. Each has
its reason in a report of route-07, the run of release 1.1 (runs/closure_round5.rst has
the trials that judged them).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Change (commit)
     - route-07's report line
     - Effect in route-08
   * - Synthesis releases the ``keep`` attribute of the walkers' prefix-adder carries
       right after ABC, so the stock cleanup removes cells that drive nothing; RTL
       unchanged (a204693)
     - ``unloaded outputs: 366 of 66397 standard-cell outputs`` (``make
       unloaded-outputs``), the same 366 drivers without parasitics in the views' SPEF
     - 0 of 64,473; 583 logic cells fewer (54,340 against 54,923) and none added, so
       every walker path keeps its gates
   * - The tree stage clocks each SRAM from the hold slack at its own inputs, a lead of
       0.8 to 1.0 ns before its channel (fa8cc47)
     - ``SRAM A_DIN  899  899 | -0.140  0.511  0.960 -0.109`` (``make hold-classes``:
       899 hold cells on the SRAM write data, whose clock came 0.14 ns before the
       staging registers)
     - no hold cell in front of an SRAM input; hold at the SRAM data inputs +0.109 ns
       at slow and +0.050 ns at fast
   * - The tree stage reorders each scan chain by clock arrival once the tree is built
       (window of 64; the chains keep their flops, ends and lengths) (fa8cc47)
     - ``scan shift, one group  410  487 |  0.548 ...`` (423 hold cells on shift paths
       between distant leaves)
     - 90 scan hold cells at the tree stage; 41 mm more scan wire on 4.56 m
   * - A buffer at the ``pclk`` pin with a repeater, and an ``sg13g2_buf_8`` behind each
       fine clock gate that drives several buffers (fa8cc47)
     - ``MISS tree slew slow func: 15463 pins read, worst 333.3 ps at clkbuf_0_pclk/A,
       limit 200 ps, 75 over`` (``make check-tree-slew``)
     - worst tree pin 168.0 ps at slow, none over
   * - Delay-chain links that drive only the next link moved down to ``sg13g2_buf_4``,
       and leaf buffers whose registers see under 70 ps at slow down one size (fa8cc47)
     - ``clock tree  3,363  123,475  29.709  39.8%`` (``make power-split``: 1,838 of the
       tree's buffers were ``sg13g2_buf_16``)
     - clock tree 26.43 mW and 94,514 um2
   * - ``make signoff`` also runs ``check-tree-slew``, ``check-sram-hold`` on the final
       database with extracted parasitics, ``power-split`` and ``unloaded-outputs``;
       the constraints carry the tree's 200 ps limit as ``set_max_transition
       -clock_path`` (0f9a3a1)
     - the checks that found the lines above
     - each passes on route-08

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-07 (release 1.1)
     - route-08 (release 1.2)
   * - Hold cells, final database (budget 975)
     - 1,617
     - 326
   * - Worst clock-tree pin slew, slow / typ / fast (limit 200 ps)
     - 333 / 212 / 141 ps
     - 168 / 128 / 105 ps
   * - Cell outputs without a load
     - 366
     - 0
   * - Standard-cell power, workload at typical
     - 74.56 mW
     - 71.11 mW
   * - of it clock tree / registers / hold cells / other logic
     - 29.71 / 27.42 / 0.36 / 17.08 mW
     - 26.43 / 27.49 / 0.24 / 16.95 mW
   * - Standard-cell area
     - 1,209,142 um2
     - 1,153,169 um2
   * - Power, design (SRAMs from their Liberty)
     - 125.17 mW
     - 121.72 mW
   * - Idle ratio
     - 2.78%
     - 1.99%
   * - Setup, func, slow
     - +0.092 ns
     - +0.087 ns
   * - Hold, func, slow / typ / fast
     - +0.092 / +0.075 / +0.049 ns
     - +0.109 / +0.076 / +0.049 ns
   * - Clock-pin slew, typical (limit 150 ps)
     - 70.1 ps
     - 82.1 ps
   * - Port-register skew, slow, ``clk_px`` / ``pclk``
     - 0.153 / 0.115 ns
     - 0.144 / 0.196 ns
   * - Mean register arrival, slow, ``clk_px`` / ``pclk``
     - 3.387 / 1.479 ns
     - 3.570 / 1.428 ns
   * - Worst capacitance, slow (limit 64 fF)
     - 56.38 fF
     - 54.97 fF
   * - Static IR drop, VDD / VSS
     - 0.138% / 0.133%
     - 0.105% / 0.118%
   * - Logic cells (the command's count)
     - 54,923
     - 54,340
   * - Wire length
     - 4.556 m
     - 4.563 m
   * - Utilization, final
     - 62.0%
     - 60.2%
   * - Throughput, 30 / 0 / 45 / 60 / 90 degrees; hit latency
     - 949 / 954 / 944 / 939 / 906; 11
     - 949 / 954 / 944 / 939 / 906; 11

The clock-pin slew, the ``pclk`` port-register skew and the ``clk_px`` insertion delay
rose, and each stays inside its bar. The clock-pin slew follows the leaf buffers that
were sized down. The rise of the other two was not traced to a cell.


After release 1.2
=================

The head of the repository changes two things at the ports of release 1.2. Release 1.3
was to be cut from them and was not: its clean run, route-09, failed one of the
project's checks on a defect of the design. Release 1.2 stays the hand-off, and the
commands under Rebuilding a release still rebuild it.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Change (commit)
     - Release 1.2's report line
     - Effect in route-09
   * - The shift mode is the scan mode: ``scan_en`` free at 25 MHz, so shift, capture
       and the change of ``scan_en`` are timed in one mode; func keeps it at 0
       (b014585). ``make scan-enable-report`` gives the figures.
     - ``constraints/jember_warp.sdc``: ``set_case_analysis $scan_enable [get_ports
       scan_en]`` in both modes (0 and 1); read with ``scan_en`` free on route-08:
       ``worst slew at a load: 1224.9 ps at _207853__clone2/SCE``
     - 8,730 scan-enable and 372 test-enable pins timed at every corner; worst setup
       +23.0 ns, worst hold +0.269 ns (flops) and +0.496 ns (gates) at fast; 46,134
       timed endpoints (37,018); shift port skew 0.744 ns against 1.2 ns
   * - The tree stage builds ``scan_en``'s distribution by position, eight loads to a
       buffer, from an ``sg13g2_buf_16`` at the pin (a20af2f, 286efe3)
     - ``distribution: 1674 buffers and inverters, 17 levels at most`` (route-08)
     - 1,324 buffers and inverters, 10 levels at most; worst slew at a scan-enable or
       test-enable pin 675.3 ps at slow (route-08: 1,224.9 ps), 964.5 ps on an antenna
       diode
   * - The handshake outputs come from port registers at their pins, which take
       ``rst_px_n`` ahead of the reset input register (5508501); the placement stage
       gives them the first column of their rows (a20af2f)
     - ``clock to m_axis_tvalid, slow model: 6.758 ns`` (route-08, own step);
       ``MISS m_axis_tvalid: no register found behind output201 (sg13g2_buf_4),
       _184396_ (sg13g2_nor2b_1)`` (``make port-outputs`` on route-08)
     - 4.266 ns; register and port buffer alone, 87, 59 and 16 um from the pins; but
       one cycle of the first reset at power-up leaves the outputs at their power-up
       values (four-state simulation)

route-09 against route-08, the figures that matter for the hand-off (runs/route_09.rst
has every figure and the reason for each that moved, as far as it was traced):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-08 (release 1.2)
     - route-09 (not a release)
   * - Sign-off command, ``--record`` / ``--release``
     - SIGNOFF PASS / SIGNOFF PASS
     - SIGNOFF PASS / SIGNOFF PASS
   * - Own steps of ``make signoff``
     - all pass
     - four-state fails (design), SRAM hold and port outputs fail (checks, fixed and
       rechecked)
   * - Setup, func, slow; hold, fast
     - +0.087; +0.049 ns
     - +0.046; +0.047 ns
   * - Hold cells (budget 975)
     - 326
     - 358
   * - Clock to ``m_axis_tvalid`` / ``fetch_req_valid`` / ``fetch_rsp_ready``, slow
       (models at 10 fF)
     - 6.769 / 5.412 / 5.421 ns
     - 4.276 / 4.247 / 4.166 ns
   * - Standard-cell power and area
     - 71.11 mW, 1,153,169 um2
     - 71.60 mW, 1,161,566 um2
   * - Throughput at 30 degrees, hit latency
     - 949, 11
     - 949, 11

Open items and known limits
===========================

Nothing is open in the sign-off command, and every check of the project passes on the
release database. These items are left for later jobs:

- A full-panel window is fetch-bound at about 574 pixels per 1000 cycles (testbench,
  sign-off run of route-08), below the 780 of 1080p50, because one 1920-pixel line
  needs more tiles than the 128-tile cache holds.
- ``scan_en`` is held constant in both sign-off modes (0 in func, 1 in shift), so its
  own transition into the scan-enable pins of the flops and the test-enable pins of the
  clock gates is not timed in any mode. The head times it in the scan mode (After
  release 1.2). The flow's constraints leave it free, and there
  its path into the root gate's test enable is negative at the tree stage (route-07 and
  trial t22).
- The spread of the clock band, 0.93 ns at slow on placement estimates after the tree
  stage (route-07: 0.75 ns), causes most of the 326 remaining hold cells (scan 90, input
  ports 77, registers 97 at the tree stage).

These limits of the design hold for the release:

- Timing of paths into and out of the SRAMs and the SRAM power rest on the kit's
  Liberty models of the SRAM and are estimates. At the fast corner that model is
  characterized at -55 C, beside standard cells at -40 C.
- The logic is 1.7 times the planned size (54,340 logic cells against about 32,000).


Rebuilding a release
====================

Each release is rebuilt from a fresh clone, with an empty build folder and six flow
threads (the flow's setting), by one make call at its commit:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Release
     - Run
     - Command
   * - 1.2
     - route-08
     - ``git checkout e4914ec; make signoff``
   * - 1.1
     - route-07
     - ``git checkout 9253726; make signoff``

route-08's synthesized netlist, placed and tree databases and final DEF are
byte-identical to those of trial t22, built in another folder (runs/route_08.rst), so
the flow of e4914ec repeats at six threads.


Runs between release 1.1 and release 1.2
========================================

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Commit
     - Result
   * - closure round 5, t14 to t21
     - 0df2a78 RTL, flows between 0f9a3a1 and fa8cc47
     - Tree-stage trials from placed databases: SRAM taps by hold, scan reorder, tree
       buffers sized (runs/closure_round5.rst); t14 with a changed adder RTL that was
       dropped, t18 and t20/t21 with sizing rules that were dropped
   * - closure round 5, t22
     - flow of fa8cc47
     - One ``make signoff`` on t17's placed database: SIGNOFF PASS and every own check
       passes; a trial, not a release
   * - route-08
     - e4914ec
     - SIGNOFF PASS from a clean checkout; release 1.2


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
- 5508501, after release 1.2 and in no release: the handshake outputs from port
  registers at their pins (route-08's timing model, clock to ``m_axis_tvalid`` 6.758 ns
  at slow). Run route-09 found that it leaves the outputs at their power-up values for
  one cycle of the first reset (After release 1.2).


Release 1.1
===========

Release 1.1 was the macro of run route-07, the ``make signoff`` run from a clean
checkout of commit 9253726 (RTL as in release 1.2). It was signed off: the sign-off
command gave SIGNOFF PASS on its database and on its release run. It stays buildable
(Rebuilding a release). Its page follows as it stood, without its section on the work
toward release 1.2, which the changes above replace.

Contents of release 1.1
-----------------------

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


Sign-off run of release 1.1
---------------------------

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


Open items of release 1.1
-------------------------

Nothing was open in the sign-off command. These items were left for the next job, with
their figures from route-07; release 1.2 closes the three of the table:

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


Runs between release 1.0 and release 1.1
----------------------------------------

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
