Closure, third round: trials t6 to t13
======================================

Trials on the way from route-05 to the next clean run. Each was built from a fresh clone
of the commit named, variant ``base``, six flow threads, and taken through global route
at most. Timing is at the slow corner in ``func``. Placement figures use ideal clocks and
come before any timing repair. After the tree they are on placement estimates in the
stage's own timing session (``4_2_timing_slow.log``), and "global route" figures are on
routed estimates inside the global-route stage.

Setup: the heads' lookups (slack, attempt 1 of a new approach)
--------------------------------------------------------------

route-05 missed setup by 0.583 ns on the predictor's head loop, from the tag registers
through the tag read, the compare, ``ready`` and ``take`` into about 200 head registers,
and by 0.114 ns on the stepper's issue. The three earlier attempts all changed how
``take`` reached its registers. This one takes the tag read out of the decision cycle
(Head lookups in the specification, design review R19). Each step was judged at
placement of a fresh trial and the next cause fixed before going on.

.. list-table::
   :header-rows: 1
   :widths: 8 12 44 36

   * - Trial
     - Commit
     - Change
     - Worst setup, and where
   * - t6
     - 628049f
     - Lookup state registered for the next head, request compared in the decision
       cycle, stepper lookup stage
     - placement -0.57 ns at ``u_predictor.u_status.state_q``, from ``head_pair``
       through the step-size select of the candidate (1.8 ns of buffering) and its tag
       read
   * - t7
     - 46de389
     - Candidate position one-hot in registers
     - placement -0.73 ns at ``candidate_position``, from ``request_key`` through the
       request compare, ``take`` and the position arithmetic; -0.63 ns through the
       candidate's select and tag read
   * - t8
     - 4f9f9ff
     - Request compare registered from the request register's next contents;
       compare-first tag match in the predictor's lookup
     - placement -0.44 ns on the walkers' sums, head state -0.07 ns
   * - t9
     - a4e1649
     - t8 with wire RC fitted to extraction (next section)
     - placement -0.70 ns; after the tree -0.37 ns at ``state_q`` (candidate select
       through weak buffers) and -0.36 ns on the walkers' carry-select sums; global
       route -1.337 ns before repair, -0.201 ns after
   * - t10
     - 9096385
     - Candidate copied into registers with its selects; sums as a prefix function
     - placement -0.64 ns on ``u_walk.pix_x``: synthesis folded the prefix function
       into a 35-gate ripple chain
   * - t11
     - fc9b974
     - Prefix adders with their levels kept as nets
     - placement -1.07 ns at ``u_predictor.window_queue`` (the window function, see
       below)

The head state paths went from -0.57 ns at t6's placement to -0.07 ns at t8's, and no
longer appear among t11's worst placed endpoints. ``take`` now comes from registers
alone. Two more causes were then fixed without a trial of their own, from t11's tree
and the first placement of a clean start at 13299b1: the compare-first match put 32
loads on each bit of the looked-up tag (-0.36 ns after t11's tree), so the lookup reads
with its registered select again, and the candidate copy waited for the lead arithmetic
of the next step size (-0.94 ns at that placement), so it is made at a guessed position
and marked fresh when the guess was wrong (commit 6d2281c). After t11's tree, 68 of 123
rebuffer cells drove only another rebuffer, 17 of them in a row on a queue path; the
tree and global-route stages now remove such chains after their setup repair, which
took the tree database's TNS from -7.48 to -4.30 ns.

Bench figures before (RTL of route-05, commit 1ebd14a) and after (commit 6d2281c),
pixels per 1000 cycles, all from ``make bench``:

.. list-table::
   :header-rows: 1

   * - Run
     - 0 degrees
     - 30 degrees (workload)
     - 45 degrees
     - 60 degrees
     - 90 degrees
     - Hit latency
   * - Before
     - 954
     - 949
     - 944
     - 941
     - 908
     - 11
   * - After
     - 954
     - 949
     - 944
     - 939
     - 906
     - 11

The stepper's lookup stage sits ahead of C0, so the hit latency stays at 11 cycles. The
predictor loses a cycle only on a fresh copy, which shows at 60 and 90 degrees.

The estimate-to-extraction gap (item 2)
---------------------------------------

In route-05 the worst setup on routed estimates after the global-route repair was
-0.209 ns, and the ECO stage's first extraction gave -2.316 ns. We repeated that
extraction on route-05's ``5_route.odb`` (same rules, corner and SPEF order; it matches
the ECO log exactly) and timed the 20 worst endpoints, path by path, against the same
pins on ``5_1_grt.odb`` with global-route estimates. Summed over the 20 paths the loss
is 33.6 ns: 59% on the data path, 37% in clock skew and 4% in setup time. Routed
lengths came out 2 to 7% shorter than the global-route lengths, so detours play no
part. The sign-off SPEF of route-05 equals this extraction net by net.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 10 10 20

   * - Endpoint
     - Estimate (ns)
     - Extracted (ns)
     - Data delta
     - Skew delta
     - With fitted RC (ns)
   * - ``g_pair[1]`` ``stage_word[0][6]/D``
     - 0.331
     - -2.317
     - +1.45
     - +1.16
     - -1.774
   * - ``g_pair[1]`` ``stage_word[3][6]/D``
     - 0.376
     - -2.192
     - +1.45
     - +1.08
     - -1.730
   * - ``_197427_/GATE`` (fill engine gate)
     - 1.247
     - -1.523
     - +1.48
     - +1.05
     - -0.684
   * - ``g_pair[1]`` ``pair_chroma[15]/D``
     - 1.423
     - -0.959
     - +2.34
     - -0.17
     - -0.365
   * - ``_197484__clone24/GATE`` (stepper head)
     - -0.140
     - -0.815
     - +0.23
     - +0.44
     - -0.977
   * - ``u_predictor.room/D``
     - 0.141
     - -0.729
     - +0.88
     - -0.01
     - -0.427

The difference enters in the layer capacitance. The kit's wire RC gives Metal5
0.086 fF/um, about its ground part alone, and route-05's extraction gives 0.205 fF/um
per routed um at the slow corner, where Metal5 carries the grid straps and the long
routes. The other layers agree within about 10%. Every path that lost most routes its
worst stage mostly on Metal5 (69 to 88% of the net), and long nets extracted at 1.99
times their estimate at the 90th percentile. Weak drivers on such nets then ran past
the library's limits, with slews of 3.3 to 3.8 ns after extraction. The clock part
comes from the same Metal5 error on long clock nets, and from the fill engine's gate
``_197480_``, which drives a 674 um clock net by itself (+0.42 ns of launch delay).

The fix is at the cause. ``flow/wire_rc.tcl`` sets per-layer capacitance fitted to the
extraction (Metal5 0.185 fF/um nominal, scaled 1.12 at slow and 0.88 at fast, as the
extraction is) for every estimate from the scan stage on, and the global-route repair
holds capacitance to a 20% margin, since long nets still extract up to 20% above the
fitted estimate. On route-05's own global route the fitted estimate gives -1.774 ns
against -2.316 ns extracted (it gave -0.189 ns before). On endpoints within 0.5 ns of
failing, the remaining gap is +0.07 ns at the 90th percentile. Resistance and via
values were also fitted and moved nothing, so they were left as the kit has them.

The gap on the trial's own paths is measured again on the routed database of the next
clean run.

After route-06's tree and global route (trials t12 to t13)
-----------------------------------------------------------

route-06 (the clean run at 5f909690, recorded in this folder) showed two setup causes after its
tree, and on its own global route with routed estimates 244 of its 246 failing endpoints
were ``u_predictor.window_queue`` (worst -0.562 ns, TNS -60.1 ns). Both were fixed on the
branch after it and judged on fresh trials.

- The window queue's writes come from the pair compares, which added one to each
  pixel's tile column and row with 8- and 10-bit incrementers that synthesis made into
  a 16-gate chain. The first stage now registers the next column and row with each
  pixel (``a_next_tiles`` checks them), commit 0df2a78.
- The root gate's enable keeps about 3 ns of the cycle, since its registers are clocked
  at the tree's full latency and the gate at the root. Its last gate, a ``nand3_1``,
  drove 0.17 pF across the die with 2.4 ns of slew, under the library's limit, so no
  repair touched it. The tree stage now places the enable's last gate, and the logic
  that feeds only it, beside the root gate.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Trial
     - Build
     - Result
   * - t12d
     - route-06's placed database, tree stage of the branch
     - the root gate's enable off the failing list, WNS after the tree -0.374 to
       -0.248 ns (the rest on the window queue of route-06's RTL)
   * - t12
     - fresh clone of the branch with the registered next tiles (ed6c350), first root
       gate fix only, through global route
     - after the tree -0.078 ns on the root gate's enable alone, TNS -0.078 ns, hold
       +0.027 ns; on routed estimates after repair -0.682 ns, TNS -1.69 ns, on three
       filter paths from ``u_weights`` and two queue endpoints near zero
   * - t13
     - t12 with both root gate fixes and slew repaired to half the limit at global
       route (6badba4), through detailed routing and the ECO
     - after the tree -0.085 ns, TNS -0.39 ns; on routed estimates after the
       global-route repair -0.066 ns, TNS -0.25 ns, hold -0.040 ns; the ECO's extraction
       of the routed database +0.024 ns before repair, +0.070 ns setup and +0.030 ns
       hold after its first repair, and +0.058 ns setup, +0.017 ns hold extracted
       again after that round's routing (flow sessions); no sign-off run

The window queue paths close in t12. Its worst path after global route runs from
``u_weights.wt_chroma_row[1]`` through an ``a22oi_1`` with 2.31 ns of slew on 0.18 pF and an
``xor2_1`` with 1.94 ns on 0.15 pF into ``u_filter.chroma_step_c5``. Both slews are under the
library's 2.5 ns limit, so the electrical repair left them. The global-route stage now
repairs slew to half the limit (t13). t13 is the first routed and extracted trial of
this round in which setup is met at the slow corner. It has not been through the
sign-off command; the next clean run is of its flow. Its ECO stage ended after one round and reports
three signal buffers (``fanout18817``, ``fanout18827``, ``fanout18829``) driving nine loads
against eight, which the next run must close, and the worst SRAM output at 53.4 fF.
