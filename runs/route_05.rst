route-05: clean run with the heads' gates cloned to eight registers
====================================================================

``make signoff`` on a fresh clone of commit 1ebd14a with an empty build folder, one
make call started at 01:52, six flow threads. Against route-04 the heads' enables are
gated again and their gates cloned down to eight registers each (attempt 3 for those
enables). Its placed and tree databases are byte-identical to trial t4's, which was
built in another folder (see the closure trials).

.. image:: route_05.png

Lines from the command::

    fail setup/func/slow_1p08V_125C: -0.58343 ns (at least 0), u_tag_array.tag_q[29][3]$_DFFE_PP_/Q to u_predictor.lead_q[4]$_SDFF_PP0_/D; 63 of 17836 endpoints miss, by 25.05 ns in all
    fail slew/func/typ_1p20V_25C: 279.47 ps (at most 150), g_pair[2].u_bank_pair.word_odd[15]$_DFF_P_/CLK; 6 of 8436 pins over
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_pair[0].u_bank_pair.sram_odd.macro/A_DOUT[18] 64.91 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0__098022_/X 9 (at most 8), clkbuf_0__098037__twin1/X 9 (at most 8)
    fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines ...' at (1649.30, 893.51) in jember_warp
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL jember_warp (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical

Hold is met at every corner (+0.077 / +0.044 / +0.033 ns slow, typical, fast), LVS
passes, IR drop 0.148%, power 126.4 mW (estimate), idle ratio 2.60%, and
``make fourstate`` and ``make scan-shift`` pass on the final database. ``make views``
and ``make views-readback`` pass; the SPEF has no parasitics on 638 dummy-load outputs
and the 3 unused ``apb_pprot`` inputs, and on nothing else.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-04 (ungated)
     - route-05 (gates of 8)
   * - Clock tree, setup (placement estimates)
     - -0.325 ns, TNS -34.6 ns
     - -0.054 ns, TNS -0.104 ns
   * - Global route, after repair (routed estimates)
     - -0.443 ns
     - -0.209 ns, TNS -1.55 ns
   * - ECO on extraction, before repair
     - -0.822 ns
     - -2.316 ns (worst at ``_197484__clone24/GATE``)
   * - ECO round 1 and 2 after repair
     - -0.407 ns (round 2)
     - -0.527 and -0.499 ns, worst at the predictor's gate enables
   * - Sign-off, setup at slow
     - -0.444 ns, 213 endpoints
     - -0.583 ns, 63 endpoints

The setup misses by endpoint at slow in ``func`` (the command's ``sta.tsv``): 38
enables of the heads' leaf gates, 11 ``u_predictor.lead_q``, 3 each of
``queue_read``, ``queue_count`` and ``u_fill_engine.request_tag``, and single bits of
``room``, ``room_two``, ``behind``, ``head_valid`` and ``predict_done``. They all start
at the tag-array registers.

Clock latency by group at slow on the final database, nominal extraction (ns; last
column the worst clock-pin transition in ps)::

    clk_px  registers                7703    2.880    3.387    5.732    2.852      438
    clk_px  channels                 1764    2.889    3.848    4.785    1.895      438
    clk_px  spine                     757    2.891    3.143    3.699    0.808      356
    clk_px  south band               5182    2.880    3.265    5.732    2.852      125
    clk_px  port registers            115    3.167    3.401    3.662    0.495       85
    pclk    registers                 733    1.266    1.329    1.470    0.204       68

Diagnosis
---------

- The leaf gates met their enables on placement estimates and after global-route
  repair, but the take now runs to 71 gates spread over the heads' registers, and on
  the routed database its wire took the gain back: the gate enables missed by 2.3 ns
  before the ECO and by 0.56 ns at sign-off. So the third attempt on the head enables
  missed as well. The loop itself, from the tag-array registers through the tag read
  and compares to the take, is the limit; what is left is to shorten it in the RTL
  (for example by reading the predictor's tags a cycle ahead), which this session did
  not attempt.
- The clock-pin slew that route-04 met came back at six registers of channel 2 (279 ps
  at typical, 438 ps at slow): the tree of this placement routes some channel leaves
  round an SRAM again. It was not analysed further.
- The capacitance miss is an SRAM output pin at 64.91 fF against its 64 fF, and the
  fanout misses come from side buffers added to nets that the fanout pass had already
  filled to eight.
- ``u_fill_engine.fill_beat_data``'s clock goes through channel 2's mouth at the spine
  end and comes back 1.8 ns late, which drew about 220 hold cells (see the closure
  trials); ``check-sram-hold`` counts 1,840 hold cells after the tree against 975.
- ``check-cell-budget`` passes on this placed database: 8,436 flops, 43,788 other logic
  cells, 1,262 tie cells and 53,486 cells without buffers against 55,285.
- The die came out at the frozen outline (3,237,337 um2, the goals pass): with the
  heads gated again the synthesized area rounded to route-03's core, where route-04's
  did not.
- DRC finds one Metal1 spacing marker, ``M1.e`` at (1649.30, 893.51), which was not
  looked at.
