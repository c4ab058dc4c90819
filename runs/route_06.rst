route-06: clean run with the heads' lookups a cycle ahead
=========================================================

``make signoff`` on a fresh clone of commit 5f909690 with an empty build folder, one
make call started at 07:26, six flow threads. Against route-05 it has the heads' lookups
a cycle ahead (RTL, Head lookups in the specification), prefix adders in the walkers,
wire RC fitted to extraction, rebuffer chains removed after setup repair, one clock trunk
per channel with balanced groups, the SRAM outputs buffered in the ECO above 85% of
their limit, and a Metal1 keep-out under the SRAMs' pin edges. No routed trial of this
commit came first: the trials of the round went through global route only (closure
round 3 in this folder), and a routed trial would not have left time for the clean run
in the same session.

.. image:: route_06.png

Lines from the command::

    fail setup/func/slow_1p08V_125C: -0.7029 ns (at least 0), u_predictor.s1[24]$_DFFE_PP_/Q to u_predictor.window_queue[3][56]$_DFFE_PP_/D; 341 of 18302 endpoints miss, by 146.2 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_pair[1].u_bank_pair.pair_chroma[5]$_DFF_P_/Q 307.2 fF (at most 300)
    fail pending/*: nothing fails under the pending row jember_warp:clocks: remove the row
    fail pending/*: nothing fails under the pending row jember_warp:drc: remove the row
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL jember_warp (not signed off): 24 passed; failed: drc, clocks; open: slack, electrical

The two failures are pending rows under which nothing fails any more, and they are
removed: clock-pin slew is 67 ps at the typical corner (route-05: 279 ps), no clock
net has more than eight loads, and DRC finds nothing. With the rows removed, the
command's clocks check passes on this database and slack and electrical stay open.
Hold is met at every corner (+0.151 / +0.078 / +0.030 ns slow, typical, fast), LVS
passes, IR drop 0.141%, power 126.0 mW (estimate), idle ratio 2.76%, the die is at
the frozen outline (goals pass), and ``make fourstate``, ``make scan-shift`` (eight
chains), ``make views`` and ``make views-readback`` pass. ``make check-cell-budget``
passes (55,868 cells without buffers against 58,232) and ``make check-sram-hold`` misses
(1,529 hold cells against 975).

Setup
-----

Every one of the 341 failing endpoints is ``u_predictor.window_queue``, from the first
stage's registers ``u_predictor.s1``. The head loop that route-03 to route-05 missed is
gone: no head, request, walker or fill engine path fails.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-05
     - route-06
   * - Clock tree, setup (placement estimates)
     - -0.054 ns, TNS -0.104 ns
     - -0.376 ns, TNS -10.9 ns (root gate enable, window queue)
   * - Global route, after repair (routed estimates)
     - -0.209 ns, TNS -1.55 ns
     - -0.562 ns, TNS -60.1 ns (244 of 246 on the window queue)
   * - ECO on extraction, before repair
     - -2.316 ns
     - -0.646 ns, TNS -32.7 ns
   * - ECO rounds 1 and 2, after repair
     - -0.527 and -0.499 ns
     - -0.542 and -0.590 ns
   * - Sign-off, setup at slow
     - -0.583 ns, 63 endpoints
     - -0.703 ns, 341 endpoints

The window queue's writes come from the pair compares, which add one to each pixel's
tile column and row. Synthesis made those 8- and 10-bit incrementers into a chain of 16
gates, and with the fitted wire RC the path shows its real length from placement on.
The fix registers the next column and row in the first stage (commit 0df2a78, after
this run). Trial t13 of HEAD's flow reached -0.066 ns, TNS -0.25 ns, on routed
estimates after the global-route repair.

Estimate against extraction
---------------------------

The ECO stage's extraction of ``5_route.odb`` was repeated (SPEF byte-identical to the
stage's) and the 20 worst endpoints timed pin for pin against ``5_1_grt.odb`` on
global-route estimates. The gap, estimate minus extraction, is below 0.15 ns on every
one of them (largest 0.097 ns; route-05 lost 33.6 ns on its 20, up to 2.6 ns on one):

.. list-table::
   :header-rows: 1

   * - Endpoint (``u_predictor.window_queue``)
     - Estimate (ns)
     - Extracted (ns)
     - Gap
     - Data part
     - Skew part
   * - [5][15]
     - -0.550
     - -0.646
     - 0.097
     - 0.070
     - 0.025
   * - [1][15]
     - -0.558
     - -0.631
     - 0.073
     - 0.069
     - 0.003
   * - [4][15]
     - -0.562
     - -0.612
     - 0.050
     - 0.047
     - 0.008
   * - [3][15]
     - -0.550
     - -0.605
     - 0.055
     - 0.038
     - 0.029
   * - [2][37]
     - -0.527
     - -0.595
     - 0.067
     - 0.057
     - 0.014
   * - [3][4]
     - -0.442
     - -0.532
     - 0.090
     - 0.051
     - 0.031
   * - [5][38]
     - -0.379
     - -0.390
     - 0.011
     - -0.037
     - 0.027

The other 13 lie between 0.029 and 0.082 ns. Over all 246 endpoints that fail in either
view the estimate is pessimistic (median -0.134 ns, largest loss +0.096 ns). Of 723
endpoints within 0.5 ns of failing, 9 lose more than 0.15 ns: three weight-to-filter
paths on ``xor2_1`` cells driving 700 to 940 um nets (up to +0.43 ns, with slews of
2.3 to 2.6 ns), two walker bits on weak cells (+0.26 ns), three clock-gate ``SCE`` pins
on ``scan_en`` (+0.17 ns) and one stream port register through clock skew (+0.16 ns).
None of them fails after extraction. The weak long-net drivers are the cause that the
global-route stage's slew repair to half the library limit now addresses (trial t13).

Clock tree
----------

Latency by group at slow on the final database, nominal extraction (ns; last column the
worst clock-pin slew in ps)::

    clock   group                    pins      min     mean      max     skew      off  slew ps
    clk_px  band                     6280    3.227    3.494    3.815    0.588    0.322      102
    clk_px  channel 0                 381    3.382    3.439    3.574    0.192    0.135       51
    clk_px  channel 1                 397    3.235    3.324    3.649    0.415    0.325       50
    clk_px  channel 2                 452    2.987    3.484    3.653    0.666    0.497       53
    clk_px  channel 3                 424    3.319    3.422    3.576    0.258    0.154       48
    clk_px  SRAM clock pins             8    2.921    3.004    3.087    0.166    0.083       40

.. list-table::
   :header-rows: 1

   * - Figure (slow)
     - Target
     - After the tree
     - After global route
     - Final database
   * - clk_px latency
     -
     - 3.313 to 4.080 ns
     - 3.339 to 4.124 ns
     - 2.987 to 3.815 ns
   * - Group means apart
     - at most 0.3 ns
     - 0.059 ns
     - 0.048 ns
     - 0.170 ns
   * - Farthest register from its group mean
     - at most 0.5 ns
     - 0.445 ns
     - 0.450 ns
     - 0.497 ns
   * - Worst register clock-pin slew
     - 130 ps at typical
     - 101 ps
     - 99 ps
     - 102 ps (the command's figure at typical: 67 ps)

route-05 spread 2.85 ns in the south band alone on its final database. The stage
figures after the tree and global route are on placement estimates.

Electrical
----------

No SRAM output is over its limit (the ECO buffers those above 54.4 fF); the margin of
each against 64 fF was not measured in this run. The clock fanout passes (at most 8
after the tree, checked by the stage). One flop output,
``g_pair[1].u_bank_pair.pair_chroma[5]``, drives 307.2 fF against 300 fF. Why the ECO's
repair left it was not followed.

Noticed
-------

- The hand-off views' SPEF has no parasitics on 373 cell outputs. They are the
  propagate nets of the walkers' prefix adders that no level reads, kept alive by the
  ``keep`` attribute on every level. They have no loads, so timing is unaffected (the
  views read back within 0.01 ps), but the cells are waste. Keeping only the generate
  nets would remove them; not done.
- The ECO's second round made setup worse after routing (-0.542 ns repaired in round 1,
  -0.683 ns after round 2's routing), on the same queue paths.
