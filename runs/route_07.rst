route-07: clean run with the changed ECO stage, SIGNOFF PASS (release 1.1)
==========================================================================

``make signoff`` on a fresh clone of commit 9253726 with an empty build folder and an
empty ``HOME``, one make call started at 11:30 and ended at 13:49, six flow threads.
Its flow is that of trial t13 (commit 6badba4: the window queue's next tiles in the
first stage, the root gate's enable beside the gate, slew repaired to half the limit at
global route) with the ECO stage of closure round 4 (commit f30867e). Before it, the
ECO stage was judged on t13's routed database with the sign-off command's timing,
clocks, electrical and DRC checks (closure round 4 in this folder); the rows for slack
and electrical were removed from the pending file on that result (commit 9253726).
The placed database is byte-identical to t13's (same MD5), and the ECO stage kept
round 1 with the same figures as the trial.

.. image:: route_07.png

The final database (``6_final_base.png`` of the final stage, colors reduced to 256).

Lines from the command::

    PASS  electrical   19 of 19 items passed, 96 s
    PASS  slack        30 of 30 items passed, 98 s
    PASS  clocks       16 of 16 items passed, 195 s
    PASS  lvs          10 of 10 items passed, 638 s
    PASS  drc          3 of 3 items passed, 1847 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=125.17 period_ns=7.52 setup_slack_ns=0.091636 hold_slack_ns=0.048786 ...
    SIGNOFF PASS jember_warp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder, which has no
locked limits to compare beside it; the release run below compares them. Then, in the
same make call: ``make fourstate`` passes on the final netlist, ``make scan-shift``
shifts all eight chains (733 flops on ``pclk``, seven chains of 1,142 on ``clk_px``,
8,727 scan flops, none off a chain), the idle ratio is 2.78% (2.08 mW against
74.56 mW of standard-cell power in the workload, both at typical), and ``make views``
and ``make views-readback`` pass (every slack read back within 0.01 ps). The make call's
log has no error line from make (its exit status was not kept).

Release run
-----------

``signoff run signoff/jember_warp.toml --release --out ...`` in a work tree beside the
project's locked limits, with ``build`` linked to this run's build folder, so that the
same database was judged.

1. In a work tree of 9253726: SIGNOFF FAIL on ``record`` alone (29 checks passed, lock
   among them). That commit's runs/signoff.csv still held route-03's figures: route-07's
   ``--record`` wrote its figures into the run's clone, and they were committed after
   it (44c8202). Seven figures differed by more than 2%, among them setup slack (+0.092
   against -0.372 ns) and power (125.17 against 120.66 mW).
2. In a work tree of 79ee1d2, whose sources, flow, constraints and configuration equal
   9253726's (the pending file's project row, the records and the documents differ)::

       PASS  lock         2 of 2 items passed, 0 s
       PASS  drc          3 of 3 items passed, 669 s
       PASS  record       37 of 37 items passed, 0 s
       SIGNOFF PASS jember_warp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - slow
     - typical
     - fast
   * - Setup, func
     - +0.092 ns
     - +1.714 ns
     - +2.248 ns
   * - Hold, func
     - +0.092 ns
     - +0.075 ns
     - +0.049 ns
   * - Setup, shift
     - +18.265 ns
     - +18.870 ns
     - +19.233 ns
   * - Hold, shift
     - +0.092 ns
     - +0.075 ns
     - +0.049 ns
   * - Mean register arrival, ``clk_px`` / ``pclk``
     - 3.387 / 1.479 ns
     - 2.142 / 0.926 ns
     - 1.448 / 0.612 ns
   * - Port-register skew, ``clk_px`` / ``pclk`` (func)
     - 0.153 / 0.115 ns
     - 0.115 / 0.070 ns
     - 0.134 / 0.051 ns
   * - Worst capacitance (``g_pair[2].u_bank_pair.sram_odd.macro/A_DOUT[54]``)
     - 56.38 of 64 fF
     - 50.80 fF
     - 45.25 fF
   * - Worst data slew (SRAM ``A_BIST_DIN[63]``)
     - 0.417 of 0.595 ns
     - 0.373 of 0.476 ns
     - 0.330 of 0.380 ns

Worst setup path at slow: ``u_predictor.s1[77]`` to ``u_predictor.window_queue[0][36]``,
+0.092 ns, through the pair compare (``xnor2``, ``nand3``, ``nor4``), the queue's write
select (``a21o_2`` driving eight loads, two placement buffers) and the write data mux;
launch clock 3.708 ns, data 6.285 ns. Worst hold at fast:
``g_pair[0].u_bank_pair.stage_word[1][8]`` to the scan input of
``g_pair[0].u_bank_pair.word_odd[2]``, +0.049 ns; at slow
``g_pair[1].u_bank_pair.stage_word[0][62]`` to the SRAM's ``A_DIN[62]``, +0.092 ns.

Clock-pin slew 70.1 ps at typical on 8,727 pins (limit 150). Fanout: at most 8 on every
net, diodes not counted (``fanout18839/X``, ``fanout18841/X`` and others at 8). IR drop
0.138% on VDD and 0.133% on VSS, power 125.2 mW on the workload at typical (50.6 mW of
it in the SRAMs, from their Liberty; an estimate), DRC clean (862 rules of the kit's
deck; the SRAMs as the kit's black boxes; density not checked), LVS pass (180,858
instances, 68,343 nets, 231 ports). Die 2,276.00 x 1,422.38 um (1.600:1), utilization
62.0% with buffers, 54,923 logic cells and 8,727 registers. Mutants 100% (control
95%), coverage 99.8% of lines and 99.5% of branches. Bench: 949 pixels per 1000 cycles
at 30 degrees, 954 / 944 / 939 / 906 at 0 / 45 / 60 / 90, hit latency 11 cycles.

ECO stage
---------

Round 0 is the routed database, round 1 the repaired, routed and extracted one (kept;
the stage's own figures, the flow's SDC):

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 0
     - Round 1 (kept)
   * - Setup / hold
     - +0.024 / -0.041 ns
     - +0.080 / +0.049 ns
   * - Pins over a limit
     - capacitance 12, slew 6, fanout 0
     - none
   * - Worst capacitance over limit
     - 1.369, ``u_fill_engine.rsp_data_q[28]$_DFF_P_/Q`` (410.59 of 300 fF)
     - 0.881, ``g_pair[2].u_bank_pair.sram_odd.macro/A_DOUT[54]`` (56.38 of 64 fF)
   * - Largest fanout, diodes not counted
     - 8
     - 8

The ten worst capacitance pins before and after are those of trial t13 in closure
round 4, pin for pin and to 0.01 fF.

Clock groups
------------

Latency by group at slow on the final database, the flow's extraction (ns; last column
the worst clock-pin slew in ps)::

    clock   group                    pins      min     mean      max     skew      off  slew ps
    clk_px  band                     6324    3.018    3.336    3.770    0.752    0.434       95
    clk_px  port registers            115    3.185    3.291    3.514    0.329    0.224       94
    clk_px  channel 0                 385    3.174    3.300    3.410    0.235    0.125       54
    clk_px  channel 1                 401    3.113    3.238    3.411    0.298    0.173       45
    clk_px  channel 2                 455    3.246    3.384    3.664    0.418    0.279       52
    clk_px  channel 3                 429    3.020    3.167    3.307    0.287    0.147       45
    pclk    registers                 733    1.340    1.430    1.547    0.207    0.117       42
    clk_px  SRAM clock pins             8    2.678    2.808    2.911    0.233    0.130       40
    clk_px  clock tree pins          2965                                                   265
    pclk    clock tree pins           398                                                   306
    clk_px band and channel means 3.167 to 3.384 ns (0.217 apart); farthest register 0.434 ns from its group's mean

The clock tree's own pins see up to 265 ps (``clk_px``) and 306 ps (``pclk``) in this
report. On the command's slow SPEF, in a timing session of ours (closure round 4), the
largest input slews of tree cells are 333 ps at ``clkbuf_0_pclk/A`` (the ``pclk`` root,
from the port's driving cell) and 271 ps at ``clkbuf_0__102939_/A`` and its twin (net
``_102939_``, a gated ``clk_px`` branch); route-06 had 598 ps on net ``_102235_``.

Project checks on the same database
-----------------------------------

- ``make check-cell-budget`` (placed database): passes, 56,229 standard cells without
  buffers against 58,232; 8,727 scan flops against 8,840.
- ``make check-sram-hold`` (tree database): hold met at all 600 SRAM data inputs
  (+0.027 ns slow, +0.043 ns fast), and misses on the count: 1,472 hold cells against
  975 (414 in front of SRAM inputs, 528 at channel registers, 530 at band registers).
  The ECO stage added 63 more hold buffers. Open in signoff/pending.

Noticed
-------

- The views' SPEF has no parasitics on 366 cell outputs beside the 3 ``apb_pprot``
  inputs (``make views-readback``): the walkers' prefix adders' propagate nets that no
  level reads, kept by the ``keep`` attribute. Not changed in this round.
- 4,232 signal nets drive exactly eight loads, the library's limit (counted on this
  run's final database, diodes not counted; the same count as on trial t13). The
  command passes them; a 5% margin on fanout would need the placement's repair at
  seven.
- The ECO stage's message on the kept round printed the loop counter in trial t13
  ("kept round 1 of 2"); the committed stage prints the rounds run ("rounds 0 to 1").
