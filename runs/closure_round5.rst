Closure, fifth round: hold cells at their cause, the tree's own slew, area and power
===================================================================================

Release 1.1 (route-07) met every target of the sign-off command, and carried more than
it needed: 1,617 hold cells on its final database against the 975 of the area table,
366 cell outputs without a load, and up to 333 ps on the clock tree's own pins. This
round finds the cause of each on route-07's databases, changes the synthesis script and
the tree stage, and judges the changes on trials at the tree stage, at global routing
and, for the last one, through a whole ``make signoff``. Every trial ran at six flow
threads from a work tree of the commit named, with the working changes of the time.

Figures from our own scripts: ``make hold-classes`` (hold cells by the class of path
that they serve), ``make power-split`` (standard-cell power of the workload at typical by
class of cell, with the sign-off run's own activity), ``make unloaded-outputs``,
``make check-tree-slew`` and ``make check-sram-hold``. The trials at the tree stage were
compared by a proxy power, OpenSTA's ``report_power`` with a default activity of 0.1 on
placement estimates, since the workload's activity exists only after a sign-off run.

Hold cells of route-07, by class
--------------------------------

``make hold-classes`` on route-07's tree database (``4_cts.odb``): each hold cell is
followed to the first pins past it, the cells are taken out in a session of their own,
and each such pin's worst hold path is timed without them at both corners (flow
constraints, placement estimates, medians in ns)::

    class                         cells  ends |   skew   data   hold  slack (slow) |   skew   data   hold  slack (fast)
    SRAM A_DIN                      899   899 | -0.140  0.511  0.960 -0.109        | -0.104  0.206  0.379 -0.005
    scan shift, one group           410   487 |  0.548  0.351 -0.250  0.176        |  0.266  0.144 -0.097 -0.002
    input port                       82    82 |  0.289  0.131 -0.220  0.012        |  0.106  0.053 -0.092 -0.009
    register, one group              61    71 |  0.637  0.458 -0.275  0.212        |  0.312  0.186 -0.104 -0.013
    scan shift, between groups       13    14 |  0.570  0.452 -0.288  0.214        |  0.289  0.180 -0.104 -0.025
    register, between groups          7     8 |  0.642  0.596 -0.300  0.359        |  0.409  0.231 -0.108 -0.047
    all                            1472  1561

Skew is the capture clock less the launch clock, data the launch clock to the data's
arrival, and hold the library's hold time. A pin that a cell feeds inside a path (a
multiplexer input in front of ``A_DIN``) is classed by the path's end. The tree
database holds 1,472 of route-07's cells. Global routing added 82 and the post-route
repair 63, so the final database has 1,617 (``make check-sram-hold`` on it).

SRAM write data, 899 cells (61%)
   The SRAM's inputs need 0.96 ns of hold at slow and 0.38 ns at fast. The tree put
   each SRAM clock 0.5 ns ahead of its channel's mean, but the staging registers that
   launch the write data are early within their channel, and they came only 0.14 ns
   after the SRAM clock. With 0.51 ns of data path, every write-data pin missed. The
   tree stage now clocks each SRAM for its own inputs: it reads their hold slack at
   both corners with the buffer on a first tap, and moves the buffer to the tap that
   gives the missing lead (0.08 ns of slack before repair is the aim).
Scan shift, 423 cells (29%)
   Neighbours on a chain, stitched by position before the tree exists, hung on distant
   leaves: 0.55 ns of skew at slow, and the derates act on every stage below the point
   where the two branches part. After the tree, each chain is walked again: the next
   flop is taken from the next 64 of the old order, preferring one whose clock, with
   the derates below the common point, comes at most 0.1 ns after the current one at
   fast, and then the closest. Chains keep their flops, their ends and their lengths.
   Tried on t14's tree without its hold cells: a window of 8 left 246 scan inputs under
   0.05 ns of hold slack at fast (from 480) for 52 mm more scan wire, 16 left 206, 32
   left 156 and 64 left 95 for 39 mm more (the whole design has 4.6 m of wire).
Input ports and registers, 163 cells
   Port registers come up to 0.3 ns after the mean at slow (input ports), and registers
   of one group up to 0.64 ns apart. The band's spread (0.75 ns in route-07) is their
   cause. It was not changed in this round.

The tree's own pins
-------------------

``make check-tree-slew`` on route-07's final database fails (slow and typical, both
modes)::

    MISS tree slew slow func: 15463 pins read, worst 333.3 ps at clkbuf_0_pclk/A, limit 200 ps, 75 over
    MISS tree slew typ func: 15463 pins read, worst 211.9 ps at clkbuf_0_pclk/A, limit 200 ps, 1 over
    PASS tree slew fast func: 15463 pins read, worst 141.2 ps at clkbuf_0_pclk/A, limit 200 ps, 0 over

The three ``pclk`` misses are the port's net: the constraints' ``sg13g2_buf_4`` drives
0.9 mm of wire to the tree's root buffer at (1668, 291) um. The 72 ``clk_px`` misses are
24 fine gates, each driving a subtree root and its twin, two ``sg13g2_buf_16`` inputs
(271 ps at most). The tree stage now puts a buffer at a clock pin whose first loads lie
more than 60 um away, with a repeater halfway to any load beyond 400 um, and gives each
gate that drives several buffers an ``sg13g2_buf_8`` of its own. The check also fails,
as "cannot run", without a SPEF and without the clock-path limit in the constraints.

Cells without a load
--------------------

``make unloaded-outputs`` on route-07's final database: 366 of 66,397 standard-cell
outputs drive nothing (inv_1 147, nor2_1 129, nor3_1 32, o21ai_1 19, and2_1 18,
a21o_1 12, inv_2 5, nor2b_1 3, a21oi_1 1), all in the walkers' prefix adders. They are
also the 366 drivers without parasitics in the hand-off SPEF. ABC drives every net with
a ``keep`` attribute, read or not. A first attempt (trial t14) kept only the carries
that are read and left the propagate terms free. The placed netlist still had 200
outputs without a load, since ABC drove the kept nets from inverters of its own and the
readers took the other polarity. The synthesis script now drops the attribute right
after ABC, so that the stock cleanup removes those cells and the cones behind them.
The RTL is unchanged. Trial t17's netlist has 583 logic cells fewer than route-07's and
none added, so every walker path runs through the same gates as before, with fewer
loads. Its placed database has no output without a load.

Power of route-07
-----------------

``make power-split`` on route-07, the workload at typical (its total equals the
command's figure, 74.564 mW)::

    class            cells   area um2    total mW   share
    clock tree       3,363    123,475      29.709   39.8%
    registers        8,727    554,395      27.417   36.8%
    hold cells       1,617     26,405       0.356    0.5%
    other logic     52,690    494,814      17.081   22.9%
    tie and antenna  1,414     10,052       0.000
    standard cells  67,811  1,209,142      74.564

The hold cells cost area, not power. The tree is 40% of the power, and 1,838 of its
buffers were ``sg13g2_buf_16``, among them 244 delay buffers in chains of the tree
builder and 32 ahead of the clock control registers. Two steps were added at the tree
stage: a link of a delay chain that drives only the next link beside it moves down to
``sg13g2_buf_4`` (a stage that drives an equal stage has the same delay at any size),
and each leaf buffer whose registers see less than 70 ps at slow moves down a size.

Trials at the tree stage
------------------------

All from route-07's flow with the changes named; hold cells are those of the tree
stage, tree pins the worst pin of either tree at slow and latency the mean of the
``clk_px`` registers at slow, both on placement estimates (the stage's clock report).

.. list-table::
   :header-rows: 1

   * - Trial
     - Changes tried
     - Hold cells
     - Tree pins
     - Mean latency
     - Result
   * - route-07
     - none
     - 1,472
     - 507 ps
     - 3.55 ns
     - reference
   * - t14
     - RTL adder with free propagate terms, SRAM taps by hold, fine gates' loads sized down
     - 626
     - 466 ps
     - 3.77 ns
     - gates' loads sized down to ``buf_4`` could no longer drive their subtrees; 200
       outputs without a load remained
   * - t16
     - a buffer behind gates with twins in place of the down-sizing
     - 628
     - 387 ps
     - 3.76 ns
     - gate outputs fixed
   * - t17
     - adder back as in route-07, keep released after ABC; delay chains sized down
     - 726
     - 320 ps
     - 3.72 ns
     - no output without a load; placed setup -0.397 ns (route-07: -0.723)
   * - t18
     - every clock buffer sized down twice where slew allowed, buffers over 200 um from
       their loads moved to them, scan reorder
     - (stopped)
     - (stopped)
     - 5.33 ns
     - 1.5 ns more latency; the stage stopped with EST-0104 at repair, since the
       reorder left the parasitics stale
   * - t20 / t21
     - sizing once at leaves only (t20) or not at all (t21), far buffers moved
     - 302 / 282
     - 556 ps
     - 4.44 ns
     - the far-buffer rule moved the root gate's buffer 350 um from the gate (556 ps)
       and added 0.75 ns of latency; t20's proxy tree power 56.3 mW against 71.0
   * - t22
     - t20 without the far-buffer rule
     - 265
     - 245 ps
     - 3.71 ns
     - taken to sign-off

Trial t22 through sign-off
--------------------------

t22 is one ``make signoff`` call in a work tree whose flow, scripts and constraints equal
commit fa8cc47, on trial t17's placed database (same synthesis and placement as a fresh
run of that commit, which the stamps confirmed by running only the tree and later
stages). It started at 19:00 and ended at 20:58 with make's exit status 0. It is a
trial: it did not start from an empty build folder, and it does not replace a clean run.

.. image:: closure_round5.png

The final database of t22 (``6_final_base.png`` of the final stage, colors reduced to
256).

Lines from the command::

    PASS  electrical   19 of 19 items passed, 79 s
    PASS  slack        30 of 30 items passed, 81 s
    PASS  clocks       16 of 16 items passed, 160 s
    PASS  lvs          10 of 10 items passed, 578 s
    PASS  drc          3 of 3 items passed, 1787 s
    figures: ... cell_area_um2=1.1532e+06 wire_length_um=4.5635e+06 power_mw=121.72 setup_slack_ns=0.086766 hold_slack_ns=0.048751 ...
    SIGNOFF PASS jember_warp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own steps of the same make call::

    FOURSTATE PASS
    SCAN SHIFT PASS                      (733 and 7 x 1,142 flops)
    FIGURE idle_ratio_pct 1.99
    views readback: timing passed        (func and shift at slow and fast, +0.00 ps)
    PASS tree slew slow func: 15614 pins read, worst 168.0 ps at clkbuf_0__102536_/A, limit 200 ps, 0 over
    PASS tree slew typ func: 15614 pins read, worst 127.7 ps at clock_leaf_121/A, limit 200 ps, 0 over
    PASS tree slew fast func: 15614 pins read, worst 105.1 ps at clock_leaf_121/A, limit 200 ps, 0 over
    PASS cells: 326 hold cells (budget 975): 0 in front of SRAM inputs, 87 at channel registers, 239 at band registers
    unloaded outputs: 0 of 64473 standard-cell outputs

The shift-mode lines of the tree slew check equal the func ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-07
     - t22
   * - Setup, func, slow
     - +0.092 ns
     - +0.087 ns
   * - Hold, func, slow / typ / fast
     - +0.092 / +0.075 / +0.049 ns
     - +0.109 / +0.076 / +0.049 ns
   * - Hold cells, final database (tree, global routing, post-route repair)
     - 1,617 (1,472 + 82 + 63)
     - 326 (265 at the tree)
   * - Worst tree pin slew, slow / typ / fast (final, extracted)
     - 333 / 212 / 141 ps
     - 168 / 128 / 105 ps
   * - Clock-pin slew, typical
     - 70.1 ps
     - 82.1 ps (limit 150)
   * - Port-register skew, slow, ``clk_px`` / ``pclk``
     - 0.153 / 0.115 ns
     - 0.144 / 0.196 ns
   * - Cell outputs without a load
     - 366
     - 0
   * - Standard-cell power, workload at typical
     - 74.56 mW
     - 71.11 mW
   * - of it clock tree / registers / hold cells / other logic
     - 29.71 / 27.42 / 0.36 / 17.08 mW
     - 26.43 / 27.49 / 0.24 / 16.95 mW
   * - Standard-cell area
     - 1,209,142 um2
     - 1,153,169 um2
   * - of it clock tree / hold cells
     - 123,475 / 26,405 um2
     - 94,514 / 5,258 um2
   * - Power, design (SRAMs from their Liberty)
     - 125.17 mW
     - 121.72 mW
   * - Idle ratio
     - 2.78%
     - 1.99%
   * - Logic cells (the command's count, buffers and ties aside)
     - 54,923
     - 54,340
   * - Wire length
     - 4.556 m
     - 4.564 m
   * - Throughput, 30 / 0 / 45 / 60 / 90 degrees; hit latency
     - 949 / 954 / 944 / 939 / 906; 11
     - 949 / 954 / 944 / 939 / 906; 11

Worst setup at slow: ``u_predictor.predict_head_index[16]`` to
``u_predictor.u_status.request_slot[2]``. Worst hold at fast:
``g_pair[2].u_bank_pair.stage_word[2][58]`` to the scan input of
``u_stepper.iss_addr_even[1]``. The worst hold at slow and typical is now on the SRAM
write data (+0.109 and +0.076 ns), which carries no hold cell. IR drop 0.105% on VDD and
0.118% on VSS, worst capacitance 54.97 of 64 fF (an SRAM output), fanout at most 8.

The hold cells that remain are those of the input ports, of registers inside the band
and of scan paths between distant leaves (the tree-stage table):

::

    class                         cells  ends |   skew   data   hold  slack (slow) |   skew   data   hold  slack (fast)
    scan shift, one group            82    82 |  0.629  0.452 -0.277  0.155        |  0.298  0.178 -0.103 -0.022
    input port                       77    77 |  0.261  0.129 -0.220  0.038        |  0.114  0.052 -0.092 -0.020
    register, one group              65    71 |  0.635  0.524 -0.274  0.188        |  0.366  0.209 -0.104 -0.023
    register, between groups         32    35 |  0.367  0.512 -0.307  0.468        |  0.270  0.199 -0.109  0.017
    scan shift, between groups        8     8 |  0.529  0.507 -0.310  0.201        |  0.328  0.199 -0.108 -0.048
    SRAM A_DIN                        1     1 | -0.348  0.496  0.968  0.110        | -0.137  0.200  0.381  0.039
    all                             265   274

Noticed and left
----------------

- The band's spread grew from 0.75 ns to 0.93 ns at slow on placement estimates with
  the smaller leaf buffers, and the clock-pin slew at typical from 70 to 82 ps. Both
  are inside their bars; the spread is now the cause of most remaining hold cells.
- The SRAM inputs' setup fell with the earlier clock; before repair, the tightest SRAM
  (pair 1, odd) kept 0.44 ns at slow.
- The port registers of ``pclk`` are 0.196 ns from their mean at slow (route-07 0.115),
  against 0.6 ns.
- One antenna diode hangs on a clock net; the tree check reads its pin with the rest.
- The flow's own timing of ``scan_en`` into the root gate's test enable (flow
  constraints only, where ``scan_en`` is free) stays negative at the tree stage, as in
  route-07; the sign-off modes hold ``scan_en`` constant.
- Signal nets at eight loads, the kit's limit, antenna diodes not counted: 4,232 in
  route-07 and 4,208 in t22 (a count on the final database, done by hand in a session of
  ours). They meet the limit. A margin on an integer count is not customary, and the
  line is off the open list.
