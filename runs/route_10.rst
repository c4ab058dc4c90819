route-10: clean run of the handshake port registers on the ungated clock (release 1.3)
======================================================================================

``make signoff`` on a fresh clone of commit 99cc82f with an empty build folder, one make
call at six flow threads, started at 12:09:51 and ended at 15:12 UTC with make's exit
status 0 (the log ends ``make signoff rc=0 after 183 min``). The sign-off command gives
SIGNOFF PASS, and every own step of ``make signoff`` passes, the four-state reset
simulation of the final database among them. The release run on the same database gives
SIGNOFF PASS with the locked limits (below). This run is release 1.3.

.. image:: route_10.png

The final database (``6_final_base.png`` of the final stage, colors reduced to 256).

Stage times, from the databases' times: synthesis to detailed placement 7 minutes, clock
tree 18, global routing 12, detailed routing 51, post-route repair 41 (two rounds, round 2
kept), final database and GDS 4, the sign-off command 36 (DRC 2,167 s of it) and the own
steps 13.

The change
----------

Run route-09's four-state simulation found the three handshake outputs unknown in the
cycle after the first edge that sampled ``rst_px_n`` low: their port registers were on
the gated clock, and at power up the root gate can be closed and opens only after that
edge. Commit 99cc82f puts the three port registers on the ungated ``clk_px`` with the
same inputs, checks ``a_fetch_req_valid``, ``a_fetch_rsp_ready`` and ``a_port_valid`` at
every ``clk_px`` edge, and gives the registers a branch of the ungated tree in the tree
stage (specification, Resets and Clock tree).

The four-state simulation (``scripts/fourstate``) on the synthesized netlist
(``1_2_yosys.v``), each built from a fresh work tree::

    222c140 (registers on the gated clock):
    MISS 7.52 ns: in rst_px_n: fetch_req_valid x fetch_rsp_ready x m_axis_tvalid x
    FOURSTATE FAIL: .../1_2_yosys.v (exit 1)

    99cc82f (registers on the ungated clock):
    clean root gate edges in rst_px_n: 7
    FOURSTATE PASS

and on this run's final database (``make fourstate`` in ``make signoff``)::

    clean root gate edges in rst_px_n: 7
    FOURSTATE PASS

On 99cc82f, ``make test`` passes (lint, model self-test, 12 bench runs) and ``make
port-register-faults`` catches each of its four faults with its assertion; the no-op
fault is reported as not caught.

Tree stage of a trial on 99cc82f (same placed database as this run, byte for byte), on
placement estimates at slow::

    ungated port registers off the tree: u_fill_engine.port_req_valid$_DFF_P_, u_fill_engine.port_rsp_ready$_DFF_P_, u_output.m_axis_tvalid$_DFF_P_
    ungated port branch west: 2 registers, tap delaynet_285_clk_px at 2.852 ns, branch 0.971 ns, 0 delay buffers, registers at 3.849 ns against a mean of 3.836 ns
    ungated port branch east: 1 registers, tap delaynet_287_clk_px at 3.046 ns, branch 0.829 ns, 2 delay buffers, registers at 3.816 ns against a mean of 3.836 ns

The taps are links of the tree builder's delay chain ahead of the clock control's
registers. The west branch has five repeaters, the east one two.

The command and the own steps
-----------------------------

::

    PASS  slack        30 of 30 items passed, 132 s
    PASS  clocks       16 of 16 items passed, 293 s
    PASS  electrical   19 of 19 items passed, 116 s
    PASS  power        4 of 4 items passed, 621 s
    PASS  mutants      2 of 2 items passed, 681 s
            note: survivor 110 (control): rtl/jw_fill_engine.sv:368: the value after 'if (rst) begin' stuck at 1, in the logic of u_fill_engine.fill_beat_valid
    PASS  gatesim      24 of 24 items passed, 683 s
    PASS  lvs          10 of 10 items passed, 769 s
    PASS  drc          3 of 3 items passed, 2167 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jember_warp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    FOURSTATE PASS
    SCAN SHIFT PASS                              (chain 0: 733 flops; chains 1 to 7: 1,142 or 1,143)
    workload: 122.573 mW, of which SRAMs 50.612 mW; standard cells 71.961 mW
    idle:     2.208 mW, of which SRAMs 0.002 mW; standard cells 2.206 mW
    FIGURE idle_ratio_pct 3.07
    views readback: abstract passed; timing passed, +0.00 ps in func and shift at slow and fast
    PASS tree slew slow func: 15676 pins read, worst 167.3 ps at clkbuf_0__102221_/A, limit 200 ps, 0 over
    PASS tree slew typ func: 15676 pins read, worst 112.7 ps at clkbuf_3_4_0__102395_/A, limit 200 ps, 0 over
    PASS tree slew fast func: 15676 pins read, worst 93.6 ps at clkbuf_3_4_0__102395_/A, limit 200 ps, 0 over
    PASS hold: slow: worst hold slack 0.103 ns at g_pair[3].u_bank_pair.sram_odd.macro/A_DIN[61], 0 inputs below 0 (at least 0)
    PASS hold: fast: worst hold slack 0.050 ns at g_pair[3].u_bank_pair.sram_odd.macro/A_DIN[32], 0 inputs below 0 (at least 0)
    PASS cells: 411 hold cells (budget 975): 1 in front of SRAM inputs, 110 at channel registers, 300 at band registers
    unloaded outputs: 0 of 64361 standard-cell outputs (0 without a net)
    scan_enable_report: passed                   (at slow, typ and fast)
    PASS fetch_req_valid: u_fill_engine.port_req_valid$_DFF_P_, 169 um from the pin, through output181 (sg13g2_buf_4)
    PASS fetch_rsp_ready: u_fill_engine.port_rsp_ready$_DFF_P_, 128 um from the pin, through output182 (sg13g2_buf_4)
    PASS m_axis_tvalid: u_output.m_axis_tvalid$_DFF_P_, 518 um from the pin, through output201 (sg13g2_buf_4)
    port_clock_to_output: passed                 (the goal below missed)

The shift-mode lines of the tree slew check equal the func ones. The mutants check passes
(control logic 95%, 19 of 20, against 70%; all modules 100%). Its survivor, the reset
value of ``u_fill_engine.fill_beat_valid``, is the one that route-08 left and that the
command proved equivalent in route-09 and trial t22; here it was not proved, and no test
was added for it.

``make power-split`` (workload at typical, the sign-off run's activity)::

    class              cells     area um2   internal  switching    leakage   total mW share %
    clock tree          3468      95680.6     16.905     10.454     0.0028     27.362    38.0
    registers           8730     554580.4     24.780      2.856     0.0061     27.642    38.4
    hold cells           411       6704.2      0.173      0.061     0.0002      0.234     0.3
    other logic        51752     493438.8      5.049     11.668     0.0068     16.724    23.2
    tie and antenna     1618      11164.0     -0.000      0.000     0.0001      0.000     0.0
    standard cells     65979    1161568.0     46.906     25.039     0.0160     71.962   100.0

``make scan-enable-report``: 1,316 buffers and inverters, 10 levels at most; every one of
the 8,730 scan-enable and 371 test-enable pins timed at each corner; worst setup +23.329
ns (slow), worst hold +0.182 ns (flops) and +0.341 ns (gates) at fast; worst slew at a
scan-enable pin 813.8 ps at slow (``g_pair[3].u_bank_pair.word_even[33]``; route-09:
675.3 ps), under the kit's limit (the command's electrical check).

The handshake registers stand away from their pins
--------------------------------------------------

``make port-clock-to-output`` on the views, clock to output at 10 fF, worse of rise and
fall, in ns::

    fetch_req_valid against the 25 other fetch outputs: slow 4.306 in [4.164, 4.314]; typ 2.732 outside [2.632, 2.721]; fast 1.892 outside [1.785, 1.836]
    fetch_rsp_ready against the 25 other fetch outputs: slow 5.207 outside [4.164, 4.314]; typ 3.213 outside [2.632, 2.721]; fast 2.139 outside [1.785, 1.836]
    m_axis_tvalid against the 18 other stream outputs: slow 4.898 outside [4.063, 4.813]; typ 3.063 outside [2.549, 2.982]; fast 2.082 outside [1.721, 1.975]
    goal (the handshake outputs within their port's spread): missed

All three lie below release 1.2's (5.412, 5.421 and 6.769 ns at slow) and above
route-09's (4.247, 4.166 and 4.276 ns). The cause is the placement stage: it holds every
port register in the box beside its pins, but leaves the registers on the clock pin's net
where they are, a rule meant for the clock control's registers, and the handshake
registers are now on that net. So they stood at 169, 128 and 518 um from their pins
(route-09: 87, 59 and 16 um), placed by the global placer (the same positions in the
placed and the final databases). A session on the final database with extracted
parasitics, slow corner, shows the two longest arcs:

- ``u_fill_engine.port_rsp_ready``: its output drives the port buffer, the next scan flop
  (``fill_beat_data[44]``, 212 um north) and an antenna diode, 0.303 pF in all, with
  0.970 ns of slew; clock pin 3.899 ns, output 5.362 ns;
- ``u_output.m_axis_tvalid``: 0.088 pF over 465 um to its port buffer and a scan flop;
  clock pin 3.970 ns, output 5.045 ns.

The output budgets hold: the sign-off run's worst output setup slack is +1.475 ns at slow,
on ``fetch_rsp_ready``. Holding the three registers at their pins was tried after this
run (trial t2, runs/closure_round7.rst) and not kept: it moved two of the clock control's
registers to the west edge.

Idle power
----------

The idle ratio rose from 2.07% (route-09) to 3.07%, idle standard-cell power from 1.483
to 2.206 mW (limit: 15% of the workload's standard-cell power). With the idle run's
activity, ``report_power`` on this database gives 0.333 mW in the 13 cells of the two
ungated branches (nine ``sg13g2_buf_16``, 26 to 33 uW each) and 0.017 mW in the three
port registers; the rest of the rise, 0.37 mW, was not traced to a cell.

Release run
-----------

``signoff run signoff/jember_warp.toml -D variant=base --release --out
build/signoff/jember_warp-release`` in a work tree of commit e29c4ef (99cc82f with
documents, this run's ``runs/signoff.csv`` and ``signoff/pending`` removed; its sources,
flow, constraints and configuration equal 99cc82f's) with ``build`` linked to this run's
build folder::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 661 s
            note: survivor 110 (control): rtl/jw_fill_engine.sv:368: the value after 'if (rst) begin' stuck at 1, in the logic of u_fill_engine.fill_beat_valid
    PASS  lvs          10 of 10 items passed, 742 s
    PASS  drc          3 of 3 items passed, 780 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS jember_warp: 30 passed; not applicable: frozen, rebuilt, levels, faults

It ran from 15:17:25 to 15:30:36 UTC with exit status 0.

Against route-09
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-09 (not a release)
     - route-10 (release 1.3)
     - Why
   * - Own steps of ``make signoff``
     - four-state fails (design); SRAM hold and port outputs fail (checks)
     - all pass
     - the port registers on the ungated clock; the checks fixed in 2f0d736
   * - Setup, func, slow / typ / fast
     - +0.046 / +1.684 / +2.225 ns
     - +0.081 / +1.794 / +2.278 ns
     - a new placement; the worst path is in the predictor in both
       (``u_predictor.s1[68]`` to ``window_queue[1][51]``)
   * - Hold, func, slow / typ / fast
     - +0.148 / +0.089 / +0.047 ns
     - +0.103 / +0.072 / +0.050 ns
     - SRAM write data at slow and fast
   * - Hold cells (budget 975)
     - 358
     - 411
     - 302 at the tree (trial t1: 280); not traced further
   * - Port-register skew, slow, ``clk_px`` / ``pclk`` (func)
     - 0.296 / 0.262 ns
     - 0.235 / 0.159 ns
     - the worst is the reset input register in both (3.834 ns against a mean of 3.599)
   * - Mean register arrival, slow, ``clk_px`` / ``pclk``
     - 3.613 / 1.406 ns
     - 3.599 / 1.414 ns
     -
   * - Clock-pin slew, typical (limit 150 ps)
     - 79.7 ps
     - 83.9 ps
     - not traced
   * - Worst tree pin slew, slow / typ / fast (limit 200 ps)
     - 165 / 113 / 99 ps
     - 167 / 113 / 94 ps
     -
   * - Clock to ``fetch_req_valid`` / ``fetch_rsp_ready`` / ``m_axis_tvalid``, slow
       (models at 10 fF)
     - 4.247 / 4.166 / 4.276 ns
     - 4.306 / 5.207 / 4.898 ns
     - the registers away from their pins (above)
   * - Standard-cell power, workload at typical
     - 71.60 mW
     - 71.96 mW
     - clock tree +0.57 mW (the ungated branches among it), other logic -0.32 mW
   * - Power, design (SRAMs from their Liberty)
     - 122.20 mW
     - 122.57 mW
     - as above
   * - Idle ratio
     - 2.07%
     - 3.07%
     - the ungated branches (above)
   * - Standard-cell area
     - 1,161,566 um2
     - 1,161,568 um2
     -
   * - Static IR drop, VDD / VSS
     - 0.103% / 0.110%
     - 0.126% / 0.124%
     - not traced
   * - Logic cells (the command's count), registers
     - 54,337, 8,730
     - 54,284, 8,730
     -
   * - Wire length
     - 4.562 m
     - 4.591 m
     - the ungated branches and the registers' output wires among it; not split
   * - Throughput, 30 / 0 / 45 / 60 / 90 degrees; hit latency
     - 949 / 954 / 944 / 939 / 906; 11
     - 949 / 954 / 944 / 939 / 906; 11
     - same cycle behaviour
   * - Control-logic mutants
     - 100% (20 of 20)
     - 95% (19 of 20)
     - the survivor above, proved equivalent in route-09 and not here

Worst capacitance 51.67 of 64 fF on an SRAM output, worst slew 0.411 of 0.595 ns at slow,
fanout at most 8. DRC clean (862 rules), LVS pass (182,467 instances, 66,308 nets, 231
ports). Coverage 99.8% of lines and 99.5% of branches. The equivalence check notes 18 of
29,290 compare points on random cycles. Timed endpoints 46,131, utilization 60.45%.
