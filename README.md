# Jember-WARP

Jember-WARP is the arbitrary-rotation window warper of a video wall processor. It walks
one output window in raster order, maps each pixel through a signed 16.16 affine
transform into the source frame, and filters the 4x4 source neighborhood (bicubic luma,
bilinear chroma) out of a 128-tile cache held in eight 256x64 SRAMs. A predictor runs
ahead on the same transform and fetches missing 16x4 tiles from the frame-buffer
controller, so the main pipeline issues one pixel a cycle. The result leaves as 8-bit
4:2:2 YCbCr on AXI4-Stream. The block is one flat macro on IHP SG13G2, with `clk_px` at
133 MHz and an APB4 register block on `pclk` at 50 MHz.

![Routed macro, release 1.0](runs/route_03.png)

**Release 1.0, not signed off.** Release 1.0 is the macro that `make signoff` builds from
a clean checkout of commit b65c766 (run route-03, RTL frozen at f1a83a4): routed at full
size on the frozen outline, DRC clean, LVS clean, with a GDS and hand-off views that read
back within 0.01 ps of the sign-off timing. The sign-off command gives SIGNOFF OPEN: 25
checks pass, and three stay open in signoff/pending with their figures and causes.

- Setup misses by up to 0.372 ns at the slow corner on 24 endpoints: fetch input paths
  whose port registers were moved beside the pins without their logic, two wide
  clock-gate enables and eight stepper-to-fill-engine request paths.
- Clock-pin slew is 242 ps at the typical corner against 150 ps on 8 of 8,369 pins,
  bank-pair registers that share a channel's leaf buffer across an SRAM.
- One output, `fill_beat_data[24]`, drives 351 fF against 300 fF.

Closed by route-03 against route-02: the port-register clock skew (1.016 to 0.365 ns at
slow), the scan-output port buffers, hold at every corner with more margin, and a
power grid on Metal5 and TopMetal1 as the specification states. The release run
(`signoff run signoff/jember_warp.toml --release`) gives SIGNOFF FAIL on the same three
items, since the release bars allow nothing open.

**After release 1.0.** Three more clean runs were made on changed RTL and flow, and
none is released: all three miss setup at the slow corner by more than route-03.

- route-04 (commit 1a781f5): SIGNOFF FAIL. The fetch response register, the port
  registers held during global placement and carry-select walkers closed the fetch,
  request and walker paths, and splitting clock nets by SRAM side closed the clock-pin
  slew (113 ps at typical). Setup misses by 0.444 ns at slow on 213 endpoints of the
  predictor's head loop, and the die area is over its goal.
- route-05 (commit 1ebd14a): the heads' clock gates cloned down to eight registers each.
  Setup misses by 0.583 ns on 63 endpoints of the same loop, six clock pins of channel 2
  see 279 ps at typical, and DRC finds one Metal1 spacing marker.
- route-06 (commit 5f909690): each walker looks up its next head a cycle ahead and keeps
  the result in registers, the walkers add with prefix adders, estimates use wire RC
  fitted to extraction (the gap on the 20 worst paths fell from up to 2.6 ns to under
  0.1 ns), and each bank-pair channel has a clock trunk of its own. The head loop is
  closed, clock-pin slew is 67 ps at typical, the clock groups lie within 0.17 ns,
  DRC is clean and the die is at the frozen outline. Setup misses by 0.703 ns on 341
  endpoints of the predictor's window queue, one flop output drives 307.2 fF against
  300 fF, and 1,529 hold cells stand against 975 budgeted.

After route-06 the window queue's tile incrementers moved into the first stage, the
root gate's enable logic sits beside the gate, and the global-route stage repairs slew
to half the library limit. A routed and extracted trial of that flow (t13) met setup
at +0.058 ns and hold at +0.017 ns on extraction after the ECO's first round, in the
flow's own sessions; it has not been through the sign-off command, and no clean run of HEAD has
been made. signoff/pending lists the open items with route-06's figures.

Release 1.0 (route-03) stays the current hand-off. The records are in runs/.

## Targets and results

Figures from run route-03 (commit b65c766) unless the source says otherwise. Power and
IR drop include the SRAMs' current from the kit's SRAM Liberty and are estimates.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Sustained throughput, 192x192 at 30 degrees | at least 850 pixels per 1000 cycles | 949 | testbench workload run in the route-03 sign-off run (RTL) |
| Hit latency | at most 12 cycles | 11 | testbench latency run, route-03 sign-off run |
| Throughput at 0, 45, 60, 90 degrees (design review R4) | at least 850 | 954, 944, 941, 908 | testbench angle runs, route-03 sign-off run |
| clk_px setup, slow corner, extracted, 5% OCV | met | -0.372 ns on 24 endpoints (missed) | route-03 record |
| Hold, slow, typical and fast corners | met | +0.060, +0.035, +0.034 ns | route-03 record |
| Clock skew at port registers | within 0.5 ns | 0.365 ns slow, 0.256 typical, 0.186 fast | route-03 record |
| Clock-pin slew | at most 150 ps at typical | 242 ps on 8 pins (missed) | route-03 record |
| Idle power | at most 15% of the workload's standard-cell power | 2.78% (estimate) | route-03 record, scripts/idle_ratio |
| Static IR drop | at most 3% per rail | 0.141% VDD, 0.115% VSS (estimate) | route-03 record |
| DRC, LVS | clean | clean, pass (SRAMs as the kit's black boxes) | route-03 record |
| Size | about 32,000 cells | 52,324 logic cells at PHASES 16 | route-03 record |
| Outline | 54%, 1.6:1, die fixed at RTL freeze | die 2,276.00 x 1,422.38 um (1.600:1), 61% final | route-03 record |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (release run: FAIL), three items in signoff/pending | route-03 record, runs/signoff.csv |

The logic is 1.6 times the planned size. The filter's multipliers, built without a full
adder cell in the kit, and the front end's tag array and pending search take most of it.
`PHASES` is at 16, the setting nearest the plan, and no function was cut.

**RTL freeze:** the RTL was frozen at commit f1a83a4. A later RTL change needs a reason
from a report, a review finding or a failing test, named in its commit message. Two have
been made since: the fetch response register (0a68e87, from route-03's setup report) and
the walkers' carry-select sums (522d1ff, from the setup report of a trial), with no change
to the bench figures.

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
| `make views` | Hand-off views under build/flow/results/.../views: GDS, abstract LEF, netlist, and SPEF, Liberty and the SDC of both modes for the slow, typical and fast corners |
| `make views-readback` | Reads the views back beside the kit, and the netlist with SPEF and SDC at slow and fast against the sign-off run |
| `make check-capture-timing`, `make check-cell-budget`, `make check-sram-hold` | The design review's checks on a placed or clock-tree database |
| `make signoff` | The flow to GDS, the sign-off command on every check with `--record`, then the four-state, scan shift and idle ratio checks and the views with their read-back on the final database; every step runs and the target fails if any did |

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
| doc/ | Specification, interface, integration notes, release page, verification plan, protocol models, design review |
| runs/ | Run table and run records |
