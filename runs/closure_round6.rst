Closure, sixth round: scan_en timed in the scan mode, handshake outputs from registers
======================================================================================

Release 1.2 (route-08, commit e4914ec) was signed off with two shortfalls at its ports:
no sign-off mode timed a change of ``scan_en``, and ``fetch_req_valid``,
``fetch_rsp_ready`` and ``m_axis_tvalid`` passed an AND with the reset input register
near the south pins, which gave ``m_axis_tvalid`` a clock to output of 6.758 ns at the
slow corner. This round reads both on route-08's database, changes the constraints,
the RTL and the flow, and judges the changes on trial t1 at placement and at the tree
stage, at six flow threads. The clean run that follows is route-09.

Reading route-08 with scan_en free in the scan mode
---------------------------------------------------

The shift mode's SDC with ``scan_en`` free at 25 MHz (func unchanged), read by the
sign-off command on route-08's final database (``signoff run ... --only
slack,clocks,electrical,sdc,constrained,exceptions``): all six groups pass. Timed
endpoints rise from 37,018 to 46,116. The clocks check now counts every scan flop as a
register on a port path in shift, 7,994 on ``clk_px`` and 733 on ``pclk``, and the
largest distance from the mean is 0.551 ns at slow (bar 1.2 ns in that mode); the
clock gates are not among them, so no ``[[timing.offset]]`` entry is needed.
Shift-mode lines of that run::

    port_skew/shift/slow_1p08V_125C/clk_px   0.55072 ns (at most 1.2), g_pair[0].u_bank_pair.stage_word[3][60]$_DFFE_PP_/CLK at 4.121, mean 3.57; 0 of 7994 port registers over
    port_skew/shift/fast_1p32V_m40C/clk_px   0.21179 ns (at most 1.2), ...; 0 of 7994 port registers over
    setup/shift/slow_1p08V_125C              18.276 ns (at least 0), rst_px_n to u_clock_ctrl.rst_px_q$_DFF_P_/D
    hold/shift/fast_1p32V_m40C               0.048751 ns (at least 0), ... to u_stepper.iss_addr_even[1]$_DFF_P_/SCD

``make scan-enable-report`` (new) on the same database, every scan-enable and
test-enable pin, worst per pin::

    distribution: 1674 buffers and inverters, 17 levels at most, 9130 loads (8727 scan-enable pins of scan flops, 371 test-enable pins of clock gates, 32 other)
    worst slew at a load: 1224.9 ps at _207853__clone2/SCE                     (slow; 720.5 typ, 415.4 fast)
    setup: 8727 flop endpoints timed from scan_en, worst slack 22.020 ns        (slow)
    setup: 371 gate endpoints timed from scan_en, worst slack 20.462 ns         (slow)
    hold: 8727 flop endpoints timed from scan_en, worst slack 0.274 ns          (fast)
    hold: 371 gate endpoints timed from scan_en, worst slack 0.598 ns           (fast)

The 32 other loads are the eight gates at the ``scan_out`` pins and 24 antenna diodes at
each corner's count. The 1.22 ns slew comes from an ``sg13g2_buf_1`` (``fanout17239``)
driving eight clock-gate test enables and 0.195 pF; its path from the pin runs through
12 ``sg13g2_buf_16`` with two or three loads each. Placement's fanout repair built this
net, and the tree stage's setup repair, which times ``scan_en`` at the functional
periods, then worked on it.

``make port-outputs`` (new) fails on route-08, as it should: each handshake output is
driven through the port buffer and a NOR gate whose other input is the reset register::

    MISS fetch_req_valid: no register found behind output181 (sg13g2_buf_4), _182942_ (sg13g2_nor2_1)
    MISS fetch_rsp_ready: no register found behind output182 (sg13g2_buf_4), _184290_ (sg13g2_nor2b_1)
    MISS m_axis_tvalid: no register found behind output201 (sg13g2_buf_4), _184396_ (sg13g2_nor2b_1)

``make port-clock-to-output`` (new) on route-08's views, clock to output at 10 fF, the
worse of rise and fall, slow / typ / fast in ns::

    fetch_req_valid against the 25 other fetch outputs: slow 5.412 outside [4.095, 4.201]; typ 3.311 outside [2.585, 2.648]; fast 2.174 outside [1.748, 1.784]
    fetch_rsp_ready against the 25 other fetch outputs: slow 5.421 outside [4.095, 4.201]; typ 3.310 outside [2.585, 2.648]; fast 2.186 outside [1.748, 1.784]
    m_axis_tvalid against the 18 other stream outputs: slow 6.769 outside [4.026, 4.803]; typ 4.051 outside [2.526, 2.976]; fast 2.603 outside [1.705, 1.971]

The integration notes gave 6.758 ns for ``m_axis_tvalid`` at slow; that figure was read
at another load, and this script's 6.769 ns at 10 fF is the one compared from here on.

Changes
-------

RTL (commit 5508501)
   Each handshake output comes from a port register of its own, which takes the inner
   register's next value ANDed with ``rst_px_n``. The inner registers stay as they were
   for the units' logic. Specification, Resets, gives the argument that the cycle
   behaviour is release 1.2's; ``a_fetch_req_valid``, ``a_fetch_rsp_ready`` and
   ``a_port_valid`` check it, and ``scripts/port_register_faults`` shows each failing
   on a seeded fault (4 faults, each caught by its assertion in ``+test=resets``; a
   fault that changes nothing is reported as not caught). The locked bench passes
   unchanged: ``signoff run ... --only design,bench,coverage,mutants`` gives 16 of 16
   bench items, lines 99.8% and branches 99.5%, mutants 30 of 30 and 20 of 20. A first
   form of the assertions, checked at every ``clk_px`` edge, failed in the command's
   ``+test=resets`` run, which starts from random values without the bench's
   ``$assertoff``; they are now checked from the second edge of the gated clock, after
   which the equality holds from any start.
Constraints (commit b014585)
   The shift mode leaves ``scan_en`` free; func keeps it at 0. The reason for
   ``rst_px_n``'s half-period budget now names the four registers it feeds.
Flow (commits a20af2f, 286efe3)
   The tree stage builds the ``scan_en`` distribution by position
   (``flow/scan_enable_tree.tcl``; specification, Scan and modes). The placement stage
   gives the three handshake registers the first column of their rows.

Trial t1
--------

A copy of the work tree at each attempt, synthesis to the tree stage. The first attempt
took the handshake registers in order of name with the rest: they stood 197 um
(``fetch_req_valid``), 169 um (``fetch_rsp_ready``) and 55 um (``m_axis_tvalid``) from
their pins, against 15 um for the fetch address registers, so they now take the first
column. The second attempt stopped in the tree stage: placement's repair had put two
buffers on ``scan_en``'s own net, and the script expected one; it now takes out every
buffer behind the port and puts a new port buffer at the pin. The third attempt, on the
tree of commit 286efe3 (the clean run's commit a529318 differs only in documents),
reached the tree stage.

Placement and tree, trial t1 (third attempt) against route-08, flow reports at slow
(hold at fast for the tree)::

                                         t1        route-08
    placement, worst setup (ideal)       -0.082    -0.397 ns
    tree, worst setup (slow)             +0.144    +0.056 ns
    tree, worst hold (slow / fast)       +0.131 / +0.042    +0.118 / +0.041 ns
    hold cells inserted at the tree      280       265
    clk_px port registers (tree)         117, skew 0.236, 0.138 from the mean    115, 0.196, 0.099 ns

The placement figures depend on the new netlist's global placement as much as on the
changes; the worst paths are the predictor's ``predict_lookup_select`` in both.

The new paths at the tree stage (func, slow, placement estimates)::

    rst_px_n -> u_fill_engine.port_rsp_ready/D   setup slack 0.645 ns, register 1,592 um from the rst_px_n pin
    rst_px_n -> u_fill_engine.port_req_valid/D   setup slack 0.688 ns, 1,617 um
    rst_px_n -> u_output.m_axis_tvalid/D         setup slack 0.707 ns, 1,797 um
    rst_px_n -> u_clock_ctrl.rst_px_q/D          setup slack 1.628 ns, 643 um
    fetch_req_valid from its register 73 um from the pin, fetch_rsp_ready 45 um, m_axis_tvalid 30 um

So ``rst_px_n``'s half-period budget holds at the west and east edges with about
0.65 ns to spare on estimates. ``scan_en`` at the tree stage, read with the scan mode's
SDC on placement estimates (the report script with the SPEF replaced by estimates)::

    distribution: 1319 buffers and inverters, 10 levels at most, 9110 loads (8730 scan-enable pins, 372 test-enable pins, 8 other)
    worst slew at a load: 256.5 ps (slow), 116.1 ps (fast)
    hold: 8730 flop endpoints, worst slack 0.253 ns (fast); 372 gate endpoints, 0.529 ns (fast)

The tree stage's own setup repair (flow constraints) now starts at -8.461 ns with 267
violating endpoints, the worst on a cloned clock gate's enable (``GATE``); after the
hold repair and the second setup pass it ends at -0.151 ns on ``scan_out[7]``, a path
that only the flow's constraints time at 7.52 ns. Route-08's started at -5.701 ns with
3,533 violating endpoints, the worst on a test enable, and ended at -0.143 ns on the
root gate's test enable. The hold repair ends at +0.051 and +0.050 ns. The trial was not routed; the clean run route-09 is the first routed
database of this round.

.. image:: closure_round6.png
   :width: 100%

Trial t1 (third attempt) after placement.
