==============================
Jember-WARP integration notes
==============================

Jember-WARP is the window warper of the video wall splicer, one instance per panel
output and four in the processor. Each instance is the same flat macro on IHP SG13G2,
2,276.00 x 1,422.38 um (1.6:1, run route-10). It takes two asynchronous clocks with a
synchronous reset each, fetches source tiles from the frame-buffer controller on its
west edge, sends the resampled window to the window blender on its east edge, and
takes its settings over APB4 on the south edge. The ports, registers and protocols are
specified in the interface document (Jember-WARP interface), and the function, resets
and floorplan in the specification (Jember-WARP specification).

Release 1.3 of the macro (run route-10, commit 99cc82f) is signed off: the sign-off
command gives SIGNOFF PASS on its database. It has the pins, budgets and outline of
release 1.2 (run route-08, commit e4914ec); the shift mode is the scan mode with
``scan_en`` free, and the handshake outputs come from registers of their own at the
pins (Port budgets, Scan). Every figure below names the run it comes from, and the
items left for the next job are listed at the end.


Views
=====

``make views`` writes the hand-off views from the final database into
``build/flow/results/ihp-sg13g2/jember_warp/base/views``. Corners are slow (1.08 V,
125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C for the standard cells and -55 C for
the SRAM, as the kit characterizes them).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``jember_warp.gds``
     - Full layout with the eight SRAM layouts merged in
   * - ``jember_warp.lef``
     - Abstract: outline, signal pins, VDD and VSS on TopMetal1, obstructions on Metal1
       to Metal5 and TopMetal1, nothing on TopMetal2
   * - ``jember_warp.v``
     - Final netlist with the eight scan chains stitched and the SRAMs as instances of
       ``RM_IHPSG13_1P_256x64_c2_bm_bist``, without filler cells and supply pins
   * - ``jember_warp_MODE_CORNER.sdc``
     - Constraints of the modes func and shift at each corner, as the timer holds them
   * - ``jember_warp_CORNER.lib``
     - Timing model of the macro at each corner
   * - ``jember_warp_CORNER.spef``
     - Extracted parasitics. The slow and fast files have the capacitance scaled by 1.12
       and 0.88, as sign-off extracts them, and typ is the nominal extraction.

The port budgets count from the mean clock arrival at the macro's registers (Port
budgets). The timer resolves that into a reference register of each clock, and that
register differs between corners, so each mode has one SDC file per corner. The files
are self-contained and need none of the project's scripts.

The timing models are written in functional mode with ``scan_en`` left free, so they
hold the shift arcs as well and ``scan_out`` is not a constant. They carry the clock tree
delays of both clocks, no derate and no port load. Every input is characterized with the
``sg13g2_buf_4`` driver of the SDC, so its arcs include that driver's delay into the
port's input buffer. The chip applies its own on-chip variation.

Read-back
---------

``make views-readback`` reads the views back beside the kit, as the chip team would.
It loads the tech and cell LEFs with the abstract into OpenROAD and checks the class,
the edge and layer of every pin, the supply pins and the obstruction layers. It links
the three Liberty models in a one-instance wrapper and requires the clock to output to
fall from slow to fast. It then times the netlist with each corner's SPEF and each
mode's SDC, one corner a session, and compares the worst setup and hold slack with the
sign-off run's, failing on a difference over 5 ps. A SPEF of the wrong corner moves the
slack by about 100 ps, while the same parasitics give the same figures to a fraction of
a picosecond. On the views of run route-10, release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Mode, corner
     - Check
     - Read back (ns)
     - Sign-off (ns)
     - Difference (ps)
   * - func, slow
     - setup
     - 0.081378
     - 0.081377
     - 0.00
   * - func, slow
     - hold
     - 0.103073
     - 0.103073
     - 0.00
   * - func, fast
     - setup
     - 2.278386
     - 2.278387
     - 0.00
   * - func, fast
     - hold
     - 0.050360
     - 0.050360
     - 0.00
   * - shift, slow
     - setup
     - 13.688311
     - 13.688307
     - 0.00
   * - shift, slow
     - hold
     - 0.103052
     - 0.103052
     - 0.00
   * - shift, fast
     - setup
     - 17.291502
     - 17.291502
     - 0.00
   * - shift, fast
     - hold
     - 0.050360
     - 0.050360
     - 0.00

The timer reports some drivers without parasitics in the SPEF, and none of them has a
wire. On route-03's views there were 649: 644 outputs of the tree builder's dummy loads
(``clkload*``, cells that only add load to a clock net and whose outputs have no net),
the 3 bits of ``apb_pprot``, an input with no load, and 2 clock buffers that the tree
stage had left without loads. The tree stage now removes such buffers. On the views
of run route-04 the count was 696 dummy-load outputs and the 3 ``apb_pprot`` inputs,
and on those of route-05 638 and 3, with nothing else. The tree stage no longer adds dummy
loads: on the views of route-07 there are none, the 3 ``apb_pprot`` inputs, and 366 other
outputs, all cells of the walkers' prefix adders whose propagate nets no level reads
(kept by the ``keep`` attribute on every level; they had no load, so no path ran
through them). Synthesis now releases that attribute after mapping, and on the views of
route-08 the 3 ``apb_pprot`` inputs are the only drivers without parasitics.
``make views-readback`` prints the count by kind and names every other
driver without parasitics.

The models' clock to ``m_axis_tvalid`` came out at 6.758, 4.045 and 2.598 ns from slow
to fast (route-08; route-07: 5.681, 3.516 and 2.360 ns; route-03: 4.967, 3.121 and
2.125 ns). Its longest arc starts at the ``rst_px_n`` register of the clock control near
the south pins, which gates the output's valid (see Port budgets); in route-08 that path
runs about 1.2 mm east through two ``sg13g2_buf_1`` placement buffers, where route-07
had one ``sg13g2_buf_4``. The output budget of 3.0 ns is met with 0.943 ns to spare at
slow, the sign-off run's worst output path (route-07: 1.116 ns, on ``fetch_rsp_ready``).
``make port-clock-to-output`` reads every fetch and stream output from the models at
10 fF. On route-08's views it gives 6.769 / 4.051 / 2.603 ns for ``m_axis_tvalid`` and
5.41 / 3.31 / 2.17 ns for ``fetch_req_valid`` and ``fetch_rsp_ready``, against 4.10 to
4.20 ns at slow for the fetch address and 4.03 to 4.80 ns for the stream's other
outputs. On the views of release 1.3 (run route-10) ``fetch_req_valid``,
``fetch_rsp_ready`` and ``m_axis_tvalid`` come at 4.306 / 2.732 / 1.892, 5.207 / 3.213 /
2.139 and 4.898 / 3.063 / 2.082 ns (slow / typ / fast), against 4.16 to 4.31 ns at slow
for the fetch port's other outputs and 4.06 to 4.81 ns for the stream's. Their registers
stand 169, 128 and 518 um from the pins in that run, so ``fetch_rsp_ready`` and
``m_axis_tvalid`` come after every other output of their ports (release notes, Open
items); the output budgets hold, with +1.475 ns at slow on ``fetch_rsp_ready``.
On the route-02 views, with the slow SPEF in place of the fast one, the fast figures moved by -103 ps
(setup) and -129 ps (hold) and the target failed, as it did on an abstract with a pin
moved to Metal4 and an obstruction added on TopMetal2.


Pins
====

The fetch port is on the west edge, the output stream on the east edge, and APB,
clocks, resets and scan on the south edge. The north edge has no pins. Each signal pin
is a 0.20 x 0.72 um shape on the edge, on Metal3 at the west and east edges and on
Metal2 at the south edge. The table is generated from the abstract LEF of run route-08
by ``make views-readback`` (``views/readback/pins.rst``, the same as route-07's). A bus is
one row, with the span of its pin centers along the edge, measured from the edge's south
end on the west and east edges and from its west end on the south edge.

========================  =========  =====  ======  ====  ==================
Port                      Direction  Edge   Layer   Pins  Position (um)
========================  =========  =====  ======  ====  ==================
``fetch_req_addr[31:0]``  output     west   Metal3  32    550.62 to 632.10
``fetch_rsp_valid``       input      west   Metal3  1     553.14
``fetch_rsp_data[63:0]``  input      west   Metal3  64    553.98 to 633.78
``fetch_req_ready``       input      west   Metal3  1     560.70
``fetch_rsp_ready``       output     west   Metal3  1     567.42
``fetch_req_valid``       output     west   Metal3  1     620.34
``apb_pprot[2:0]``        input      south  Metal2  3     2.40 to 4.32
``scan_in[7:0]``          input      south  Metal2  8     5.28 to 12.00
``scan_out[7:0]``         output     south  Metal2  8     14.88 to 21.60
``apb_paddr[11:0]``       input      south  Metal2  12    1068.00 to 1140.00
``scan_en``               input      south  Metal2  1     1068.96
``rst_px_n``              input      south  Metal2  1     1069.92
``presetn``               input      south  Metal2  1     1070.88
``pclk``                  input      south  Metal2  1     1071.84
``clk_px``                input      south  Metal2  1     1072.80
``apb_pwrite``            input      south  Metal2  1     1073.76
``apb_pwdata[31:0]``      input      south  Metal2  32    1074.72 to 1153.44
``apb_pstrb[3:0]``        input      south  Metal2  4     1101.60 to 1149.60
``apb_pslverr``           output     south  Metal2  1     1104.48
``apb_psel``              input      south  Metal2  1     1105.44
``apb_prdata[31:0]``      output     south  Metal2  32    1106.40 to 1147.68
``apb_penable``           input      south  Metal2  1     1129.44
``apb_pready``            output     south  Metal2  1     1148.64
``m_axis_tdata[15:0]``    output     east   Metal3  16    617.82 to 633.78
``m_axis_tvalid``         output     east   Metal3  1     618.66
``m_axis_tuser``          output     east   Metal3  1     619.50
``m_axis_tready``         input      east   Metal3  1     620.34
``m_axis_tlast``          output     east   Metal3  1     621.18
========================  =========  =====  ======  ====  ==================

The obstructions cover each of Metal1 to Metal5 and TopMetal1 from the south-west
corner to (2,276.00, 1,410.57) um, which is as far as the macro's own shapes reach. The
north 11.81 um of the outline is therefore free on every layer. A chip router that must
not enter the outline needs its own halo there.


Supplies and TopMetal2
======================

The supply pins are the macro's vertical TopMetal1 stripes, 2.2 um wide, 30 for VSS and
30 for VDD. In run route-08 (as in route-03 and route-07) a VSS stripe starts at
x = 22.58 um and every 75.6 um after it, and each VDD stripe lies 6.2 um east of its VSS stripe. They run from y = 10.7 um
to 1,410.6 um. The SRAM array supply is tied to VDD inside the macro, and there are no
other supply pins.

TopMetal2 over the whole outline belongs to the chip. The chip's grid joins the macro
with horizontal TopMetal2 straps across the stripes and TopVia2 at each crossing with a
stripe of the same net (in OpenROAD, ``add_pdn_connect -layers {TopMetal1 TopMetal2}``
in the chip's grid). TopMetal1 is obstructed over the macro, so the chip routes nothing
on it there.

Static IR drop adds along the supply path, so the limit is shared between the levels.
The macro keeps 3% of the supply on each rail from its TopMetal1 pins to every cell and
SRAM supply pin, and the chip's grid must bring the supply to those pins within what its
own budget leaves after that. Run route-10 gives 0.126% on VDD and 0.124% on VSS with
ideal supplies at the pins. These figures are estimates, because the SRAM currents come
from the SRAM's Liberty model.


Clocks
======

``clk_px`` runs at 133 MHz (7.52 ns) and ``pclk`` at 50 MHz (20 ns), with no phase
relation between them. Both must run while their reset is asserted, because the resets
are synchronous, and both keep running while the window is off: ``pclk`` serves the APB
port, and ``clk_px`` drives the clock control ahead of the macro's root clock gate.

The chip's clock tree must reach the registers that face the macro at the same time as
the macro's own registers, that is at the macro pin's arrival plus the macro's insertion
delay. The mean insertion delays at the registers, from the sign-off run of route-10,
are:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``clk_px``
     - 3.599
     - 2.274
     - 1.541
   * - ``pclk``
     - 1.414
     - 0.898
     - 0.605

These are the figures of the release run; route-08's (release 1.2) were 3.570, 2.253
and 1.525 ns for ``clk_px`` and 1.428, 0.906 and 0.612 ns for ``pclk``. The timing
models carry the same insertion delays as their clock tree paths.


Port budgets
============

Every budget counts from the mean clock arrival at the macro's registers (Clocks). An
input may reach its pin as late as its budget after that edge, and an output reaches
its pin at least its budget before the next edge, which leaves the budget to the
partner. The minimum delays are 0, so a partner's output must not change before the
edge and its input must need no hold time after it.
Every port is modelled with an ``sg13g2_buf_4`` driver and a 10 fF load, and every
functional port is registered next to its pins inside the macro. The handshake
outputs ``fetch_req_valid``, ``fetch_rsp_ready`` and ``m_axis_tvalid`` each come from
a register of its own at its pin, on the ungated ``clk_px``, through the port buffer
alone, and are low in every cycle after an edge that sampled ``rst_px_n`` low, the first
edge of a power-up with the root clock gate closed included (Jember-WARP
specification, Resets). In release 1.2 they passed a gate with the clock control's
reset register near the south pins instead, which gave them the longest
clock-to-output arcs of their ports (Views).

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Ports
     - Outside the macro
     - Reason
   * - Fetch port
     - 4.1 ns in and out
     - The frame-buffer controller sits across the die
   * - Output stream
     - 3.0 ns in and out
     - The blender abuts the east edge
   * - APB and ``presetn``
     - 9 ns in and out
     - The processor's APB fabric
   * - ``rst_px_n``
     - 3.76 ns, half a ``clk_px`` period
     - It feeds the reset input register at the south pins and, through an AND each,
       the three handshake output registers at the west and east pins; the wire to the
       farthest takes the other half
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - a quarter of the chain's clock period (10 ns while shifting)
     - The tester reaches them through the chip's test multiplexers

The budgets assume the following of the partners.

- The frame-buffer controller launches and captures on registers clocked with the
  macro's mean ``clk_px`` arrival, and its wire across the die fits in 4.1 ns. It
  answers every request with 16 beats in request order, with at most eight requests
  outstanding, and presents a beat only while one is owed. It may insert idle cycles
  and hold ``fetch_req_ready`` low at will, drops every response owed to this port on
  ``rst_px_n``, and keeps the old source buffer unchanged until the COMMIT that
  switches away from it is acknowledged (Jember-WARP interface, Fetch port). A port
  carries at most one beat of 8 bytes a cycle, 1.06 GB/s at 133 MHz.
- The window blender abuts the east edge and gets 3.0 ns on each side. It takes every
  beat of a frame that has started, also after ENABLE is cleared, and drops a frame that
  ends without its last line, which happens only after ``rst_px_n``. It may hold
  ``m_axis_tready`` low for any number of cycles (Jember-WARP interface, Output stream).
- The APB bridge runs on ``pclk`` with the macro's mean arrival and gets 9 ns on each
  side. The macro completes every access in its first access cycle, except around
  ``presetn``, where ``apb_pready`` stays low (Jember-WARP interface, APB access).


Resets
======

``rst_px_n`` is synchronous to ``clk_px`` and ``presetn`` to ``pclk``, both active low
and driven from the chip's reset synchronizers. No order is required between them.
Either may be asserted alone, and each clears its own domain only (Jember-WARP
specification, Resets). The minimum lengths cover every clock, pipeline and handshake
that a reset must clear, from any start state, a closed root gate at power-up included
(Jember-WARP specification, Minimum lengths):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_px_n``
     - 8 ``clk_px`` cycles
     - LOADED, the run and drain state, tags, fill queues, pipeline, output FIFO
   * - ``presetn``
     - 4 ``pclk`` cycles
     - APB interface, ENABLE, the commit request

No port accepts a transfer while the logic behind it is in reset. After both resets the
window is off. Software then writes the settings and the weight table, writes COMMIT,
waits until STATUS.COMMIT_PENDING reads 0 and STATUS.LOADED reads 1, and sets
CTRL.ENABLE.


Scan
====

The macro has full scan with eight chains, each in one clock domain. They shift at
25 MHz with both clocks at 40 ns and ``scan_en`` at 1, and capture at 25 MHz with
``scan_en`` at 0. ``scan_en`` is also the test enable of every clock gate, so every
clock of the macro runs while shifting, and no other test signal is needed. ``scan_en``
must be 0 in operation, where every ``scan_out`` is held at 0. The shift mode is the
scan mode: it leaves ``scan_en`` free, so the shift paths, the capture paths and the
change of ``scan_en`` into every scan-enable pin and every clock gate's test enable are
all timed at 40 ns, with 10 ns of ``scan_en``'s budget outside on each clock; release
1.3 (route-10) times 8,730 scan-enable and 371 test-enable pins, worst hold +0.182 and
+0.341 ns at fast. In release 1.2 the shift mode's constraints held ``scan_en`` at 1,
so its change was not timed in those views' SDC. The functional mode holds ``scan_en``
at 0. ``scan_en`` runs from a port buffer and an ``sg13g2_buf_16`` at its pin through a
buffer tree built by position, eight loads to a buffer. The lengths are those of the
final database of run route-10, checked by its scan shift simulation.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Chain
     - Clock
     - Scan flops
     - Input
     - Output
   * - 0
     - ``pclk``
     - 733
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1 to 7
     - ``clk_px``
     - 1,142 or 1,143
     - ``scan_in[1]`` to ``scan_in[7]``
     - ``scan_out[1]`` to ``scan_out[7]``


Operation
=========

Latency and throughput
----------------------

A pixel issued in cycle t is presented on ``m_axis`` in cycle t+11 when the stream does
not wait, so the hit latency is 11 ``clk_px`` cycles against a limit of 12. It is fixed
by the pipeline and does not vary with traffic. The blender aligns its alpha and border
timing to this depth. Seen from the fetch port, a pixel that waits only for one tile
whose last beat is taken at the edge that ends cycle B is presented in cycle B+15
(Jember-WARP specification, Hit latency). With ``m_axis_tready`` held low the macro
holds at most 18 finished pixels.

Throughput depends on the window's width and angle and on two settings, CACHE_SPLIT and
PREDICT_DIST. For windows up to 192 pixels wide, we use CACHE_SPLIT = 4 with
PREDICT_DIST = 256 up to 45 degrees, and CACHE_SPLIT = 1 with PREDICT_DIST = 512 above.
The measured points below come from the testbench in the sign-off run of route-08 (RTL at
commit 0df2a78), with a frame buffer that answers 64 cycles after a request and then
gives one beat a cycle. Wider windows and the estimated envelope are in the
specification (Jember-WARP specification, Envelope).

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Window
     - Angle (degrees)
     - CACHE_SPLIT
     - PREDICT_DIST
     - Pixels per 1000 cycles
   * - 192 x 192
     - 0, 30, 45
     - 4
     - 256
     - 954, 949, 944
   * - 192 x 192
     - 60, 90
     - 1
     - 512
     - 939, 906
   * - 512 x 16
     - 0
     - 6
     - 256
     - 897
   * - 1920 x 8
     - 0
     - 6
     - 256
     - 574, fetch-bound

The requirement is 850 on the 192x192 window at 30 degrees, and 1080p50 needs 780. The
30-degree window uses about 28% of the fetch port, and a full-panel window all of it.

Idle power
----------

Software disables a window by clearing CTRL.ENABLE. The window finishes its current
frame, which the blender must take whole, and drains. Once the last beat is taken and
the fill engine and pipeline are empty, the root clock gate closes and STATUS.ACTIVE
falls, within three ``pclk`` cycles on the APB side. With both clocks running, only the
clock control, the synchronizers, the reset registers, the three handshake output
registers with their clock branches and the APB interface are then clocked. In run
route-10 the idle run gives 2.21 mW of standard-cell power at the typical corner against
72.0 mW in the sustained workload, a ratio of 3.07% against a limit of 15% (route-08:
1.42 mW against 71.1 mW, 1.99%); the two branches to the handshake registers draw
0.33 mW of it. The SRAMs are left out of both figures. The workload's total of
122.6 mW, 50.6 mW of it in the SRAMs,
is an estimate, because the SRAM power comes from the SRAM's Liberty model.


Known limits and open items
===========================

Release 1.3 (run route-10) is signed off; nothing is open in the sign-off command or in
the project's checks. Setup is met at every corner in both modes (+0.081 ns at slow), hold
too (+0.050 ns at fast), and the port-register skew (0.235 ns for ``clk_px`` and 0.159 ns
for ``pclk`` at slow, against 0.5 and 0.6 ns) keeps the port budgets above as stated.
``scan_en`` is timed in the scan mode into every scan-enable and test-enable pin. These
items are left for later and change nothing at the macro's boundary:

- The handshake output registers stand 169, 128 and 518 um from their pins in release
  1.3, so the clock to ``fetch_rsp_ready`` and ``m_axis_tvalid`` comes after every
  other output of their ports (Views); the output budgets hold.
- The clock band's spread causes most of the 411 hold cells of route-10.

The design also has these limits:

- A full-panel window is fetch-bound at about 574 pixels per 1000 cycles, below the 780
  of 1080p50, because one 1920-pixel line needs more tiles than the cache holds.
- The fast corner times the SRAM with the kit's model at -55 C beside standard cells at
  -40 C, the only fast models the kit has. Paths into and out of the SRAMs rest on the
  kit's Liberty models of the SRAM at every corner, so their slack is an estimate. The
  worst setup path of run route-10 does not touch an SRAM; its worst hold at slow ends
  at an SRAM data input (+0.103 ns).
