route-08: clean run of the recovered flow, SIGNOFF PASS (release 1.2)
=====================================================================

``make signoff`` on a fresh clone of commit e4914ec with an empty build folder and an
empty ``HOME``, one make call at six flow threads, started at 22:08:39 and ended at
00:11:26 UTC with make's exit status 0 (the log ends ``make exit status: 0 at
2026-12-26T00:11:26Z``). Its flow is that of commit fa8cc47 (closure round 5), which
trial t22 took through sign-off on trial t17's placed database. This is the first run
of that flow from an empty build folder, and the only one: it passed, so no failed
attempt precedes it.

.. image:: route_08.png

The final database (``6_final_base.png`` of the final stage, colors reduced to 256).

Stage times, from the logs' times: synthesis to detailed placement 4 minutes, clock tree
12, global routing 12, detailed routing 33, post-route repair 14, final database and GDS
3, the sign-off command 34 (DRC 2,001 s of it) and the own steps 12.

Lines from the command::

    PASS  electrical   19 of 19 items passed, 125 s
    PASS  slack        30 of 30 items passed, 127 s
    PASS  clocks       16 of 16 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 391 s
    PASS  lvs          10 of 10 items passed, 762 s
    PASS  drc          3 of 3 items passed, 2001 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=1.1532e+06 ... power_mw=121.72 ... setup_slack_ns=0.086766 hold_slack_ns=0.048751 ...
    SIGNOFF PASS jember_warp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder; the release run
below compares the locked limits. The own steps of the same make call::

    FOURSTATE PASS
    scan flops 8727, on chains 8727, off chains 0
    PASS chain 0: 749 bits out after 733 shifts
    PASS chain 1: 1158 bits out after 1142 shifts        (chains 2 to 7 the same)
    SCAN SHIFT PASS
    workload: 121.720 mW, of which SRAMs 50.612 mW; standard cells 71.109 mW
    idle:     1.417 mW, of which SRAMs 0.002 mW; standard cells 1.416 mW
    FIGURE idle_ratio_pct 1.99
    clock to m_axis_tvalid, slow model: 6.758 ns
    views readback: abstract passed
    func slow setup: read back 0.086767 ns, sign-off 0.086766 ns, difference +0.00 ps, PASS
    func fast hold: read back 0.048752 ns, sign-off 0.048751 ns, difference +0.00 ps, PASS
    views readback: timing passed                        (func and shift, slow and fast)
    PASS tree slew slow func: 15614 pins read, worst 168.0 ps at clkbuf_0__102536_/A, limit 200 ps, 0 over
    PASS tree slew typ func: 15614 pins read, worst 127.7 ps at clock_leaf_121/A, limit 200 ps, 0 over
    PASS tree slew fast func: 15614 pins read, worst 105.1 ps at clock_leaf_121/A, limit 200 ps, 0 over
    PASS hold: slow: worst hold slack 0.109 ns at g_pair[3].u_bank_pair.sram_even.macro/A_DIN[59], 0 inputs below 0 (at least 0)
    PASS hold: fast: worst hold slack 0.050 ns at g_pair[2].u_bank_pair.sram_odd.macro/A_DIN[49], 0 inputs below 0 (at least 0)
    PASS cells: 326 hold cells (budget 975): 0 in front of SRAM inputs, 87 at channel registers, 239 at band registers
    standard cells 71.109 mW here and 71.109 mW in the sign-off run (+0.00%), design 121.721 mW and 121.720 mW
    unloaded outputs: 0 of 64473 standard-cell outputs (0 without a net), leaving out tie, antenna, filler and tap cells

The shift-mode lines of the tree slew check equal the func ones. ``make power-split``
(workload at typical, the sign-off run's activity)::

    class              cells     area um2   internal  switching    leakage   total mW share %
    clock tree          3438      94513.9     16.304     10.121     0.0028     26.428    37.2
    registers           8727     554386.3     24.760      2.728     0.0061     27.494    38.7
    hold cells           326       5258.1      0.152      0.083     0.0001      0.235     0.3
    other logic        51982     488567.1      5.148     11.797     0.0066     16.952    23.8
    tie and antenna     1486      10443.7     -0.000      0.000     0.0001      0.000     0.0
    standard cells     65959    1153169.1     46.364     24.730     0.0156     71.109   100.0


Release run
-----------

``signoff run signoff/jember_warp.toml -D variant=base --release --out ...`` in a work
tree of commit 250048f beside the project's locked limits, with ``build`` linked to this
run's build folder, so that the same database was judged. 250048f is e4914ec with
route-08's ``runs/signoff.csv`` committed, which the record check compares against; its
sources, flow, constraints and configuration equal e4914ec's. It ran from 00:19:55 to
00:30:20 UTC, after the make call had ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 317 s
    PASS  lvs          10 of 10 items passed, 570 s
    PASS  drc          3 of 3 items passed, 616 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS jember_warp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC ran 590 of the deck's rules, where the ``--record`` run above ran 862 (with the
kit's extra rules); both are clean. Every recorded figure equals the one written by the
``--record`` run.


Against trial t22 and route-07
------------------------------

route-08 repeats trial t22. Its synthesized netlist, scan and placed databases and tree
databases (``4_1_tree.odb``, ``4_cts.odb``) are byte-identical to t22's (same MD5). From
global routing on, the ``.odb`` and GDS files differ in their bytes, while the stage logs
differ only in times and paths, the final DEF is byte-identical, and the final SPEF
differs only in its date line. Every figure of the sign-off command's report equals
t22's but one: the control-logic mutants give 95% (19 of 20) here and 100% in t22.
The same mutant decides it (``jw_fill_engine.sv:327``, the reset value of
``fill_beat_valid`` stuck at 1): the command proved it equivalent in t22 and left it
survived here and in route-07; the release run on this same database proved it
equivalent again (20 of 20). It is the survivor described in the verification plan
(Mutants); the design, the testbench and the draw are the same in every one of these
runs, so the command's verdict on that mutant varies from run to run.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-07 (release 1.1)
     - t22
     - route-08
   * - Setup, func, slow / typ / fast
     - +0.092 / +1.714 / +2.248 ns
     - +0.087 / +1.622 / +2.197 ns
     - +0.087 / +1.622 / +2.197 ns
   * - Hold, func, slow / typ / fast
     - +0.092 / +0.075 / +0.049 ns
     - +0.109 / +0.076 / +0.049 ns
     - +0.109 / +0.076 / +0.049 ns
   * - Hold cells, final database (budget 975)
     - 1,617
     - 326
     - 326
   * - Worst tree pin slew, slow / typ / fast (limit 200 ps)
     - 333 / 212 / 141 ps
     - 168 / 128 / 105 ps
     - 168 / 128 / 105 ps
   * - Clock-pin slew, typical (limit 150 ps)
     - 70.1 ps
     - 82.1 ps
     - 82.1 ps
   * - Port-register skew, slow, ``clk_px`` / ``pclk``
     - 0.153 / 0.115 ns
     - 0.144 / 0.196 ns
     - 0.144 / 0.196 ns
   * - Mean register arrival, slow, ``clk_px`` / ``pclk``
     - 3.387 / 1.479 ns
     - 3.570 / 1.428 ns
     - 3.570 / 1.428 ns
   * - Standard-cell power, workload at typical
     - 74.56 mW
     - 71.11 mW
     - 71.11 mW
   * - of it clock tree / registers / hold cells / other logic
     - 29.71 / 27.42 / 0.36 / 17.08 mW
     - 26.43 / 27.49 / 0.24 / 16.95 mW
     - 26.43 / 27.49 / 0.24 / 16.95 mW
   * - Power, design (SRAMs from their Liberty)
     - 125.17 mW
     - 121.72 mW
     - 121.72 mW
   * - Standard-cell area
     - 1,209,142 um2
     - 1,153,169 um2
     - 1,153,169 um2
   * - Static IR drop, VDD / VSS
     - 0.138% / 0.133%
     - 0.105% / 0.118%
     - 0.105% / 0.118%
   * - Idle ratio
     - 2.78%
     - 1.99%
     - 1.99%
   * - Throughput, 30 / 0 / 45 / 60 / 90 degrees; hit latency
     - 949 / 954 / 944 / 939 / 906; 11
     - 949 / 954 / 944 / 939 / 906; 11
     - 949 / 954 / 944 / 939 / 906; 11
   * - Logic cells (the command's count)
     - 54,923
     - 54,340
     - 54,340
   * - Wire length
     - 4.556 m
     - 4.563 m
     - 4.563 m
   * - Cell outputs without a load
     - 366
     - 0
     - 0
   * - Control-logic mutants
     - 95% (19 of 20)
     - 100% (20 of 20)
     - 95% (19 of 20)

Worst setup at slow: ``u_predictor.predict_head_index[16]`` to
``u_predictor.u_status.request_slot[2]`` (+0.087 ns). Worst hold at fast:
``g_pair[2].u_bank_pair.stage_word[2][58]`` to the scan input of
``u_stepper.iss_addr_even[1]`` (+0.049 ns); at slow ``g_pair[3].u_bank_pair.stage_word[0][59]``
to the SRAM's ``A_DIN[59]`` (+0.109 ns). Worst output path at slow:
``u_clock_ctrl.rst_px_q`` to ``m_axis_tvalid``, +0.943 ns (route-07: +1.116 ns, to
``fetch_rsp_ready``). Worst capacitance 54.97 of 64 fF on an SRAM output, worst slew
0.354 of 0.595 ns at slow, fanout at most 8. DRC clean (862 rules of the kit's deck;
the SRAMs as the kit's black boxes; density not checked), LVS pass (182,588 instances,
66,419 nets, 231 ports). Coverage 99.8% of lines and 99.5% of branches, mutants 100%
over all modules.

Clock groups
------------

Latency by group at slow on the final database, the flow's extraction (ns; last column
the worst clock-pin slew in ps)::

    clock   group                    pins      min     mean      max     skew      off  slew ps
    clk_px  band                     6319    3.227    3.528    4.042    0.816    0.514      124
    clk_px  port registers            115    3.385    3.457    3.606    0.221    0.149      100
    clk_px  channel 0                 382    3.290    3.439    3.569    0.279    0.149       63
    clk_px  channel 1                 401    3.283    3.426    3.731    0.448    0.305       86
    clk_px  channel 2                 462    3.256    3.438    3.631    0.374    0.193       73
    clk_px  channel 3                 430    3.147    3.341    3.565    0.418    0.225       73
    pclk    registers                 733    1.293    1.395    1.584    0.291    0.189       61
    clk_px  SRAM clock pins             8    2.394    2.530    2.671    0.277    0.141       42
    clk_px  clock tree pins          3039                                                   161
    pclk    clock tree pins           399                                                   162

Each SRAM is clocked 0.77 to 1.05 ns before the mean of its channel's registers (the
stage's report). The band spreads over 0.82 ns here and 0.93 ns at the tree stage on
placement estimates (route-07: 0.75 ns on its final database). The scan reorder took the
shift hops whose capture comes more than 0.1 ns late at fast from 969 to 198, for
40.9 mm more scan wire (184,675 to 225,573 um).

Noticed
-------

- ``m_axis_tvalid``, ``fetch_req_valid`` and ``fetch_rsp_ready`` are gated by the
  clock control's ``rst_px_n`` register near the south pins (RTL). In route-08 the net
  to ``m_axis_tvalid``'s gate runs through two ``sg13g2_buf_1`` placement buffers, and
  the timing model's clock to ``m_axis_tvalid`` rose from 5.681 to 6.758 ns at slow. The
  output budget is met with 0.943 ns to spare. The integration notes say so; the
  placement's choice of buffer was not changed in this job.
- The command's equivalence check passes with a note that 18 of 29,281 compare points
  (``u_filter.luma_carry_c8``) rest on 20,000 random cycles, not a proof, as in t22.
- The flow's own timing of ``scan_en`` into the root gate's test enable stays negative
  at the tree stage, as in route-07 and t22; the sign-off modes hold ``scan_en``
  constant, so that transition is timed in no mode (open list).
- The machine ran no other heavy job during the flow. The release run started after
  the make call ended.
