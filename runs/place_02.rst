place-02: front end pipelined, PHASES 16
========================================

The same flow as place-01 (``make place``, 6 threads, seed 42) on the RTL of commit
f1a83a4: the front end restructured for timing (see place-01) and ``PHASES`` set to
16, and the scan stitch ending each chain in an AND with ``scan_en``.

.. image:: place_02.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - place-01
     - place-02
   * - Logic cells (no buffers, no ties)
     - 53,836
     - 52,328
   * - Flops
     - 8,527
     - 8,369
   * - Core
     - 2,267.5 x 1,413.7 um
     - 2,249.3 x 1,402.4 um (1.604:1)
   * - Utilization without and with buffers
     - 54.0%, 56.1%
     - 54.3%, 55.9%
   * - Channel density, pairs 0 to 3
     - 34.9 to 39.4%
     - 34.4, 35.2, 37.9, 37.8%
   * - Setup WNS and TNS, slow corner
     - -1.432 ns, -99.4 ns
     - -0.063 ns, -0.063 ns (one endpoint)
   * - Hold WNS, fast corner
     - -0.246 ns
     - -0.248 ns (512 SRAM input pins)
   * - Scan chains
     - pclk 1,053, clk_px 7 x 1,068
     - pclk 733, clk_px 7 x 1,091
   * - Tie cells
     - 1,273
     - 1,254 for 10,024 loads, fanout 8

The one setup miss::

    u_predictor.s1[11]/D                       6.93    6.99   -0.06 (VIOLATED)

``make check-floorplan`` passes on this database: outline, utilization, channel
densities, halos, pins, orientations, routing layers, eight chains of one domain each
and the tie fanout.

Diagnosis
---------

The front end now meets the placed period within 0.07 ns, which is inside the margin
that the clock tree and repair usually give back here. The hold misses are all on SRAM
data and address inputs, before the clock tree, and are the ones the early SRAM clock
is planned for. The table of 9 phases saved only about 1,500 cells, so the size stays
about 1.6 times the planned 32,000. The pclk chain is shorter than the others because
each chain keeps to one clock domain and pclk has only 733 flops.

Next
----

The clock tree and routing stages run on this database.
