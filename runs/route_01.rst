route-01: first clock tree, routing and GDS
===========================================

The back-end stages on the place-02 database (RTL of commit f1a83a4), variant
``backend_v2``: ``make cts route final gds`` with 6 threads. The sign-off command then
ran on the final database and GDS in groups, each with its own output folder, in place
of one whole run, to fit the session (``signoff run signoff/jember_warp.toml -D
variant=backend_v2 --only GROUP``).

.. image:: route_01.png

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree
     - leaf clusters of 8, root gate moved to the clk_px pin with a buf_16 behind it,
       one early tap for each SRAM; after repair with a 50 ps hold margin: setup
       -0.004 ns, hold +0.037 ns fast (placement parasitics)
   * - Global route
     - 0 overflow in 59 s with layer adjustments 0.8, 0.5, 0.3, 0.15, 0.1 on Metal1
       to Metal5 (0.65, 0.5, 0.15 overflowed by 144 at the mouth of pair 2's channel);
       setup -2.72 and hold -0.95 ns before repair, -0.33 and -0.55 after
   * - Antennas
     - 164 at global route to 0 (122 jumpers, 162 diodes); after detailed routing 26,
       then 2, then 0
   * - Detailed route
     - 0 violations after about 30 minutes (iterations: 23,795, 4,501, 3,562, 49, 1, 0)
   * - Final
     - 65,868 placed cells, utilization 60.2%, 4.31 m of signal wire, no signal on
       TopMetal1 or TopMetal2; GDS written

Sign-off groups
---------------

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
   * - lock, design, bench, coverage, gatesim
     - pass (gate simulation on the synthesized and the final netlist, 24 of 24)
   * - size, equiv, rtl, structure, crossings
     - pass (``rtl``: 18 of 28,163 points rest on 20,000 random cycles)
   * - placement, macros, grid, routing, antenna, power, ir
     - pass: 115.7 mW on the workload (50.7 mW in the SRAMs), static drop 0.145%
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - lvs
     - pass (10 of 10; the SRAMs are the kit's black boxes)
   * - drc
     - not finished in the session; the main front-end and back-end decks gave no
       marker, the well deck 4 (NW.b1), and five of six extra-rule parts none
   * - slack
     - fail: setup -1.82 ns (slow, func), hold -0.74 ns (slow), -0.27 ns (fast)
   * - clocks
     - fail: port-register skew 2.02 ns (limit 0.5), clock-pin slew 326 ps (limit 150)
   * - electrical
     - fail: 23 clock buffers at fanout 16, 48 pins over 300 fF, 34 over slew at slow

Lines from the command::

    fail setup/func/slow_1p08V_125C: -1.8205 ns (at least 0), u_weights.wt_chroma_row[0]$_DFF_P_/Q to u_filter.chroma_step_c5[0][8]$_DFF_P_/D; 52 of 17619 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.26727 ns (at least 0), fetch_rsp_data[16] to u_fill_engine.fill_beat_data[16]$_DFFE_PP_/D; 104 of 16928 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk_px: 2.0179 ns (at most 0.5), u_fill_engine.fill_beat_data[28]$_DFFE_PP_/CLK at 4.969, mean 2.951; 64 of 134 port registers over
    fail fanout/func/slow_1p08V_125C: 23 pins over; worst clkbuf_0__098161_/X 16 (at most 8)

Clock latency by group at the slow corner (``scripts/clock_report.tcl``, ns)::

    clock   group                    pins      min     mean      max     skew
    clk_px  channels                 1764    2.618    3.034    3.394    0.776
    clk_px  spine                     757    2.567    2.784    3.144    0.577
    clk_px  south band               5115    2.541    2.831    4.693    2.153
    clk_px  port registers            127    2.707    3.603    4.693    1.987
    clk_px  SRAM clock pins             8    1.757    2.275    2.823    1.066
    pclk    registers                 733    1.189    1.234    1.312    0.123

The idle run on the same layout (``signoff/jember_warp_idle.toml``, power only) gives
1.83 mW of standard-cell power against 65.0 mW on the workload, an idle ratio of 2.82%
(``scripts/idle_ratio``, limit 15%).

Diagnosis
---------

The logic, the layout and the power grid are clean; the misses are all in the clock
tree and in repair after routing. Clock-tree branch points that land on an SRAM are
legalized into the channel on the far side from their sinks, and no routing layer below
Metal5 crosses an SRAM, so those branches detour. The fetch-port registers on the west
edge get their clock up to 2 ns late, which breaks their hold against the port's zero
minimum delay and the port-skew bar, and the SRAM leads spread from 0.16 to 1.29 ns
instead of about 0.5. The clustering also left 23 buffers at a fanout of 16. The setup
miss is a single chroma weight net in the filter that was left with 3.4 ns of slew; no
repair ran after detailed routing.

The four NW.b1 markers lie at x = 792.5 to 795.1 um and 1,473.6 to 1,476.9 um, the
short edges of SRAMs in the upper pairs: the floorplan keeps a halo only on the pin
edges, so standard cells abut the SRAM's n-well at its ends.

Next
----

Give every SRAM edge a halo of a few um (the ends too), and rerun DRC to its end.

Build the tree with the SRAMs as walls (a trunk through the spine and one subtree per
column, buffers kept out of the SRAM rows), cap the clustering at 8 sinks, and add a
scripted ECO stage on the routed database: repair_design and hold repair with extracted
parasitics, incremental global and detailed routing.

Our own checks on the final database: ``make fourstate`` passes (every control output
known after both resets at their minimum lengths, clean root-gate edges during reset)
and ``make scan-shift`` passes on all eight chains (733 flops on pclk, 1,090 to 1,091 on
each clk_px chain) once flop outputs carry 50 ps in the simulation.

Whole run
---------

After the session above, the command ran once on the same databases with every check
and ``--record`` (``signoff run signoff/jember_warp.toml -D variant=backend_v2 --record
-j 6``, 36 minutes, most of it in DRC). Its figures are the first rows of
``runs/signoff.csv``. The verdict was SIGNOFF FAIL: 25 checks passed; slack, clocks,
electrical and drc failed as above and stood on the pending list; ``record`` failed
only because the pending row that said no whole run had been recorded was then stale,
and the row was removed. DRC finished this time: every deck passed except two NW.b1
markers, at (795.05, 1293.93) and (1474.41, 1293.93) um, the inner ends of the upper
SRAMs. Density was not checked by the command::

    OPEN  drc          3 of 4 items passed, 2173 s
            fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
    SIGNOFF FAIL jember_warp (not signed off): 25 passed; failed: record; open: drc, slack, clocks, electrical
