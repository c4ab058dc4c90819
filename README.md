# Jember-WARP

Jember-WARP is the arbitrary-rotation window warper of a video wall processor. It walks
one output window in raster order, maps each pixel through a signed 16.16 affine
transform into the source frame, and filters the 4x4 source neighborhood (bicubic luma,
bilinear chroma) out of a 128-tile cache held in eight 256x64 SRAMs. A predictor runs
ahead on the same transform and fetches missing 16x4 tiles from the frame-buffer
controller, so the main pipeline issues one pixel a cycle. The result leaves as 8-bit
4:2:2 YCbCr on AXI4-Stream. The block is one flat macro on IHP SG13G2, with `clk_px` at
133 MHz and an APB4 register block on `pclk` at 50 MHz.

![Routed macro, release 1.3, run route-10](runs/route_10.png)

**Release 1.3, signed off.** Release 1.3 is the macro that `make signoff` builds from a
clean checkout of commit 99cc82f (run route-10): the sign-off command gives SIGNOFF PASS
on every check, in both modes at every corner, with the die goals passing, and the
release run (`signoff run signoff/jember_warp.toml --release`) on the same database gives
SIGNOFF PASS, with the locked limits compared. Every check of the project in `make
signoff` passes on that database: four-state reset simulation, scan shift through all
eight chains, the idle ratio, the clock tree's own slew, the SRAM hold and hold-cell
count, cell outputs without a load, the hand-off views read back within 0.01 ps of the
sign-off timing, the `scan_en` report at every corner, and the handshake outputs traced
to a register and the port buffer alone. Against release 1.2 (route-08, commit e4914ec)
it changes two things at the ports: the shift mode is the scan mode with `scan_en` free,
so the change of `scan_en` into every scan-enable and test-enable pin is timed; and
`fetch_req_valid`, `fetch_rsp_ready` and `m_axis_tvalid` come from registers of their
own on the ungated `clk_px`, through the port buffer alone, low from the first edge that
samples `rst_px_n` low. doc/release.rst describes the release and how to rebuild it and
releases 1.2 and 1.1, and runs/route_10.rst the run.

## Targets and results

Run route-10, commit 99cc82f; the last column gives route-08's figure (release 1.2)
where it differs. Power and IR drop include the SRAMs' current from the kit's SRAM
Liberty and are estimates.

| Target | Requirement | route-10 | route-08 |
|---|---|---|---|
| Sustained throughput, 192x192 at 30 degrees | at least 850 pixels per 1000 cycles | 949 | |
| Hit latency | at most 12 cycles | 11 | |
| Throughput at 0, 45, 60, 90 degrees (design review R4) | at least 850 | 954, 944, 939, 906 | |
| Setup, both modes, every corner, extracted, 5% OCV | met | +0.081 ns at slow (func) | +0.087 ns |
| Hold, both modes, slow, typical and fast | met | +0.103, +0.072, +0.050 ns | +0.109, +0.076, +0.049 ns |
| `scan_en` timed into every scan-enable and test-enable pin (scan mode) | met | 8,730 and 371 pins at every corner; setup +23.3 ns, hold +0.182 ns at fast | not timed |
| Handshake outputs low from the first edge that samples `rst_px_n` low | met | four-state simulation passes | passes |
| Clock skew at port registers | within 0.5 ns (`clk_px`), 0.6 ns (`pclk`) | 0.235 and 0.159 ns at slow | 0.144 and 0.196 ns |
| Clock-pin slew | at most 150 ps at typical | 83.9 ps | 82.1 ps |
| Clock tree's own pins (`make check-tree-slew`) | at most 200 ps at every corner and mode | 167 ps at slow | 168 ps |
| Slew, capacitance, fanout | the kit's limits | worst capacitance 51.67 of 64 fF (SRAM output); fanout at most 8 of 8; slew 0.411 of 0.595 ns at slow | 54.97 fF; 8; 0.354 ns |
| Hold cells (`make check-sram-hold`) | at most 975 | 411 | 326 |
| Cell outputs without a load (`make unloaded-outputs`) | none | 0 | |
| Standard-cell power and area, workload at typical | below release 1.1's (74.56 mW, 1,209,142 um2) | 71.96 mW (27.36 in the clock tree), 1,161,568 um2 | 71.11 mW (26.43), 1,153,169 um2 |
| Idle power | at most 15% of the workload's standard-cell power | 3.07% | 1.99% |
| Static IR drop | at most 3% per rail | 0.126% VDD, 0.124% VSS | 0.105%, 0.118% |
| DRC, LVS | clean | clean, pass (SRAMs as the kit's black boxes) | |
| Size | about 32,000 cells | 54,284 logic cells at PHASES 16 | 54,340 |
| Outline | 1.6:1, die fixed at RTL freeze | die 2,276.00 x 1,422.38 um (1.600:1), 60.5% final | 60.2% |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS; release run SIGNOFF PASS | |

The logic is 1.7 times the planned size. The filter's multipliers, built without a full
adder cell in the kit, and the front end's tag array and pending search take most of it.
`PHASES` is at 16, the setting nearest the plan, and no function was cut. The RTL was
frozen at commit f1a83a4; the changes since, each with its reason, are listed in
doc/release.rst.

The clock to output of the handshake outputs in the release's timing models, slow
corner at 10 fF, is 4.306 ns (`fetch_req_valid`), 5.207 ns (`fetch_rsp_ready`) and 4.898
ns (`m_axis_tvalid`), against 5.412, 5.421 and 6.769 ns in release 1.2. Only
`fetch_req_valid` at slow lies within its port's spread: the placement stage left the
three registers 128 to 518 um from their pins, since they are on the clock pin's net and
a rule leaves such registers where global placement puts them (runs/route_10.rst).
Holding them at their pins (trial t2, runs/closure_round7.rst) moved two of the clock
control's registers to the west edge, with 0.93 ns of clock slew at the tree stage, so
that change is not in the repository.

## Open items

Nothing is open in the sign-off command on release 1.3, and `signoff/pending` holds no
row. Left for later:

- The handshake registers' distance from their pins in release 1.3 (above), with
  `fetch_rsp_ready` and `m_axis_tvalid` outside their ports' clock-to-output spread; a
  correction must hold the clock control's registers by the root too, and needs a
  routed run.
- The idle ratio rose from 1.99% (release 1.2) to 3.07%: the two ungated clock branches
  to the handshake registers draw 0.33 mW at idle (route-10); 0.37 mW of the rise was
  not traced to a cell.
- The control-logic mutant on `u_fill_engine.fill_beat_valid`'s reset value survives in
  route-10 (19 of 20, bar 70%); the command proved it equivalent in route-09 and did not
  here, and no test was added for it.
- A full-panel window is fetch-bound at 574 pixels per 1000 cycles, below the 780 of
  1080p50, because of the 128-tile cache.
- The clock band's spread causes most of the remaining hold cells (411 in route-10).
- The tree stage's database after the `scan_en` tree differed in its bytes between two
  runs on one placed database in route-09 (the logs were the same); not traced.
- SRAM timing and power rest on the kit's SRAM Liberty models.

Release 1.2 (route-08), release 1.1 (route-07), release 1.0 (route-03) and the runs
between the releases are in doc/release.rst and runs/.

## Using the repository

The test command, run by CI, is:

    make test

It lints the RTL, runs the reference model's self-test and builds and runs the twelve
bench runs in Verilator, then (`make bench-phases`) `+test=geometry`, `+test=switch` and
`+test=apb` again with the design's `PHASES` at 32 and at 64. Other targets:

| Target | What it does |
|---|---|
| `make bench-phases` | The bench on a copy of the top level whose default `PHASES` is 32, then 64 (made under build/bench), with the cases in tests/cases/phases32 and phases64 |
| `make cases` | Rewrites the bench vectors in tests/cases, and those for `PHASES` 32 and 64 in tests/cases/phases32 and phases64, from the reference model |
| `make model` | Runs the two Murphi models of the fill protocol (needs the Debian package rumur; outside CI) |
| `make synth`, `make floorplan`, `make place` | The flow through detailed placement, under build/flow |
| `make flow-ci` | The flow through global placement with its checks, as CI runs it |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make fourstate`, `make scan-shift` | Four-state reset simulation and scan shift simulation of netlists |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | Clock tree, global routing with repair, detailed routing, post-route repair on extracted parasitics with incremental routing, final database with parasitics, GDS |
| `make views` | Hand-off views under build/flow/results/.../views: GDS, abstract LEF, netlist, and SPEF, Liberty and the SDC of both modes for the slow, typical and fast corners |
| `make views-readback` | Reads the views back beside the kit, and the netlist with SPEF and SDC at slow and fast against the sign-off run |
| `make check-capture-timing`, `make check-cell-budget` | The design review's checks on the placed database |
| `make check-sram-hold` | Hold at the SRAM inputs and every hold cell of the final database against the area table's 975 |
| `make check-tree-slew` | Slew at every pin of both clock trees against the constraints' 200 ps clock-path limit, at each corner and mode on the final database |
| `make scan-enable-report` | `scan_en` in the scan mode at each corner: its buffers, the slew at its loads, and the worst setup and hold of every scan-enable and test-enable pin (fails where one is not timed) |
| `make port-outputs`, `make port-clock-to-output` | The register and cells behind every fetch and stream output and its distance to the pin (fails unless the handshake outputs come from a register through the port buffer alone), and the views' clock to output against each port's spread |
| `make port-register-faults` | Seeded faults in the handshake port registers, each to be caught by its assertion in the bench |
| `make power-split`, `make unloaded-outputs`, `make hold-classes` | Figures for the run records: the workload's standard-cell power by class of cell (after a sign-off run), cell outputs without a load (fails on any), and hold cells by the class of path they serve |
| `make signoff` | The flow to GDS, the sign-off command on every check with `--record`, then the four-state, scan shift, idle ratio, tree slew and SRAM hold checks, the views with their read-back, the record's figures, the `scan_en` report and the port outputs on the final database; every step runs and the target fails if any did |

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
