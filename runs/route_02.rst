route-02: die at 1.6:1, designed clock tree, post-route repair
================================================================

The whole back end again on the frozen RTL (commit f1a83a4), variant ``base``, from the
floorplan on: ``make place`` and ``make gds`` with 6 threads, then one whole sign-off run
with ``--record`` (``signoff run signoff/jember_warp.toml -D variant=base --record -j 8``,
27 minutes of DRC in about 32 minutes in all). The flow now has a global-route stage of its
own, read before detailed routing, and an ECO stage that repairs the routed database on
extracted parasitics. The verdict is SIGNOFF FAIL only because the pending row for DRC
was stale; with that row removed, what fails is slack, clocks and electrical, each on
the pending list with the figures below.

.. image:: route_02.png

What changed since route-01
---------------------------

- The die, not the core, is 1.6:1 (2,276.00 x 1,422.38 um), and each SRAM's inner end
  keeps 5 um clear of rows, which removes the NW.b1 markers.
- Every fine clock gate moves to its registers before the tree and next to the
  buffers it drives after it. In route-01 one gate drove 0.23 pF with 1.4 ns of slew
  and made the fetch-port registers 1.7 ns late.
- Buffers that the tree builder left at 16 loads get twins (23 of them), so the
  fanout limit of 8 holds on the tree.
- Each clock net that reaches into a channel from outside gets a buffer at the
  channel's mouth (69 buffers). Without them, channels 2 and 3 came out up to 1.2 ns
  later at global route than at placement, because no vertical layer crosses an SRAM.
- The SRAM clock buffers take their tap from their own channel.
- The ECO stage runs two rounds of repair_design and setup and hold repair on
  extracted parasitics (capacitance scaled by 1.12 for slow and 0.88 for fast),
  places only new and resized cells, reroutes the changed nets incrementally and
  repairs antennas. Setup repair keeps every buffer, since removing one on a routed
  database stopped the incremental global route (GRT-0703) in a trial on the same
  tree.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - utilization 54.2% without buffers and 55.9% with them; setup +0.008 ns,
       hold -0.581 ns slow before the tree (SRAM inputs)
   * - Clock tree
     - 280 gates moved, 23 twins, 69 mouth buffers; after repair with a 50 ps hold
       margin, setup -0.227 ns (one gating check), hold +0.026 ns slow and +0.036 ns
       fast, on placement estimates
   * - Global route
     - 0 overflow (Metal2 45.8%, Metal3 50.2%); setup -1.165 ns and hold -0.200 ns
       on routed estimates, -1.313 and -0.178 after repair (TNS -41.6 to -5.7 ns);
       87 jumpers and 77 diodes
   * - Detailed route
     - 24,222 violations in the first pass to 0 in 17 minutes; 17 antenna nets,
       then 0 after the repair rounds
   * - ECO, round 1
     - on extraction: setup -1.783 ns, hold -0.111 ns, 53 slew, 50 capacitance and
       14 fanout misses; 240 cells changed, 376 nets rerouted, 0 router violations;
       routed again: setup -0.255 ns, hold +0.022 ns
   * - ECO, round 2
     - 28 cells changed, 65 nets rerouted, 0 router violations, 0 antennas;
       setup -0.120 ns, hold +0.024 ns, no slew or capacitance miss
   * - Final
     - utilization 60%, 4.33 m of signal wire, nothing on TopMetal1 or TopMetal2;
       GDS and hand-off views written

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - route-01
     - route-02
   * - setup, slow
     - -1.820 ns, 52 endpoints
     - -0.071 ns, 2 endpoints
   * - hold, slow / typical / fast
     - -0.740 / -0.440 / -0.267 ns
     - +0.077 / +0.024 / +0.024 ns
   * - port-register skew, slow
     - 2.018 ns
     - 1.016 ns (limit 0.5)
   * - clock-pin slew, typical
     - 326 ps on 3 pins
     - 306 ps on 94 pins (limit 150)
   * - slew, capacitance, fanout
     - 34, 48 and 23 misses
     - none
   * - port buffers
     - scan_out[7:0] unbuffered
     - unchanged
   * - DRC
     - 2 NW.b1
     - clean
   * - LVS, IR drop, power
     - pass, 0.145%, 115.7 mW
     - pass, 0.159%, 117.1 mW (50.6 mW in the SRAMs)

Lines from the command::

    fail setup/func/slow_1p08V_125C: -0.071293 ns (at least 0), u_predictor.predict_lookup_tag[40]$_DFFE_PP_/Q to _198165_/GATE; 2 of 17619 endpoints miss, by 0.1016 ns in all
    fail port_skew/func/slow_1p08V_125C/clk_px: 1.0159 ns (at most 0.5), u_fill_engine.fill_beat_data[40]$_DFFE_PP_/CLK at 4.513, mean 3.497; 72 of 134 port registers over
    fail slew/func/typ_1p20V_25C: 305.62 ps (at most 150), g_pair[2].u_bank_pair.word_even[13]$_DFF_P_/CLK; 94 of 8369 pins over
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

The worst hold paths, from the command's reports (``timing/func/CORNER/hold.rpt``)::

    fast: g_pair[2].u_bank_pair.word_even[20]$_DFF_P_ to g_pair[2].u_bank_pair.stage_word[2][30]$_DFFE_PP_, slack 0.0237 ns
    slow: g_pair[2].u_bank_pair.word_even[42]$_DFF_P_ to g_pair[2].u_bank_pair.stage_word[2][44]$_DFFE_PP_, slack 0.0772 ns

The DRC summary of the same run::

    FAIL  drc          3 of 4 items passed, 1606 s
            fail pending/*: nothing fails under the pending row jember_warp:drc: remove the row

Clock latency by group at the slow corner, on the final database with nominal
extraction (``scripts/clock_report.tcl``, ns)::

    clock   group                    pins      min     mean      max     skew
    clk_px  channels                 1764    3.180    3.837    4.558    1.378
    clk_px  spine                     757    3.062    3.269    3.866    0.803
    clk_px  south band               5115    2.872    3.280    4.317    1.445
    clk_px  port registers            127    3.224    3.730    4.317    1.094
    clk_px  SRAM clock pins             8    3.171    3.302    3.454    0.283
    pclk    registers                 733    1.270    1.329    1.388    0.117

Our own checks on the final database: ``make fourstate`` and ``make scan-shift`` pass
(all eight chains, 733 flops on ``pclk`` and 1,090 to 1,091 on each ``clk_px`` chain).
The idle run (``signoff/jember_warp_idle.toml``, power only) gives 1.96 mW of
standard-cell power against 66.5 mW on the workload, an idle ratio of 2.95%
(``scripts/idle_ratio``, limit 15%).

Diagnosis
---------

Hold and the electrical limits are closed by the ECO stage, and the layout is clean.
What is left comes from the tree's shape. The mouth buffers sit at the spine end of
each channel and drive loads up to 785 um away, which gives the 306 ps of clock slew
in the channels and makes every register behind a mouth later than the mean. The
fetch-port capture registers (``fill_beat_data``) hang on a subtree with a branch
buffer inside channel 2 (seen in the same tree on placement estimates), so their clock
passes a mouth and reaches them about 1 ns after the mean, against a bar of 0.5 ns.
The setup miss is a long enable path into one clock gate, which is clocked at 2.58 ns
against 3.35 ns at its launching register.

Next
----

Put each mouth buffer at the middle of its loads inside the channel, as a buf_16, so
that the wire through the mouth is driven by the tree above and the channel wire is
short. Keep the fetch-port registers out of the channels with a region beside the
west pins, or give their branch its own tap near the register mean. Give the scan
outputs a port buffer in the stitching stage. A third ECO round or a gate clocked with
its registers closes the last 71 ps.
