Runs
====

One row for every flow run that decided something. Timing is at the slow corner
(1.08 V, 125 C) in ``func`` with 5% OCV and 0.23 ns setup uncertainty; hold is at the
fast corner. Before the clock tree, clocks are ideal. Utilization counts standard
cells and SRAMs over the core. Each run has a record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Logic cells
     - Utilization
   * - `place-01 <place_01.rst>`_
     - ed718c9
     - detailed placement
     - -1.432
     - -99.4
     - -0.246
     - not routed
     - not routed
     - 53,836
     - 54.0%
   * - `place-02 <place_02.rst>`_
     - f1a83a4
     - detailed placement
     - -0.063
     - -0.063
     - -0.248
     - not routed
     - not routed
     - 52,328
     - 54.3%
   * - `route-01 <route_01.rst>`_
     - f1a83a4
     - GDS, sign-off by groups
     - -1.820
     - -15.75
     - -0.740 slow, -0.267 fast
     - 0
     - 2 NW.b1
     - 52,324
     - 60.2% (final)
   * - `route-02 <route_02.rst>`_
     - f1a83a4
     - GDS, whole sign-off run
     - -0.071
     - -0.10
     - +0.024 fast and typical
     - 0
     - 0
     - 52,324
     - 60.3% (final)
   * - `tree5 to tree8 <tree_trials.rst>`_
     - f1a83a4
     - global route (tree5), clock tree (tree7, tree8)
     - -0.473 (tree5, routed estimates, after repair)
     - -3.4
     - -0.032 slow (tree5, routed estimates)
     - 0
     - not routed
     - 52,324
     - not measured
   * - `route-03 <route_03.rst>`_
     - f1a83a4
     - GDS, whole sign-off run from a clean checkout
     - -0.372
     - -3.84
     - +0.034 fast
     - 0
     - 0
     - 52,324
     - 61% (final)
   * - `t1, t3, t4 <closure_trials.rst>`_
     - 0a68e87 to 1a781f5
     - global route
     - -0.209 (t4, routed estimates, after repair)
     - -1.55
     - -0.166 slow (t4, routed estimates, before the ECO)
     - 0
     - not routed
     - not counted
     - not measured
   * - `route-04 <route_04.rst>`_
     - 522d1ff
     - GDS, whole sign-off run from a clean checkout (1a781f5)
     - -0.444
     - -51.27
     - +0.016 typical
     - 0
     - 0
     - 52,706
     - 61.2% (final, die 3,254,155 um2, over its goal)
   * - `route-05 <route_05.rst>`_
     - 522d1ff
     - GDS, whole sign-off run from a clean checkout (1ebd14a)
     - -0.583
     - -25.05
     - +0.033 fast
     - 0
     - 1 M1.e
     - 52,216
     - 61.1% (final)

   * - `closure round 3 <closure_round3.rst>`_, trial t13
     - 0df2a78
     - routed trial of the flow after route-06 (6badba4), through the ECO's first round
     - +0.058 extracted after the ECO's first round (+0.024 before it; -0.066 on
       routed estimates after global route)
     - 0 (extracted, before repair)
     - +0.017 (extracted, after the first round)
     - 0
     - router 0
     - not counted
     - not measured
   * - `route-06 <route_06.rst>`_
     - 6d2281c
     - GDS, whole sign-off run from a clean checkout (5f909690)
     - -0.703
     - -146.2
     - +0.030 fast
     - 0
     - 0
     - 54,569
     - 62.4% (final)
   * - `closure round 4 <closure_round4.rst>`_, trial t13 with the changed ECO
     - 0df2a78
     - t13's routed database through the ECO stage of f30867e (round 1 kept), final and GDS
     - +0.092 (sign-off command, ``--only``)
     - 0
     - +0.049 fast (sign-off command)
     - 0
     - 0 (sign-off command, ``--only drc``)
     - not counted
     - not measured
   * - `route-07 <route_07.rst>`_
     - 0df2a78
     - GDS, whole sign-off run from a clean checkout (9253726); SIGNOFF PASS, release 1.1
     - +0.092
     - 0
     - +0.049 fast
     - 0
     - 0
     - 54,923
     - 62.0% (final)
   * - `closure round 5 <closure_round5.rst>`_, trials t14 to t21
     - 0df2a78
     - clock tree stage only, each from a placed database (t14 with a changed adder RTL
       that was dropped)
     - +0.056 to +0.104 at the tree (t18, t19 stopped)
     - 0
     - +0.032 to +0.042 fast at the tree
     - not routed
     - not routed
     - not counted
     - not measured
   * - `closure round 5 <closure_round5.rst>`_, trial t22
     - 0df2a78
     - GDS, whole sign-off run in one make call on t17's placed database, flow of fa8cc47;
       SIGNOFF PASS, own checks pass; a trial, not a clean run
     - +0.087
     - 0
     - +0.049 fast
     - 0
     - 0
     - 54,340
     - 60% (final)
   * - `route-08 <route_08.rst>`_
     - 0df2a78
     - GDS, whole sign-off run from a clean checkout (e4914ec), flow of fa8cc47;
       SIGNOFF PASS, own checks pass, release run SIGNOFF PASS; release 1.2
     - +0.087
     - 0
     - +0.049 fast
     - 0
     - 0
     - 54,340
     - 60.2% (final)
   * - `closure round 6 <closure_round6.rst>`_, trial t1
     - 5508501
     - clock tree (third attempt; the second stopped in the tree stage), flow of 286efe3
     - +0.144 at the tree (-0.082 placed)
     - 0
     - +0.042 fast at the tree
     - not routed
     - not routed
     - not counted
     - not measured
   * - `route-09 <route_09.rst>`_
     - 5508501
     - GDS, whole sign-off run from a clean checkout (a529318), flow of 286efe3;
       SIGNOFF PASS, but make's exit status 2: four-state reset missed one cycle at
       power-up (a design defect), and two own checks failed on faults of their own
       (fixed in 2f0d736); not a release
     - +0.046
     - 0
     - +0.047 fast
     - 0
     - 0
     - 54,337
     - 60.5% (final)
   * - `route-10 <route_10.rst>`_
     - 99cc82f
     - GDS, whole sign-off run from a clean checkout (99cc82f): the handshake port
       registers on the ungated clock with their own tree branches; SIGNOFF PASS, every
       own step passes, release run SIGNOFF PASS; release 1.3. The handshake registers
       stood 128 to 518 um from their pins (a placement rule; see closure round 7)
     - +0.081
     - 0
     - +0.050 fast
     - 0
     - 0
     - 54,284
     - 60.5% (final)
   * - `closure round 7 <closure_round7.rst>`_, trial t2
     - 99cc82f
     - clock tree; the handshake registers held beside their pins in placement (not
       kept: two clock control registers moved to the west edge, 0.93 ns clock slew)
     - +0.071 at the tree (-0.720 placed)
     - 0
     - +0.002 fast at the tree
     - not routed
     - not routed
     - not counted
     - not measured
