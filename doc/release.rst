===========================
Jember-WARP release 1.3
===========================

Release 1.3 hands one Jember-WARP macro to chip integration: the RTL, the routed
database that ``make signoff`` builds from it on a clean checkout, and the hand-off
views written from that database. How the chip team uses the views is described in the
integration notes (Jember-WARP integration notes). It replaces release 1.2, with the same
function, outline, pins, SRAMs and targets. What changed is at the ports: the shift mode
is the scan mode with ``scan_en`` free, so the change of ``scan_en`` into every
scan-enable and test-enable pin is timed, and the handshake outputs
``fetch_req_valid``, ``fetch_rsp_ready`` and ``m_axis_tvalid`` come from registers of
their own on the ungated ``clk_px``, through the port buffer alone (Changes since release
1.2).

Every figure on this page, unless it names another run, comes from run route-10, the
``make signoff`` run from a clean checkout of commit 99cc82f that built the release
database, and from the release run of the sign-off command on that database. Release
1.3 is signed off: the sign-off command gives SIGNOFF PASS.


Contents
========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.3
   * - RTL
     - ``PHASES`` = 16; frozen at commit f1a83a4, with the changes listed under RTL
       changes since the freeze (last RTL change 99cc82f)
   * - Repository commit
     - 99cc82f for the database and views; the records of the run were committed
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
     - route-10, 12:09 to 15:12 UTC on one make call, build folder empty at the start,
       six flow threads; make's exit status 0
   * - Command
     - ``make signoff`` (the flow, the sign-off command with ``--record``, four-state,
       scan shift, idle ratio, ``make views`` and ``make views-readback``, tree slew,
       SRAM hold and hold cells, power by class, outputs without a load, the
       ``scan_en`` report, the port outputs and their clock to output)
   * - Verdict of the sign-off command
     - SIGNOFF PASS with ``--record`` (29 checks pass; frozen, rebuilt, levels, faults
       and record not applicable); SIGNOFF PASS with ``--release`` on the same
       database (30 checks pass, lock and record among them), run in a work tree of
       e29c4ef, whose sources, flow, constraints and configuration equal 99cc82f's
       (runs/route_10.rst)
   * - Setup slack, func, slow / typ / fast
     - +0.081 / +1.794 / +2.278 ns
   * - Hold slack, func, slow / typ / fast
     - +0.103 / +0.072 / +0.050 ns
   * - Setup and hold slack, shift (scan mode, ``scan_en`` free)
     - setup +13.688 / +15.997 / +17.292 ns, hold +0.103 / +0.072 / +0.050 ns
   * - ``scan_en`` into the scan-enable and test-enable pins (``make
       scan-enable-report``)
     - all 8,730 and 371 pins timed at every corner; worst setup +23.329 ns (slow),
       worst hold +0.182 ns (flops) and +0.341 ns (gates) at fast; 1,316 buffers, 10
       levels; worst slew at such a pin 813.8 ps at slow
   * - Clock insertion delay, ``clk_px`` and ``pclk``, each corner
     - ``clk_px`` 3.599 / 2.274 / 1.541 ns, ``pclk`` 1.414 / 0.898 / 0.605 ns (mean
       register arrival, slow / typ / fast)
   * - Port-register skew and clock-pin slew
     - ``clk_px`` 0.235 / 0.158 / 0.150 ns against 0.5 ns, ``pclk`` 0.159 / 0.097 /
       0.060 ns against 0.6 ns (func); slew 83.9 ps at typical on 8,730 pins against
       150 ps
   * - Clock tree's own pins (``make check-tree-slew``)
     - worst 167.3 / 112.7 / 93.6 ps at slow / typ / fast against 200 ps, none over,
       on 15,676 pins in each mode
   * - Slew, capacitance and fanout
     - worst capacitance 51.67 fF against 64 fF on an SRAM output at slow; fanout at
       most 8 against 8; worst slew 0.411 ns against 0.595 ns at slow
   * - Hold cells (``make check-sram-hold``)
     - 411 on the final database against 975 (one in front of an SRAM input); hold at
       the 600 SRAM data inputs +0.103 ns slow, +0.050 ns fast
   * - Cell outputs without a load (``make unloaded-outputs``)
     - 0 of 64,361
   * - Handshake outputs (``make port-outputs``, ``make port-clock-to-output``)
     - each from its register through the port buffer alone, 169, 128 and 518 um from
       the pins; clock to output at 10 fF, slow, 4.306 / 5.207 / 4.898 ns
       (``fetch_req_valid`` / ``fetch_rsp_ready`` / ``m_axis_tvalid``), the goal of
       lying within the port's spread missed (Open items)
   * - DRC, LVS, antennas
     - clean, pass, pass (the SRAMs are the kit's black boxes; density not checked)
   * - Static IR drop, VDD and VSS
     - 0.126% and 0.124% (estimate, with the SRAM current from its Liberty)
   * - Power on the workload, typical
     - 122.6 mW, 50.6 mW of it in the SRAMs (estimate); standard cells 71.96 mW
   * - Area
     - die 2,276.00 x 1,422.38 um (1.600:1); standard cells 1,161,568 um2, 60.5% of the
       core with the SRAMs; 54,284 logic cells, 8,730 registers
   * - Sustained throughput, hit latency, idle ratio
     - 949 pixels per 1000 cycles, 11 cycles (testbench on the RTL), 3.07% (estimate)
   * - Four-state and scan shift simulations
     - pass, on the final netlist; all eight chains shift (733 and 7 x 1,142 or 1,143
       flops)
   * - Views read back against sign-off
     - within 0.01 ps in func and shift at slow and fast


Changes since release 1.2
=========================

The function, outline, pins, SRAMs, floorplan, power grid and targets are those of
release 1.2. Each change has its reason in a report of route-08, the run of release 1.2,
or of route-09, the clean run that failed (runs/closure_round6.rst has the trials of the
first two, runs/route_09.rst and runs/route_10.rst the rest).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Change (commit)
     - The report line that called for it
     - Effect in route-10
   * - The shift mode is the scan mode: ``scan_en`` free at 25 MHz, so shift, capture
       and the change of ``scan_en`` are timed in one mode; func keeps it at 0
       (b014585). ``make scan-enable-report`` gives the figures.
     - ``constraints/jember_warp.sdc``: ``set_case_analysis $scan_enable [get_ports
       scan_en]`` in both modes (0 and 1); read with ``scan_en`` free on route-08:
       ``worst slew at a load: 1224.9 ps at _207853__clone2/SCE``
     - 8,730 scan-enable and 371 test-enable pins timed at every corner; 46,131 timed
       endpoints (route-08: 37,018); shift port skew 0.603 ns against 1.2 ns
   * - The tree stage builds ``scan_en``'s distribution by position, eight loads to a
       buffer, from an ``sg13g2_buf_16`` at the pin (a20af2f, 286efe3)
     - ``distribution: 1674 buffers and inverters, 17 levels at most`` (route-08)
     - 1,316 buffers and inverters, 10 levels at most; worst slew at a scan-enable or
       test-enable pin 813.8 ps at slow (route-08: 1,224.9 ps)
   * - The handshake outputs come from port registers at their pins, which take
       ``rst_px_n`` ahead of the reset input register (5508501), on the ungated
       ``clk_px`` (99cc82f); the tree stage gives each side's registers a branch of the
       ungated tree timed to the mean register arrival (99cc82f)
     - ``clock to m_axis_tvalid, slow model: 6.758 ns`` (route-08); ``MISS 7.52 ns: in
       rst_px_n: fetch_req_valid x fetch_rsp_ready x m_axis_tvalid x`` (four-state
       simulation of route-09, registers on the gated clock)
     - register and port buffer alone; clock to output 4.306 / 5.207 / 4.898 ns at
       slow; four-state simulation passes
   * - ``make signoff`` also runs ``scan-enable-report``, ``port-outputs`` and
       ``port-clock-to-output`` (a20af2f, 286efe3, b8d96ba); the SRAM hold and port
       output checks were corrected (2f0d736)
     - the checks that found the lines above
     - each passes on route-10

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-08 (release 1.2)
     - route-10 (release 1.3)
   * - Setup, func, slow
     - +0.087 ns
     - +0.081 ns
   * - Hold, func, slow / typ / fast
     - +0.109 / +0.076 / +0.049 ns
     - +0.103 / +0.072 / +0.050 ns
   * - Timed endpoints
     - 37,018
     - 46,131
   * - Hold cells, final database (budget 975)
     - 326
     - 411
   * - Clock to ``fetch_req_valid`` / ``fetch_rsp_ready`` / ``m_axis_tvalid``, slow
       (models at 10 fF)
     - 5.412 / 5.421 / 6.769 ns
     - 4.306 / 5.207 / 4.898 ns
   * - Port-register skew, slow, ``clk_px`` / ``pclk``
     - 0.144 / 0.196 ns
     - 0.235 / 0.159 ns
   * - Clock-pin slew, typical (limit 150 ps)
     - 82.1 ps
     - 83.9 ps
   * - Worst clock-tree pin slew, slow / typ / fast (limit 200 ps)
     - 168 / 128 / 105 ps
     - 167 / 113 / 94 ps
   * - Standard-cell power, workload at typical
     - 71.11 mW
     - 71.96 mW
   * - of it clock tree / registers / hold cells / other logic
     - 26.43 / 27.49 / 0.24 / 16.95 mW
     - 27.36 / 27.64 / 0.23 / 16.72 mW
   * - Standard-cell area
     - 1,153,169 um2
     - 1,161,568 um2
   * - Power, design (SRAMs from their Liberty)
     - 121.72 mW
     - 122.57 mW
   * - Idle ratio
     - 1.99%
     - 3.07%
   * - Static IR drop, VDD / VSS
     - 0.105% / 0.118%
     - 0.126% / 0.124%
   * - Logic cells (the command's count), registers
     - 54,340, 8,727
     - 54,284, 8,730
   * - Wire length
     - 4.563 m
     - 4.591 m
   * - Throughput, 30 / 0 / 45 / 60 / 90 degrees; hit latency
     - 949 / 954 / 944 / 939 / 906; 11
     - 949 / 954 / 944 / 939 / 906; 11

The idle ratio rose by a point: the two ungated branches to the handshake registers
toggle at idle and draw 0.33 mW there (route-10, ``report_power`` with the idle run's
activity); 0.37 mW of the rise was not traced to a cell. The hold cells rose by 85; not
traced.


Open items and known limits
===========================

Nothing is open in the sign-off command, and every check of the project passes on the
release database. These items are left for later jobs:

- The handshake registers stand 169, 128 and 518 um from their pins: the placement stage
  of 99cc82f holds every port register beside its pins except those on the clock pin's
  net, a rule for the clock control's registers that now also caught the handshake
  registers. So ``fetch_rsp_ready`` and ``m_axis_tvalid`` lie 0.9 and 0.1 ns beyond
  their ports' slowest other output at slow, and ``fetch_req_valid`` beyond the spread
  at typ and fast (goal of lying within the spread missed; the output budgets hold, the
  worst output setup slack being +1.475 ns). Holding them at their pins in a trial
  moved two of the clock control's registers to the west edge (0.93 ns of clock slew at
  the tree stage), so that change was not kept (runs/closure_round7.rst).
- The idle ratio is 3.07% against release 1.2's 1.99% (above); the bar is 15%.
- The control-logic mutant on the reset value of ``u_fill_engine.fill_beat_valid``
  survives in route-10 and in the release run (19 of 20, bar 70%); the command proved
  it equivalent in route-09, and no test was added.
- A full-panel window is fetch-bound at about 574 pixels per 1000 cycles (testbench,
  sign-off run of route-10), below the 780 of 1080p50, because one 1920-pixel line
  needs more tiles than the 128-tile cache holds.
- The spread of the clock band causes most of the 411 hold cells.

These limits of the design hold for the release:

- Timing of paths into and out of the SRAMs and the SRAM power rest on the kit's
  Liberty models of the SRAM and are estimates. At the fast corner that model is
  characterized at -55 C, beside standard cells at -40 C.
- The logic is 1.7 times the planned size (54,284 logic cells against about 32,000).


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
   * - 1.3
     - route-10
     - ``git checkout 99cc82f; make signoff``
   * - 1.2
     - route-08
     - ``git checkout e4914ec; make signoff``
   * - 1.1
     - route-07
     - ``git checkout 9253726; make signoff``

route-10's synthesized netlist, placed database and tree database before the tree stage's
steps (``4_1_tree.odb``) are byte-identical to those of the trial on the same commit,
built in another folder (runs/route_10.rst).


Runs between release 1.2 and release 1.3
========================================

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Commit
     - Result
   * - closure round 6, t1
     - 5508501 RTL, flow of 286efe3
     - Tree-stage trial of the scan mode and the handshake port registers
       (runs/closure_round6.rst)
   * - route-09
     - a529318
     - SIGNOFF PASS from the sign-off command, but make's exit status 2: the four-state
       simulation found the outputs at their power-up values for one cycle (port
       registers on the gated clock), and two own checks failed on faults of their own
       (fixed in 2f0d736); not a release
   * - route-10
     - 99cc82f
     - SIGNOFF PASS from a clean checkout, every own step passes; release 1.3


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
- 5508501: the handshake outputs from port registers at their pins (route-08's timing
  model, clock to ``m_axis_tvalid`` 6.758 ns at slow), on the gated clock.
- 99cc82f: those port registers on the ungated ``clk_px`` (route-09's four-state
  simulation: the outputs at their power-up values for one cycle of the first reset
  with the root gate closed). Release 1.3 has both.


Release 1.2
===========

Release 1.2 was the macro of run route-08, the ``make signoff`` run from a clean
checkout of commit e4914ec. It was signed off: the sign-off command gave SIGNOFF PASS on
its database and on its release run. It stays buildable (Rebuilding a release). Its page
follows as it stood.

Release 1.2 hands one Jember-WARP macro to chip integration: the RTL, the routed
database that ``make signoff`` builds from it on a clean checkout, and the hand-off
views written from that database. How the chip team uses the views is described in the
integration notes (Jember-WARP integration notes). It replaces release 1.1, with the
same RTL, function, outline, pins, modes, SRAMs and targets. What changed is the
implementation: fewer hold cells, a clock tree within its own slew limit, no cell
output without a load, and less standard-cell power and area (Changes from release 1.1
to release 1.2).

Every figure on this page, unless it names another run, comes from run route-08, the
``make signoff`` run from a clean checkout of commit e4914ec that built the release
database, and from the release run of the sign-off command on that database. Release
1.2 is signed off: the sign-off command gives SIGNOFF PASS.


Contents of release 1.2
-----------------------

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


Sign-off run of release 1.2
---------------------------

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


Changes from release 1.1 to release 1.2
---------------------------------------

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

Before and after, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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


Open items of release 1.2
-------------------------

Nothing is open in the sign-off command, and every check of the project passes on the
release database. These items are left for later jobs:

- A full-panel window is fetch-bound at about 574 pixels per 1000 cycles (testbench,
  sign-off run of route-08), below the 780 of 1080p50, because one 1920-pixel line
  needs more tiles than the 128-tile cache holds.
- ``scan_en`` is held constant in both sign-off modes (0 in func, 1 in shift), so its
  own transition into the scan-enable pins of the flops and the test-enable pins of the
  clock gates is not timed in any mode. Release 1.3 times it in the scan mode. The flow's constraints leave it free, and there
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


Runs between release 1.1 and release 1.2
----------------------------------------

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
