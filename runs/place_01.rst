place-01: first placement of the full design
============================================

The first run of the whole RTL through synthesis, scan insertion, the designed
floorplan, the power grid, global placement with the chains stitched by location and
detailed placement (``make place``, 6 threads, seed 42). The RTL is that of commit
ed718c9, which has the two-pixel predictor.

.. image:: place_01.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Logic cells (no buffers, no ties)
     - 53,836: 8,527 flops, 312 clock gates, 44,997 combinational
   * - Placed cells
     - 62,788, of which 7,680 repair buffers and 1,273 tie cells (fanout 8)
   * - Core
     - 2,267.5 x 1,413.7 um (1.604:1), utilization 54.0% (56.1% with buffers)
   * - Channel density, pairs 0 to 3
     - 34.9%, 35.7%, 39.4%, 37.2% (limit 70%)
   * - Scan chains
     - 8: pclk 1,053 flops, clk_px 7 chains of 1,067 to 1,068
   * - Setup, slow corner
     - WNS -1.432 ns, TNS -99.4 ns, 122 failing endpoints
   * - Hold, fast corner
     - WNS -0.246 ns (SRAM data and address inputs, before the clock tree)

The report's worst endpoints (``3_place_endpoints_slow.rpt``)::

    u_predictor.lead_q[11]/D                     6.91    8.35   -1.43 (VIOLATED)
    u_predictor.predict_lookup_tag[20]/D         6.93    8.16   -1.23 (VIOLATED)
    u_predictor.head[70]/D                       6.90    8.08   -1.18 (VIOLATED)
    u_fill_engine.fetch_rsp_ready/D              6.92    7.35   -0.42 (VIOLATED)
    u_fill_engine.request_tag[9]/D               6.81    7.18   -0.37 (VIOLATED)
    u_stepper.head_valid/D                       6.91    7.04   -0.13 (VIOLATED)

Diagnosis
---------

All 122 setup misses are in the front end. In the predictor one cycle runs from the
lookup index register through 2.6 ns of fanout buffers into the four 32-entry tag
sub-arrays, the tag compare, the pair and advance decision of the two-pixel step, and
on into the next lookup registers and the lead counter, about 35 cells. The fill
engine's pending search into the request register misses by 0.42 ns. The data path,
the SRAM read stage and the ports meet timing. The hold misses are the SRAM input
holds that the clock plan covers by clocking the SRAMs early.

The logic is 1.68 times the planned 32,000 cells. The filter's multipliers (the kit
has no full adder) and the front end's tag array and pending search take most of it.

Fix
---

In the RTL, not the back end. The predictor builds each pixel pair's tile window from
registers ahead of the decision and prepares its lead for a step of 0, 1 or 2; both
walkers keep a one-hot slot select for the tag reads; the fill engine counts fills in
flight as a thermometer code. Run place-02 measures the result.
