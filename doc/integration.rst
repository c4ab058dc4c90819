==============================
Jember-WARP integration notes
==============================

Jember-WARP is the window warper of the video wall splicer, one instance per panel
output and four in the processor. Each instance is the same flat macro on IHP SG13G2:
a rectangle of 1.6:1, planned at 2,155 x 1,347 um and fixed from the synthesized
netlist at RTL freeze. It needs two clocks, two resets, a fetch port to the
frame-buffer controller, an output stream to the window blender and an APB4 port.
The ports, registers and protocols are in the interface document (Jember-WARP
interface), and the function, resets and floorplan in the specification (Jember-WARP
specification).


Views
=====

The Makefile builds every view from the repository and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Full layout, with the eight SRAM layouts merged in
   * - Abstract LEF
     - Outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to Metal5
       over the core, with TopMetal2 left free
   * - Netlist
     - Gate-level Verilog with the scan chains stitched, SRAMs as instances of
       ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - SDC
     - The macro's constraints for the func and shift modes
   * - Liberty
     - Timing models of the routed macro at the slow (1.08 V, 125 C) and fast
       (1.32 V) corners
   * - SPEF
     - Parasitics of the routed macro, for flat timing at chip level

The fast corner uses the kit's 1.32 V libraries, which are characterized at -40 C for
the standard cells and at -55 C for the SRAM. Timing figures in these views rest on
the SRAM's Liberty models, and until the macro is signed off they are estimates.


Pins and supplies
=================

The fetch port is on the west edge, the output stream on the east edge, and APB,
clocks, resets and scan on the south edge. The pins of each edge sit next to the
units behind them in the south band of the macro. Their counts and layers are in the
specification (Jember-WARP specification, Pins and layers), and their exact places in
the LEF. The north edge has no pins.

The supply pins are the vertical TopMetal1 stripes, VDD and VSS, across the full
height. The chip connects them with its own TopMetal2 straps through TopVia2, and
TopMetal2 over the macro belongs to the chip. The SRAM array supply is tied to VDD
inside the macro. The macro has no other supply pins.

The static IR drop is budgeted per level, because drops add along the supply path.
The macro keeps its share, 3% of the supply on each rail, from its TopMetal1 pins to
every cell and SRAM supply pin. The chip's grid must deliver the supply to those pins
within what the chip's total budget leaves after that 3%.


Clocks and resets
=================

``clk_px`` runs at 133 MHz (7.52 ns) and ``pclk`` at 50 MHz (20 ns), with no phase
relation between them. Both must run whenever their reset is asserted, because the
resets are synchronous, and both keep running while the window is off: ``pclk``
serves the APB port, and ``clk_px`` drives the clock control ahead of the macro's
root clock gate. The clock insertion delay of each clock is in the Liberty models.

``rst_px_n`` must be synchronous to ``clk_px`` and ``presetn`` to ``pclk``, driven
from the chip's reset synchronizers. Either may be asserted alone, and each clears
its own domain only. Their minimum lengths (8 ``clk_px`` cycles and 4 ``pclk``
cycles) and their effects are in the specification (Jember-WARP specification,
Resets).

The port budgets leave to the chip, per clock cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Outside the macro
     - Reason
   * - Fetch port
     - 4.1 ns in and out
     - The frame-buffer controller sits across the die
   * - Output stream
     - 3.0 ns in and out
     - The blender abuts the macro
   * - APB, ``presetn``
     - 9 ns in and out
     - The APB fabric of the processor
   * - ``rst_px_n``
     - half a ``clk_px`` period (3.76 ns)
     - It feeds one register at the pin
   * - Scan pins
     - a quarter of the chain's clock period (10 ns in shift)
     - The tester reaches them through the chip's test multiplexers

Every port is specified with an ``sg13g2_buf_4`` driver and a 10 fF load.


The blender and the frame-buffer controller
===========================================

The blender takes the stream of one window. It must take every beat of a frame that
has started, also after ENABLE is cleared, drop a frame that ends without its last
line (which happens only after ``rst_px_n``), and align its alpha and border timing to
the hit latency of 11 cycles. It may hold ``m_axis_tready`` low for as long as it
needs, for example until its panel reaches the window's first line. The details are
in the interface document (Jember-WARP interface, Output stream).

The frame-buffer controller serves one fetch port per instance. It must answer in
request order with 16 beats per tile, drop this port's outstanding responses on
``rst_px_n``, and keep the old source buffer unchanged until the COMMIT that switches
away from it has been acknowledged. The source is stored in tiles of 16x4 pixels
(Jember-WARP interface, Source image in memory). A port carries at most one beat of
8 bytes a cycle, 1.06 GB/s at 133 MHz. The 192x192 window at 30 degrees uses about
28% of that, and a full-panel window, which is fetch-bound, all of it.


Scan
====

The macro has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, each in one
clock domain (chain 0 on ``pclk``, chains 1 to 7 on ``clk_px`` as planned). Chains
shift at 25 MHz with both clocks at 40 ns and ``scan_en`` at 1. ``scan_en`` is also the
test enable of every clock gate, so all clocks of the macro run in shift mode, and no
other test signal is needed. ``scan_en`` must be 0 in operation. The chain lengths
are those of the stitched netlist.


Hand-off figures
================

The hand-off gives three figures besides sign-off timing. Until they are measured on
the signed-off macro, the values below are planned estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 50 14 20

   * - Figure
     - How it is measured
     - Limit
     - Planned
   * - Throughput
     - ``FIGURE sustained_px_per_kcycle`` of the testbench's workload run: output
       pixels per 1000 ``clk_px`` cycles over whole frames of a 192x192 window at 30
       degrees and unity scale, CACHE_SPLIT = 4, PREDICT_DIST = 256, with a frame
       buffer that answers 64 cycles after a request and then gives one beat a cycle,
       and ``m_axis_tready`` held at 1
     - at least 850
     - about 950
   * - Idle ratio
     - Standard-cell power with the window off (ENABLE cleared, the drain finished,
       both clocks running) over standard-cell power in the workload run, on the same
       netlist, parasitics and corner, with SRAM power left out
     - at most 15%
     - about 2%
   * - Hit latency
     - ``FIGURE hit_latency_cycles``: the cycle of a pixel's beat minus B minus 3,
       where B is the cycle at whose end the last beat of the tile it waits for was
       taken
     - at most 12
     - 11

The throughput figure belongs to the macro together with that frame-buffer model. A
controller with a longer latency gives less at the start of each frame, and other
window sizes and angles follow the envelope in the specification (Jember-WARP
specification, Envelope). The hit latency is fixed by the pipeline and does not vary
with traffic, which is what the blender relies on.
