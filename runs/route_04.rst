route-04: clean run with the fetch response register and ungated head enables
=============================================================================

``make signoff`` on a fresh clone of commit 1a781f5 with an empty build folder, one
make call from 01:07 to 03:39, six flow threads. The RTL has the fetch response
register and the carry-select walkers (commits 0a68e87 and 522d1ff); synthesis leaves
the heads' take enables ungated (attempt 2 for those enables). From 01:52 the run went
on at low priority beside route-05. The verdict is SIGNOFF FAIL: 24 checks pass, slack
and electrical fail on items of the pending file, and two checks fail outside it.

.. image:: route_04.png

Lines from the command::

    fail setup/func/slow_1p08V_125C: -0.44444 ns (at least 0), u_predictor.predict_lookup_select[28]$_DFFE_PP_/Q to u_predictor.room_two$_DFF_P_/D; 213 of 17766 endpoints miss, by 51.27 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place13786/X 315.5 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0__099387__twin1/X 9 (at most 8), clkbuf_0__099389__twin1/X 9 (at most 8)
    fail pending/*: nothing fails under the pending row jember_warp:clocks: remove the row
    fail die_area_um2/max: 3.2542e+06 (at most 3.2387e+06)
    PASS  drc          3 of 3 items passed, 2044 s
    SIGNOFF FAIL jember_warp (not signed off): 24 passed; failed: clocks, goals; open: slack, electrical

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - route-03
     - route-04
   * - setup, slow
     - -0.372 ns, 24 endpoints in three groups
     - -0.444 ns, 213 endpoints, all but two in the predictor's head
   * - hold, slow / typical / fast
     - +0.060 / +0.035 / +0.034 ns
     - +0.041 / +0.016 / +0.029 ns
   * - clock-pin slew, typical
     - 242 ps on 8 pins
     - 113 ps, pass
   * - port-register skew, slow
     - 0.365 ns
     - 0.313 ns
   * - capacitance, slow
     - 351 fF on ``fill_beat_data[24]/Q``
     - 315.5 fF on ``place13786/X``
   * - fanout
     - pass
     - 9 on two clock twins (limit 8)
   * - die area goal
     - pass, 3,237,337 um2
     - fail, 3,254,155 um2 (2,281.76 x 1,426.16 um)
   * - DRC, LVS, IR drop, power
     - clean, pass, 0.141%, 120.7 mW
     - clean, pass, 0.161%, 123.2 mW
   * - idle ratio, four-state, scan shift, views read-back
     - 2.78%, pass, pass, pass
     - 3.02%, pass, pass (733 and 1,100 to 1,101 flops a chain), pass

The setup misses by endpoint at slow in ``func`` (the command's ``sta.tsv``)::

    128 u_predictor.predict_lookup_select     32 u_predictor.predict_lookup_tag
     20 u_predictor.predict_lookup_index      10 u_predictor.lead_q
      8 u_predictor.head_need, head_need_first 6 u_predictor.queue_read, queue_count
      2 u_predictor.room, room_two             2 u_stepper.step_lookup_tag, step_lookup_select

Flow results: after the tree -0.325 ns (TNS -34.6 ns) and hold +0.033 ns on placement
estimates; after global-route repair -0.443 ns; ECO round 1 on extraction -0.822 ns
routed, round 2 -0.407 ns after repair; 280 and 51 cells changed, 0 router violations.

Clock latency by group at slow (``scripts/clock_report.tcl``, ns; last column the worst
clock-pin transition in ps)::

    after the tree, placement estimates
    clk_px  registers                7703    2.999    3.390    4.272    1.273      156
    clk_px  channels                 1764    3.004    3.724    4.272    1.268      117
    clk_px  south band               5182    2.999    3.302    4.228    1.229      156
    clk_px  port registers            115    3.252    3.354    3.498    0.247      156
    after global routing, placement estimates
    clk_px  registers                7703    3.030    3.423    4.304    1.274      155
    clk_px  channels                 1764    3.033    3.757    4.304    1.272      118
    clk_px  south band               5182    3.033    3.335    4.273    1.240      155
    final database, nominal extraction
    clk_px  registers                7703    2.987    3.386    4.335    1.348      179
    clk_px  channels                 1764    2.987    3.756    4.311    1.324      179
    clk_px  spine                     757    3.011    3.227    4.029    1.017      103
    clk_px  south band               5182    2.994    3.283    4.335    1.340      125
    clk_px  port registers            115    3.250    3.380    3.542    0.292      100
    pclk    registers                 733    1.359    1.512    1.673    0.314       51

Diagnosis
---------

- The fetch input paths (10 endpoints in route-03), the stepper-to-request paths (7)
  and the walkers' adders are no longer among the misses: the response register, the
  port registers held during global placement and the carry-select sums closed them.
- Ungating the heads did not close their enables. The take's buffer tree to 190
  multiplexers took 0.9 ns after the tree (see the closure trials), and on the routed
  database the predictor's head loop, from its one-hot select through the tag-array
  read, the compares and the take back to its own flops, misses by up to 0.444 ns.
- Clock-pin slew is closed, by the split of clock nets by SRAM side; the row in the
  pending file is stale for this run.
- The die grew by 17,000 um2 because the floorplan stage sized the core from the
  synthesized area, which the RTL changes raised. HEAD gives the outline instead
  (commit f8a348a); its placed database sits in the frozen outline at 54.3% and
  ``check-floorplan`` passes, but no whole run has been made with it.
- The capacitance miss moved to a placement buffer, and two clock twins came out at a
  fanout of 9: the twins' split counts the loads before the side split added a buffer
  to some of their nets. Neither was fixed in this session.
