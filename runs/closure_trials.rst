Closure trials after route-03
=============================

Trials on the way from route-03 to the next clean run. Each was run from a work tree of
the flow at the commit named, variant ``base``, six flow threads, and taken only as far
as the row says. Timing is at the slow corner in ``func``. After the tree the figures
are on placement estimates in the stage's own timing session (``4_2_timing_slow.log``);
"global route" figures are on routed estimates inside the global-route stage.

Changes under trial
-------------------

The three setup groups that route-03 left open each got a change at its cause.

- Fetch input paths (attempt 2). The fill engine now takes the fetch port's beat,
  valid and taken request into registers beside the pins, and the beat counter and fill
  count work from those (RTL, commit 0a68e87). The miss path is one cycle longer, hits
  are unchanged, and the bench figures did not move (workload 949 px/kcycle, hit
  latency 11). The port registers are also placed in their box before global placement
  and held there while it runs (tree9's change, now committed).
- Wide clock-gate enables (attempts 2 and 3). The two gates were the ``take`` of the
  stepper's head and of the predictor's head. Attempt 2 left those 262 and 190 flops
  ungated, with the enable as a multiplexer at D, so the check would be against the
  registers' own clock rather than a gate clocked a subtree earlier. It failed in the
  clean run at 1a781f5 (route-04), see below. Attempt 3 gates them again and clones their
  gates down to eight registers each (trial t4).
- Stepper to fill engine request (attempt 2). No change of its own; the margins below and
  the held port registers changed the placement around it.

Also under trial: clock nets split by SRAM side (clock-pin slew, attempt 2), repair
margins of 10% slew and 15% capacitance at placement and global route (capacitance,
attempt 2), setup repaired to 0.1 ns after the tree and at global route and to 0.05 ns
in the ECO, and the port-register retap taken in order of name (repeatability).

Trial t1: no clock gates
------------------------

Commit 0a68e87 with the flow changes above, through global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement (ideal clocks, before repair)
     - setup -0.618 ns at ``u_stepper.head[41]``
   * - Clock tree
     - setup -0.177 ns on ``u_predictor.u_walk.pix_y[30]``, TNS -1.57 ns; hold +0.025 ns;
       clk_px mean latency 2.54 ns
   * - Global route
     - -0.854 ns before repair, -0.357 ns after, every miss on the walkers' adders

The fetch inputs, the head enables and the request paths all met. The walkers' 32-bit
accumulations were left, each a ripple chain of about 30 gates from ``cfg_step_*``.
They got carry-select sums (commit 522d1ff): on the walker synthesized alone at slow,
5.02 ns to 4.61 ns.

Synthesis of t1 had one clock gate, the RTL's root gate, against 281 in route-03:
``clockgate`` given a selection converted nothing, which the cell-plan script showed on
a small case (16 flops converted without the selection, none with it). The low latency
above comes from that. The synthesis script now unmaps the two enables to multiplexers
first and runs ``clockgate`` on the whole design (279 gates), and stops if fewer than 100
are left. A clean run started at d47e9a2 with the same fault was stopped after the tree
(setup -0.548 ns there, on a filter path behind a 30-buffer hold chain).

Clock nets split by SRAM side
-----------------------------

The first version split every load of a clock net that lay outside its driver's
channel. In t1 that put 123 side buffers in front of channel mouths, and channel 0's
registers came up to 4.22 ns against a mean of 2.54 ns::

    4.220 g_pair[0].u_bank_pair.stage_word[1][15]/CLK <- clock_leaf_15 <- clkbuf_leaf_284
          <- clock_leaf_31 <- wire23984 <- channel_branch_0_27 <- channel_mouth_0_27
          <- clock_side_74 <- channel_branch_2_41

Now only register loads are split (19 nets, 22 buffers in t3).

Repeatability of the tree
-------------------------

route-03 and its rebuild on another machine differed from the tree on. Two tree runs on
one placed database (t1's) gave the same ``4_1_tree.odb`` but different ``4_cts.odb``,
and their logs first differ in the port-register retap::

    < port branch u_output.skid_beat\[2\]: ... tap clknet_leaf_593_clk, estimate 2.560 ns
    > port branch u_output.skid_beat\[2\]: ... tap clknet_leaf_575_clk, estimate 2.582 ns

The retap took the port registers in the order of ``lsort -unique`` on their database
handles, whose text is a memory address, so the order and with it each register's choice
of tap changed from run to run. The registers are now taken in order of name.

.. list-table::
   :header-rows: 1

   * - Runs on one placed database
     - ``4_1_tree.odb``
     - ``4_cts.odb``
   * - t1 and det2, retap by handle
     - fd6929d6 both
     - a76b85ae, 571b47d0
   * - det3 and det4 (t1's placement), retap by name
     - same
     - feeeae2d both
   * - t3 and det5 (t3's placement, with clock gates)
     - 50d6fe69 both
     - ff82c375 both
   * - t4 (work tree) and route-05 (fresh clone of 1ebd14a), whole flow from RTL
     - ``3_place.odb`` 8b8112c2 both
     - 02bb0df5 both

Two runs of route-03's own tree on its placed database, made before the change, both
stopped in the retap with the same Tcl error ("Invalid method", ``cts.tcl`` line 660).
That was not followed further, since the step was rewritten.

Trial t3: clock gates back
--------------------------

Commit 9300ebc (RTL with carry-select walkers, 279 clock gates, register-only side
split), through global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement (ideal clocks, before repair)
     - setup -0.853 ns at ``u_predictor.predict_lookup_select[104]``
   * - Clock tree
     - setup -0.105 ns, TNS -0.91 ns on 24 endpoints (walkers' ``line_x``/``pix_x``,
       predictor head, root gate enable -0.01 ns); hold +0.024 ns slow, +0.034 ns fast
   * - Global route
     - -0.949 ns before repair (worst ``_199894__clone10/SCE``), -0.057 ns after repair,
       -0.198 ns and TNS -5.4 ns after the second route; hold -0.082 ns (to the ECO)

Clock latency by group after the tree (``scripts/clock_report.tcl``, slow, ns; the last
column is the worst clock-pin transition in ps)::

    clk_px  registers                7703    2.964    3.440    5.018    2.054      445
    clk_px  channels                 1764    3.114    3.811    4.531    1.417      119
    clk_px  spine                     757    3.002    3.246    3.734    0.731      111
    clk_px  south band               5182    2.964    3.342    5.018    2.054      445
    clk_px  port registers            115    3.225    3.393    3.567    0.343      445
    pclk    registers                 733    1.239    1.416    1.508    0.269       55

The 445 ps and the 5.018 ns belong to the two reset synchronizer flops of the clock
control, which sit on the ungated ``clk_px`` net and had been held in the west port box
because a path from them reaches a fetch port. They are no longer held (commit 1a781f5).
The channels' mean stays 0.47 ns after the south band's; see the clean run's record for
what that buys and costs.

Clean run route-04 at 1a781f5 (attempt 2 for the head enables)
--------------------------------------------------------------

``make signoff`` from a fresh clone of 1a781f5 (head enables ungated). After the tree
the predictor's head missed setup on 208 endpoints, worst -0.325 ns (TNS -34.6 ns),
against -0.105 ns in t3 on a different placement. The path shows why: after the
compare, the take's buffer tree to the 190 multiplexers took 0.9 ns::

    9.17 ^ _115307_/Y (sg13g2_inv_8)
    9.28 ^ rebuffer18151/X ... 10.07 ^ place12062/X   (eight buffers)
   10.32 ^ u_predictor.predict_lookup_select[54]/D    slack -0.33

After global-route repair: -0.443 ns, TNS -46.6 ns. The run was left to finish at low
priority; its verdict is in its own record.

Trial t4: head gates of eight registers
---------------------------------------

Commit 1a781f5 with the head enables gated again (281 gates after synthesis) and their
gates cloned to at most eight registers each in the tree stage (39 for the stepper, 32
for the predictor), found by their registers' names because synthesis renames the
enable nets (the first try, by net name, stopped with "u_stepper.take drives no clock
gate").

.. list-table::
   :header-rows: 1

   * - Stage
     - t3 (gates of 64)
     - route-04 (ungated)
     - t4 (gates of 8)
   * - Clock tree, setup
     - -0.105 ns, 24 endpoints
     - -0.325 ns, 208 endpoints
     - -0.054 ns, 4 endpoints (walkers' ``pix_x``/``pix_y``, predictor ``room``)
   * - Clock tree, TNS
     - -0.91 ns
     - -34.6 ns
     - -0.104 ns
   * - Clock tree, hold (slow)
     - +0.024 ns
     - +0.033 ns
     - +0.028 ns

Clock latency by group after the tree (t4)::

    clk_px  registers                7703    2.875    3.401    5.240    2.365      120
    clk_px  channels                 1764    2.875    3.819    4.462    1.587      120
    clk_px  spine                     757    2.902    3.150    3.588    0.686      118
    clk_px  south band               5182    2.885    3.296    5.240    2.354      118
    clk_px  port registers            115    3.278    3.388    3.535    0.257       92
    pclk    registers                 733    1.246    1.360    1.490    0.243       62

The 5.240 ns belongs to ``u_fill_engine.fill_beat_data``: its 64 registers straddle
the west end of channel 2 and the south band, and their gate's subtree enters the
channel through a mouth at the spine end, 450 um east, and comes back out::

    5.240 fill_beat_data[23]/CLK at 177,813 <- clkbuf_4_1__f__098072_ <- channel_branch_2_24
          <- channel_mouth_2_24 (804,832) <- clkbuf_3_0_0__098072_ (129,627) ...

That costs hold cells between the response register and ``fill_beat_data``, not setup.
A mouth at the channel's nearer end would avoid it; it was not tried.
