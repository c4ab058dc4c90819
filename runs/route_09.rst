route-09: clean run of the scan mode and the handshake port registers, failed (no release)
==========================================================================================

``make signoff`` on a fresh clone of commit a529318 with an empty build folder and an
empty ``HOME``, one make call at six flow threads, started at 02:29:06 and ended at
05:06:58 UTC with make's exit status 2 (the log ends ``make exit status: 2 at
2026-12-26T05:06:58Z``). CI (``.ci/run``) ran beside it on another fresh clone of the same
commit and passed 5 of 5. The sign-off command gives SIGNOFF PASS on the run's database,
but three of the project's own steps failed, so the run is not signed off and release
1.3 is not cut from it. Release 1.2 (route-08) stays the hand-off.

.. image:: route_09.png

The final database (``6_final_base.png`` of the final stage, colors reduced to 256).

Stage times, from the logs' times: synthesis to detailed placement 4 minutes, clock tree
13, global routing 11, detailed routing 44, post-route repair 35, final database and GDS
3, the sign-off command 38 (DRC 1,982 s of it) and the own steps about 10 before the
make call stopped. The post-route repair ran a second round, which re-extraction made
worse (-0.569 ns), and kept the first (+0.046 ns).

What failed, and why
--------------------

Four-state reset simulation (``make fourstate``), a defect of the design::

    MISS 7.52 ns: in rst_px_n: fetch_req_valid x fetch_rsp_ready x m_axis_tvalid x
    clean root gate edges in rst_px_n: 7
    FOURSTATE FAIL: .../build/checks/fourstate/6_final/netlist.v (exit 1)

The handshake outputs now come from port registers on the gated clock. At power-up the
root gate is closed (design review R1), and it opens only in the cycle after the first
edge that samples ``rst_px_n`` low, so the port registers take their first edge at the
second ``clk_px`` edge of the reset. For the one cycle between, the outputs keep their
power-up values; release 1.2 drove them low from the first edge, through the gate with
the reset register. The simulation checks every cycle after the first edge, and this
one is the miss. The RTL bench (random start) and the command's gate-level runs (three
random starts and all ones) pass, so neither looks at that cycle with the gate closed
and an unknown start. The assertions ``a_fetch_req_valid``, ``a_fetch_rsp_ready`` and
``a_port_valid`` start at the second edge of the gated clock and do not cover it
either. Not fixed in this job: keeping the outputs straight from registers needs port
registers on the ungated clock at the west and east pins, and the tree stage builds no
ungated branch there (specification, Resets).

SRAM hold and hold cells (``make check-sram-hold``), a fault of the check::

    PASS pins: 8 SRAMs, 601 inputs with data, 1647 tied
    MISS hold: slow: 600 of 601 SRAM inputs have a timed hold path
    MISS hold: fast: 600 of 601 SRAM inputs have a timed hold path

The post-route repair had put a buffer (``eco_tie_buffer17532``, ``sg13g2_buf_2``)
between a tie cell and ``g_pair[3].u_bank_pair.sram_odd.macro/A_BIST_DIN[63]``, and the
check took only inputs driven straight from a tie cell as tied. Found with a session that
lists the untimed input and its driver. Fixed in 2f0d736: a net fed from a tie cell
through buffers is tied.

Handshake outputs (``make port-outputs``), a fault of the check::

    MISS fetch_req_valid: u_fill_engine.port_req_valid$_DFF_P_, 87 um from the pin, through output181 (sg13g2_buf_4) (expected the register and the port buffer alone)

It found the register and the port buffer alone for each of the three outputs, and then
compared the text ``(sg13g2_buf_4)`` with the buffer pattern. Fixed in 2f0d736. make
stopped there, so ``make port-clock-to-output`` did not run in the make call.

The fixed checks, rerun on this database from a fresh clone of 2f0d736 with ``build``
linked to this run's build folder (05:09 to 05:10 UTC, ``make check-sram-hold
port-outputs port-clock-to-output``, exit status 0)::

    PASS pins: 8 SRAMs, 600 inputs with data, 1648 tied
    PASS hold: slow: worst hold slack 0.148 ns at g_pair[2].u_bank_pair.sram_odd.macro/A_DIN[26], 0 inputs below 0 (at least 0)
    PASS hold: fast: worst hold slack 0.057 ns at g_pair[2].u_bank_pair.sram_odd.macro/A_DIN[26], 0 inputs below 0 (at least 0)
    PASS cells: 358 hold cells (budget 975): 0 in front of SRAM inputs, 61 at channel registers, 297 at band registers
    PASS fetch_req_valid: u_fill_engine.port_req_valid$_DFF_P_, 87 um from the pin, through output181 (sg13g2_buf_4)
    PASS fetch_rsp_ready: u_fill_engine.port_rsp_ready$_DFF_P_, 59 um from the pin, through output182 (sg13g2_buf_4)
    PASS m_axis_tvalid: u_output.m_axis_tvalid$_DFF_P_, 16 um from the pin, through output201 (sg13g2_buf_4)
    46 outputs traced to their registers
    fetch_req_valid against the 25 other fetch outputs: slow 4.247 in [4.191, 4.509]; typ 2.663 in [2.651, 2.832]; fast 1.792 outside [1.800, 1.903]
    fetch_rsp_ready against the 25 other fetch outputs: slow 4.166 outside [4.191, 4.509]; typ 2.616 outside [2.651, 2.832]; fast 1.764 outside [1.800, 1.903]
    m_axis_tvalid against the 18 other stream outputs: slow 4.276 in [4.216, 4.815]; typ 2.680 in [2.647, 2.982]; fast 1.802 in [1.787, 1.972]
    goal (the handshake outputs within their port's spread): missed

The fixed ``port-outputs`` still fails on route-08's database (the three gated outputs).
The goal is missed on the fast side: ``fetch_rsp_ready`` comes 25 to 36 ps before the
earliest fetch address bit at every corner, and ``fetch_req_valid`` 8 ps before it at
fast; ``m_axis_tvalid`` lies inside the stream's spread at every corner. Against
route-08 (5.412 / 5.421 / 6.769 ns at slow) the three now lie within 0.1 ns of their
ports' other outputs. The distances from register to pin are 87, 59 and 16 um; the
fetch address registers stand 28 to 153 um from their pins and the stream's data
registers 67 to 488 um.

The command and the steps that passed
-------------------------------------

::

    PASS  slack        30 of 30 items passed, 144 s
    PASS  clocks       16 of 16 items passed, 304 s
    PASS  electrical   19 of 19 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 635 s
    PASS  gatesim      24 of 24 items passed, 659 s
    PASS  lvs          10 of 10 items passed, 794 s
    PASS  drc          3 of 3 items passed, 1982 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jember_warp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    SCAN SHIFT PASS                              (chain 0: 733 flops; chains 1 to 7: 1,142 or 1,143)
    workload: 122.203 mW, of which SRAMs 50.607 mW; standard cells 71.596 mW
    idle:     1.484 mW, of which SRAMs 0.002 mW; standard cells 1.483 mW
    FIGURE idle_ratio_pct 2.07
    clock to m_axis_tvalid, slow model: 4.266 ns        (typ 2.673, fast 1.798)
    views readback: abstract passed; timing passed, +0.00 ps in func and shift at slow and fast
    PASS tree slew slow func: 15746 pins read, worst 165.0 ps at clkbuf_0__102494_/A, limit 200 ps, 0 over
    PASS tree slew typ func: 15746 pins read, worst 113.3 ps at clkbuf_5_15__f_pclk_regs/A, limit 200 ps, 0 over
    PASS tree slew fast func: 15746 pins read, worst 98.5 ps at clkbuf_5_15__f_pclk_regs/A, limit 200 ps, 0 over
    unloaded outputs: 0 of 64264 standard-cell outputs (0 without a net)
    scan_enable_report: passed                   (at slow, typ and fast)

The shift-mode lines of the tree slew check equal the func ones. ``make
scan-enable-report`` on the final database, with extracted parasitics::

    distribution: 1324 buffers and inverters, 10 levels at most, 9120 loads (8730 scan-enable pins of scan flops, 372 test-enable pins of clock gates, 18 other)
    worst slew at a load: 964.5 ps at ANTENNA_44/A (slow; 590.0 typ, 369.0 fast)
    setup: 8730 flop endpoints timed from scan_en, worst slack 23.027 ns (slow)
    setup: 372 gate endpoints timed from scan_en, worst slack 23.237 ns (slow)
    hold: 8730 flop endpoints timed from scan_en, worst slack 0.269 ns at u_config_cdc.cfg_src_h_m1[1]$_DFFE_PP_/SCE (fast)
    hold: 372 gate endpoints timed from scan_en, worst slack 0.496 ns (fast)

The worst slew is at an antenna diode that the router added on a ``scan_en`` net
(``ANTENNA_44``). The report counted diodes among the loads and gave no figure for the
scan-enable and test-enable pins alone; it does since commit bda66ab, and rerun
on this database from the work tree it gives::

    worst slew at a scan-enable or test-enable pin: 675.3 ps at g_pair\[1\].u_bank_pair.stage_word\[3\]\[49\]$_DFFE_PP_/SCE   (slow)
    worst slew at a scan-enable or test-enable pin: 459.7 ps at the same pin   (typ)
    worst slew at a scan-enable or test-enable pin: 336.9 ps at the same pin   (fast)

At the tree stage of trial t1 (same placed and tree databases, see below) the worst
load was 256.5 ps at slow on placement estimates; the routed figure is 2.6 times that,
at a flop in the channel of bank pair 1, and why was not traced. In route-08 the worst
was 1,224.9 ps at a test enable. The kit's slew limit is met everywhere (the command's
electrical check).

``make power-split`` (workload at typical, the sign-off run's activity)::

    class              cells     area um2   internal  switching    leakage   total mW share %
    clock tree          3503      95892.9     16.536     10.253     0.0028     26.792    37.4
    registers           8730     554571.4     24.778      2.764     0.0061     27.547    38.5
    hold cells           358       5846.0      0.157      0.060     0.0001      0.217     0.3
    other logic        51673     494173.6      5.157     11.875     0.0069     17.039    23.8
    tie and antenna     1603      11082.4     -0.000      0.000     0.0001      0.000     0.0
    standard cells     65867    1161566.2     46.628     24.952     0.0160     71.596   100.0


Scan mode timing
----------------

With ``scan_en`` free in shift, the command times 46,134 endpoints (route-08: 37,018)
and the clocks check counts every scan flop as a register on a port path in that mode::

    port_skew/shift/slow_1p08V_125C/clk_px   0.74391 ns (at most 1.2), g_pair[0].u_bank_pair.stage_word[3][60]$_DFFE_PP_/CLK at 4.356, mean 3.613; 0 of 7997 port registers over
    port_skew/shift/slow_1p08V_125C/pclk     0.2616 ns (at most 1.2), ...; 0 of 733 port registers over
    setup/shift/slow_1p08V_125C              17.203 ns (at least 0), rst_px_n to u_fill_engine.port_req_valid$_DFF_P_/D
    output_setup/shift/slow_1p08V_125C       13.8 ns (at least 0), scan_en to scan_out[0]
    hold/shift/fast_1p32V_m40C               0.047345 ns (at least 0), ... to g_pair[2].u_bank_pair.word_even[25]$_DFF_P_/SCD

No clock gate is among the port registers, so no ``[[timing.offset]]`` entry was needed.


Release run
-----------

``signoff run signoff/jember_warp.toml -D variant=base --release`` in a work tree of
commit 4495e84 (a529318 with route-09's ``runs/signoff.csv``; its sources, flow,
constraints and configuration equal a529318's) beside the locked limits, with ``build``
linked to this run's build folder, from 05:00:51 to 05:12:39 UTC (exit status 0). It
judges the command's bars only; the failed own steps above are not among them, so its
verdict does not make route-09 a release::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 605 s
    PASS  lvs          10 of 10 items passed, 666 s
    PASS  drc          3 of 3 items passed, 698 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS jember_warp: 30 passed; not applicable: frozen, rebuilt, levels, faults


Against route-08
----------------

Every figure that moved, and why as far as it was traced:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-08 (release 1.2)
     - route-09
     - Why
   * - Setup, func, slow / typ / fast
     - +0.087 / +1.622 / +2.197 ns
     - +0.046 / +1.684 / +2.225 ns
     - a new placement of a changed netlist; the worst path is in the predictor in both
       (``u_predictor.s1[55]`` to ``window_queue[4][2]``, route-08
       ``predict_head_index[16]`` to ``request_slot[2]``)
   * - Hold, func, slow / typ / fast
     - +0.109 / +0.076 / +0.049 ns
     - +0.148 / +0.089 / +0.047 ns
     - hold is repaired to the same margins; the worst paths are SRAM write data at slow
       and a scan input at fast in both
   * - Hold cells, final database (budget 975)
     - 326
     - 358
     - 280 at the tree (265 in route-08); not traced further
   * - Worst tree pin slew, slow / typ / fast (limit 200 ps)
     - 168 / 128 / 105 ps
     - 165 / 113 / 99 ps
     - not traced
   * - Clock-pin slew, typical (limit 150 ps)
     - 82.1 ps
     - 79.7 ps
     - not traced
   * - Port-register skew, slow, ``clk_px`` / ``pclk`` (func)
     - 0.144 / 0.196 ns
     - 0.296 / 0.262 ns
     - ``clk_px``'s worst is now the reset input register ``u_clock_ctrl.rst_px_q`` at
       3.909 ns against a mean of 3.613 ns; it is a port register in both runs, and why
       its arrival moved was not traced; ``pclk``'s was not traced
   * - Mean register arrival, slow, ``clk_px`` / ``pclk``
     - 3.570 / 1.428 ns
     - 3.613 / 1.406 ns
     - not traced
   * - Standard-cell power, workload at typical
     - 71.11 mW
     - 71.60 mW
     - +0.36 mW in the clock tree (65 more cells), +0.09 mW other logic; the three port
       registers and the new ``scan_en`` tree are in registers and other logic
   * - of it clock tree / registers / hold cells / other logic
     - 26.43 / 27.49 / 0.24 / 16.95 mW
     - 26.79 / 27.55 / 0.22 / 17.04 mW
     -
   * - Power, design (SRAMs from their Liberty)
     - 121.72 mW
     - 122.20 mW
     - as above
   * - Standard-cell area
     - 1,153,169 um2
     - 1,161,566 um2
     - +8,397 um2 (0.7%): other logic +5,606 (it holds the ``scan_en`` buffers and
       the port registers' gates; not split further), clock tree +1,379, hold cells
       +588, ties and diodes +639, registers +185 (three more)
   * - Static IR drop, VDD / VSS
     - 0.105% / 0.118%
     - 0.103% / 0.110%
     - not traced
   * - Idle ratio
     - 1.99%
     - 2.07%
     - not traced
   * - Throughput, 30 / 0 / 45 / 60 / 90 degrees; hit latency
     - 949 / 954 / 944 / 939 / 906; 11
     - 949 / 954 / 944 / 939 / 906; 11
     - same cycle behaviour after reset
   * - Logic cells (the command's count), registers
     - 54,340, 8,727
     - 54,337, 8,730
     - three port registers in, the output gates out
   * - Wire length
     - 4.563 m
     - 4.562 m
     -
   * - Clock to ``m_axis_tvalid`` at slow (views)
     - 6.758 ns (own step), 6.769 ns (10 fF)
     - 4.266 ns (own step), 4.276 ns (10 fF)
     - the register beside the pin
   * - Control-logic mutants
     - 95% (19 of 20)
     - 100% (20 of 20)
     - the survivor of route-08 (``fill_beat_valid``'s reset value) was proved
       equivalent here, as in t22

Worst capacitance 51.64 of 64 fF on an SRAM
output, worst slew 0.399 of 0.595 ns at slow, fanout at most 8. DRC clean (862 rules),
LVS pass (182,208 instances, 66,211 nets, 231 ports). Coverage 99.8% of lines and 99.5%
of branches, mutants 100% over all modules. The equivalence check notes 20 of 29,299
compare points on random cycles (route-08: 18 of 29,281).

Placement and tree against trial t1
-----------------------------------

route-09's synthesized netlist, scan, placed and tree (``4_1_tree.odb``) databases are
byte-identical to trial t1's third attempt (same MD5). ``4_cts.odb``, written after the
``scan_en`` tree and the stage's repair, differs in its bytes, while the stage's log and
the timing reports after it are the same apart from times and paths. The cause was not
traced; the ``scan_en`` tree script destroys the old distribution's nets in the order of
their handles' text, which may differ between runs, and that order fixes the database's
free slots.
