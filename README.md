# Jember-WARP

Jember-WARP is the arbitrary-rotation window warper of a video wall processor. It walks
one output window in raster order, maps each pixel through a signed 16.16 affine
transform into the source frame, and filters the 4x4 source neighborhood (bicubic luma,
bilinear chroma) out of a 128-tile cache held in eight 256x64 SRAMs. A predictor runs
ahead on the same transform and fetches missing 16x4 tiles from the frame-buffer
controller, so the main pipeline issues one pixel a cycle. The result leaves as 8-bit
4:2:2 YCbCr on AXI4-Stream. The block is one flat macro on IHP SG13G2, with `clk_px` at
133 MHz and an APB4 register block on `pclk` at 50 MHz.

![Routed macro](runs/route_02.png)

**Status: not signed off.** The macro is routed at full size on its designed floorplan,
with a GDS and hand-off views (run route-02). One whole sign-off run on it passes every
function, logic, layout, DRC, LVS, power and IR-drop check and meets hold at every
corner. Three items stay open in signoff/pending with their figures: setup misses by
71 ps on one clock-gate enable, the port-register clock skew is 1.02 ns against 0.5 ns
with 306 ps of clock slew in the SRAM channels, and the eight scan outputs have no port
buffer.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Sustained throughput, 192x192 at 30 degrees | at least 850 pixels per 1000 cycles | 949 | bench +test=workload, commit f1a83a4 |
| Hit latency | at most 12 cycles | 11 | bench +test=latency, commit f1a83a4 |
| Throughput at 0, 45, 60, 90 degrees (design review R4) | at least 850 | 954, 944, 941, 908 | bench +test=angles, commit f1a83a4 |
| clk_px setup, slow corner, extracted, 5% OCV | met | -0.071 ns on 2 endpoints (missed) | runs/route_02.rst |
| Hold, slow, typical and fast corners | met | +0.077, +0.024, +0.024 ns | runs/route_02.rst |
| Clock skew at port registers | within 0.5 ns | 1.02 ns (missed) | runs/route_02.rst |
| Idle power | at most 15% of the workload's standard-cell power | 2.95% | runs/route_02.rst, scripts/idle_ratio |
| Static IR drop | at most 3% per rail | 0.159% | runs/route_02.rst |
| Size | about 32,000 cells | 52,324 logic cells at PHASES 16 | runs/route_02.rst |
| Utilization and outline | 54%, 1.6:1 | 54.2% placed; die 2,276.00 x 1,422.38 um (1.600:1) | runs/route_02.rst |
| Sign-off | SIGNOFF PASS | not passed; open items in signoff/pending | runs/route_02.rst, runs/signoff.csv |

The logic is 1.6 times the planned size. The filter's multipliers, built without a full
adder cell in the kit, and the front end's tag array and pending search take most of it.
`PHASES` is at 16, the setting nearest the plan, and no function was cut.

**RTL freeze:** the RTL is frozen at commit f1a83a4. A later RTL change needs a reason
from a report, a review finding or a failing test, named in its commit message.

## Using the repository

The test command, run by CI, is:

    make test

It lints the RTL, runs the reference model's self-test and builds and runs the twelve
bench runs in Verilator. Other targets:

| Target | What it does |
|---|---|
| `make cases` | Rewrites the bench vectors in tests/cases from the reference model |
| `make model` | Runs the two Murphi models of the fill protocol (needs the Debian package rumur; outside CI) |
| `make synth`, `make floorplan`, `make place` | The flow through detailed placement, under build/flow |
| `make flow-ci` | The flow through global placement with its checks, as CI runs it |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make fourstate`, `make scan-shift` | Four-state reset simulation and scan shift simulation of netlists |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | Clock tree, global routing with repair, detailed routing, post-route repair on extracted parasitics with incremental routing, final database with parasitics, GDS |
| `make views` | Hand-off views under build/flow/results/.../views: GDS, abstract LEF, netlist, SPEF, SDC and Liberty for the slow, typical and fast corners |
| `make signoff` | The flow to GDS, the sign-off command on every check, then the four-state, scan shift and idle ratio checks on the final database |

Tools needed: Verilator, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), KLayout, Icarus Verilog, Python 3 with NumPy, the IHP SG13G2 PDK under
`PDK_ROOT`, and the machine's `signoff` command, which is the project's sign-off. Only
its SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | The top-level testbench |
| model/ | Bit-exact reference model and the vector generator |
| tests/ | Generated vectors and the inputs of the project's own checks |
| murphi/ | Protocol models of the tile cache |
| constraints/ | SDC for the modes func and shift |
| flow/ | Flow configuration and the stages after synthesis |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Run table and run records |
