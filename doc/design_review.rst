=========================
Jember-WARP design review
=========================

Before design work, concrete cases were worked through the plan against the
requirements alone: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards. Each
fault below is shown by a case that fails, and each one changed the plan. The
specification holds the fixed plan. R14 and R15 came from a second pass over the plan,
R16 from the testbench's angles run after the RTL was written, R17 from writing the
commit handshake in RTL, R18 from the sign-off timing of run route-03, R19 from that of
run route-05, and R20 to R22 from a review of R19's change against the requirements and
the changed plan alone. R23 comes from the constraints of release 1.2 and R24 from its
timing models (run route-08). The last column names the testbench run (``+test=NAME``),
assertion or flow check that covers the fault.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - R1
     - serious
     - Power-up with ENABLE = 0. The root clock gate stays closed through
       ``rst_px_n``, so no flop below it is reset, and ``m_axis_tvalid``,
       ``fetch_req_valid`` and ``fetch_rsp_ready`` keep their power-up values. The
       ``pclk`` storage gates never open, so ``presetn`` cannot clear ENABLE. In
       Icarus an unknown gated clock still counts as an edge and can hide this.
     - The root gate and every gate in front of registers with a reset are forced
       open while the reset is active, and the minimum reset lengths count the gate.
     - * ``+test=resets`` in ``make bench``: the random start has the root gate closed
         at time 0 with only ``rst_px_n`` to open it, every reset must pass an edge of
         the gated clock while ``rst`` is active (``a_reset_reaches_gated``), and the
         three outputs stay low from the reset until the next COMMIT or ENABLE write.
       * The four-state Icarus reset run.
       * ``a_gate_open_in_reset`` in the clock control.
   * - R2
     - serious
     - A COMMIT in mid-frame that changes BORDER, the table or SRC_BASE. The copy
       and tag clear hit while the old frame's last pixels are in C1 to C8 and fills
       for the next frame, stepped from the old source, are in flight. The last beats
       of frame N use the settings of frame N+1, and frame N+1 hits on stale tiles.
     - The predictor stops at the frame's last pixel. A frame boundary waits for the
       last issue, an empty request queue and in-flight table and an empty pipeline,
       and then copies, clears the tags and restarts both walkers.
     - * ``+test=switch``: a commit every frame that alternates SRC_BASE between two images
         and changes BORDER and the table, bit-exact around each boundary.
       * ``a_clear_after_landings`` in ``make bench``: at every frame start, no fill that
         was in the request register up to that edge is still landing after it.
   * - R3
     - serious
     - ``presetn`` one ``clk_px`` cycle before a frame boundary with a commit
       pending. Resetting the shadow set lets ``clk_px`` copy a mix of old, reset
       and new bits and run a whole frame on it.
     - ``presetn`` resets only the APB interface, ENABLE, the commit request and
       status. The settings and the table have no reset.
     - * ``+test=resets``: ``presetn`` swept from 6 cycles before to 4 after the boundary
         with a commit pending. The boundary is found from the frame's last beat,
         which leaves 11 cycles after the last issue.
       * The next frame matches the model for the old or the new set in full.
   * - R4
     - serious
     - A fixed slot ``{ty[2:0], tx[3:0]}`` maps only 256x32 source pixels. A
       192x192 window gives 0.74 pixels a cycle at 60 degrees and 0.2 at 90, and a
       512-wide window 0.55 at 0 degrees, because the predictor evicts tiles that
       the stepper still needs.
     - A slot split set per frame (CACHE_SPLIT, 64x2 to 2x64 tiles) with an 11-bit
       tag and the parity sub-arrays kept. The specification gives the envelope and
       the split for each window. A full-panel window stays fetch-bound.
     - * ``+test=angles``: 192x192 at 0, 45, 60 and 90 degrees with the split and
         PREDICT_DIST of the envelope, each at least 850 pixels per 1000 cycles, with
         the fill count.
       * ``+test=workload`` at 30 degrees.
       * ``+test=wide``: 512 wide at 0 degrees, and 1920 wide measured and listed.
   * - R5
     - serious
     - With y0 taken as the top luma row, chroma used rows y0 and y0+1, so an
       identity transform returned chroma one row up (ys = 10.25 gave row 9.25). A
       model written from the same text repeats the error.
     - x0 = floor(xs) and y0 = floor(ys) are defined once. Luma uses rows y0-1 to
       y0+2, chroma rows y0 and y0+1, and pair b holds row
       y0-1 + ((b - y0 + 1) mod 4).
     - * ``+test=geometry``: identity returns the source in luma and chroma.
       * Vertical Y and C ramps at fractional ys over all four values of y0 mod 4.
   * - R6
     - serious
     - Source edge at ys = 0.25. The taps clamp to rows 0, 0, 1 and 2, but pair 3
       can deliver only rows 3 mod 4, so it multiplies the wrong row by w0 (about 10
       codes off) or misses on tile row -1 and fetches below the source base.
     - The weight stage folds clamped taps into the pair that holds the clamped row
       and gives a row outside the source weight 0 without a tag check. Vertical
       weights are 11 bits. No fetch address leaves the source.
     - * ``+test=geometry``: sample rows in [0, 1) and [H-2, H-1] and both column edges at
         every phase, with a table whose outer taps are nonzero at phase 0.
       * An assertion that every fetch address lies inside the source.
   * - R7
     - serious
     - Both walkers start a frame at pixel 0. The stepper's demand holds the
       predictor, the two then move in step, and every fill is a demand: 0.40 pixels
       a cycle.
     - The stepper holds at frame start until the predictor leads by PREDICT_DIST or
       has passed the frame's last pixel. A demand protects only the demanded slot,
       and the predictor keeps running.
     - * ``+test=workload``: at least 850 pixels per 1000 cycles. In ``make bench``,
         ``a_no_late_demand`` fails on any demand after a frame's first line has been
         issued, and the run prints the demand counts.
       * The two protocol models (``make model``) check deadlock and data with these rules.
   * - R8
     - serious
     - The predictor searched the tags and the in-flight table but not its own
       queue. During the first line a tile was queued up to 16 times, and a copy
       still queued at the frame end landed after the tag clear with the old frame's
       data.
     - A tile is pending from entering the request queue until it lands, and both
       checks search queue and in-flight table. Tags clear only with the fill engine
       empty (R2).
     - * An assertion that no tile is requested while pending.
       * ``+test=switch``.
   * - R9
     - serious
     - A 100 um channel holding the bank pair's flops, rotated weights, the C4
       products, ties and hold cells is about 90% full without a halo and over 100%
       with a 10 um halo. Capture flops are pushed away from the ``A_DOUT`` pins on
       a path with 1.3 ns to spare.
     - Channels of 130 um at no more than 70% density, C4 in the spine, a 10 um halo
       on pin edges, a hard blockage in the 30 um back-to-back gap.
     - * The floorplan check in CI: placed density of each channel after global placement,
         and the halos.
       * ``make check-capture-timing`` on the placed database: setup slack at the slow
         corner of every path from an SRAM's ``A_DOUT`` to its capture register, at
         least 0.
   * - R10
     - serious
     - Every flop of the kit has an asynchronous reset pin to tie off, and each SRAM
       has about 206 constant pins. One tie cell per pin adds about 9,450 cells and
       68,600 um2, which takes utilization to 56% and placed cells to about 41,000.
     - Tie cells shared up to a fanout of 8 (about 1,200). Area and outline are
       derived with them.
     - * The floorplan check: tie count and utilization against 54%.
       * ``make check-cell-budget`` on the placed database: scan flops, other logic, tie
         and hold cells against their rows of the specification's area table (Area and
         outline).
   * - R11
     - moderate
     - SRAM inputs need about 1.0 ns of hold at the slow corner and 0.4 ns at the
       fast one against a launch of 0.17 to 0.37 ns. The fast figure comes from the
       kit's fast SRAM view, which is characterized at -55 C, not at the -40 C of
       the cells. About 600 inputs need delay, which is about 1,200 cells outside
       the budget.
     - SRAM clocks run about 0.5 ns ahead of their channel's flops, which also helps
       the read path, and the remaining hold cells (about 600) are budgeted in the
       channels. Since route-07 the tree stage sets each SRAM's lead from the hold
       slack at its own inputs (0.8 to 1.0 ns); trial t22 then had no hold cell in
       front of an SRAM input, against 899 in route-07.
     - * ``make check-sram-hold`` on the final database with its extracted parasitics:
         hold slack of every SRAM input that carries data, at the slow and fast
         corners, at least 0, and every hold cell against the area table's 975.
   * - R12
     - moderate
     - ENABLE cleared in mid-frame with ``m_axis_tready`` low. Closing the gate when
       the fills have drained loses pipeline pixels and freezes the register slice
       with ``m_axis_tvalid`` high, to be repeated later. Waiting for the last beat
       never ends while ``m_axis_tready`` stays low.
     - The drain ends when the ``m_axis_tlast`` beat is taken and queue, in-flight
       table, pipeline, FIFO and slice are empty. The interface obliges the blender
       to take the rest of the frame.
     - * ``+test=drain``: ENABLE cleared with ``m_axis_tready`` low for 10,000 cycles, then
         released, with no beat lost or repeated.
       * ``+test=random_ready``.
       * An assertion that the gate closes only when all is empty.
       * ``+test=idle`` starts after that point.
   * - R13
     - moderate
     - ``rst_px_n`` alone between frames with ENABLE = 1. The window restarts from
       reset values (a zero transform and table) while APB still reads the committed
       settings.
     - LOADED is cleared by ``rst_px_n`` and set by a completed copy. Frames and the
       root gate need it, STATUS shows it, and the window stays off until the next
       COMMIT.
     - * ``+test=resets``: ``rst_px_n`` at its minimum length in mid-frame, no beat until
         COMMIT and STATUS.LOADED = 0.
       * The first frame after the COMMIT has ``m_axis_tuser`` and matches the model.
   * - R14
     - serious
     - Edge clamping mixed Cb and Cr in the first and last source columns. With flat
       Cb = 100 and Cr = 200, an even output pixel at xs = 1918.5 of a 1920-wide
       source clamped its right tap to column 1919 (Cr) and gave 125 instead of 100.
     - Each chroma tap is clamped to the nearest column of its own type,
       clamp(c, tc, W-2+tc).
     - The ``chroma_edge`` case (``+test=geometry``).
   * - R15
     - serious
     - The next frame's first tiles are fetched right after the frame boundary, long
       before the blender takes that frame. A source buffer switched by the
       frame-buffer controller during the wait gives a torn window, made of two
       images.
     - The source changes only through a COMMIT, and the frame-buffer controller
       keeps the old buffer unchanged until that COMMIT is acknowledged.
     - ``+test=switch``, including a switch during the wait for
       ``m_axis_tready``.
   * - R16
     - moderate
     - A 192x192 window at 90 degrees gave 832 pixels per 1000 cycles. Every line
       that enters a new tile column needs the whole column of tiles at once, and the
       predictor waits there for queue room. Moving one pixel a cycle like the
       stepper, it regains the lead it loses only while the stepper stalls.
     - The predictor advances by two pixels in a cycle when pixels i and i+1 need at
       most two tile columns and two tile rows together and the double step keeps
       its lead within PREDICT_DIST. Above 45 degrees PREDICT_DIST is 512 (846 at
       256, 908 at 512).
     - ``+test=angles``: 90 degrees with CACHE_SPLIT = 1 and PREDICT_DIST = 512.
   * - R17
     - serious
     - ``rst_px_n`` while the commit request and acknowledge are both up. The reset
       cuts the acknowledge short, ``pclk`` sees it for one cycle and drops the
       request, and COMMIT_PENDING, then the request or the synchronized
       acknowledge, falls. ``clk_px`` still sees the request high after its reset
       and copies once more, so a setting written right after COMMIT_PENDING falls
       can reach the active set torn.
     - COMMIT_PENDING stays 1 for two ``pclk`` cycles after the request falls, until
       ``clk_px`` has seen the request low.
     - ``+test=resets``: ``rst_px_n``, alone and with ``presetn``, in each cycle of
       the commit handshake.
   * - R18
     - serious
     - A beat at the fetch port with the fill count and beat counter a compare and a
       shift behind ``fetch_rsp_valid``. About 3.2 ns are left inside the macro for the
       wire from the west pins and that logic, and in run route-03 the paths missed
       setup at the slow corner by 0.372 ns.
     - Every fetch input goes only to registers beside the pins, and the fill engine
       counts the registered beat and request. A miss lands one cycle later (landing
       time 4 cycles), a hit is unchanged.
     - Sign-off setup at the slow corner; ``+test=latency`` and the landing checks of
       every run; the pipeline model with the response register (``make model``).
   * - R19
     - serious
     - A walker's head decision in the same cycle as its tag read. The predictor read
       32 tags of 11 bits per sub-array, compared them with the head, combined hit
       and pending into ready, and its step enabled about 200 head registers. In run
       route-05 this missed setup at the slow corner by 0.583 ns, and the stepper's
       issue by 0.114 ns. Three changes to how the step reached its registers did not
       close it (route-03, route-04, route-05).
     - Each walker looks up the window that becomes its head a cycle ahead and keeps
       hit, busy and pending in registers, corrected for the cycle's landing and
       request, and their compare with the request register's next contents (Head
       lookups). The stepper gains a lookup stage ahead of C0, and the predictor
       copies its candidate window with its one-hot selects into registers a cycle
       ahead and takes no fresh copy (a window written in that cycle, or a wrong
       guess of the step size).
     - The bench's head-state check against a direct lookup in every cycle;
       ``a_candidate_position``, ``a_candidate_copy``, ``a_load_settled``,
       ``a_pop_is_landing``; the bench figures (60 and 90 degrees lose 2 pixels per
       1000 cycles each, the others unchanged); sign-off setup at the slow corner.
   * - R20
     - medium
     - The changed plan named only hit, busy and pending as the head's state, so it
       gave the predictor no protection state. A head carried since before a demand
       on its slot would see the slot free after the demanded tile's first landing
       and prefetch another tile into the protected slot, which evicts the demanded
       tile.
     - The predictor compares its head's slots with the protection registers in the
       decision cycle, as the RTL does. The plan now says so.
     - ``a_prefetch_not_protected`` in the tag array, seen to fail in
       ``+test=random_ready`` with the protection compare removed.
   * - R21
     - medium
     - The reset list did not name the slot protections, the stepper's stages or the
       heads' state. A protection left over from a reset in mid-frame would keep the
       predictor waiting on its slot at the next frame, while the stepper waits for
       the predictor's lead.
     - ``rst`` clears the protections, the skid, the lookup stage, both heads and
       their lookup state, as the RTL does. The reset list in the plan names them.
     - ``+test=resets``: each reset in mid-traffic and a frame after it.
   * - R22
     - medium
     - The plan counted the request register's room "before this cycle's send" only,
       which read as the queued entries alone. With the in-flight table full, two
       prefetches taken back to back would enter a full queue, and the lost one's
       slot would stay pending for ever.
     - The room counts the register's own request of the same kind, as the RTL does.
       The plan now says so.
     - ``a_queue_room`` in the fill engine, seen to fail in ``+test=workload`` and
       ``+test=random_ready`` with the room count one entry too large.
   * - R23
     - medium
     - Scan at 25 MHz with ``scan_en`` held by case analysis in both sign-off modes
       (0 in func, 1 in shift). The change of ``scan_en`` into each scan flop's
       scan-enable pin and each clock gate's test enable was timed in no sign-off
       mode, only in the flow's own session. In run route-08 placement's fanout repair
       had left a ``sg13g2_buf_1`` driving eight test enables with 1.22 ns of slew at
       the slow corner, and a chain of 12 ``sg13g2_buf_16`` on one branch.
     - The shift mode becomes the scan mode: both clocks at 40 ns, ``scan_en`` free, so
       shift, capture and the change of ``scan_en`` are timed in one mode; func keeps
       ``scan_en`` at 0. The tree stage builds the ``scan_en`` distribution by position
       (Scan and modes).
     - The sign-off command's slack, clocks and electrical checks in the shift mode;
       ``make scan-enable-report`` (every scan-enable and test-enable pin timed, with
       the worst setup and hold and the slew at the loads), in ``make signoff``.
   * - R24
     - medium
     - ``fetch_req_valid``, ``fetch_rsp_ready`` and ``m_axis_tvalid`` were ANDed with
       ``rst_px_q``, the reset input register near the south pins. In run route-08 the
       timing model's clock to ``m_axis_tvalid`` was 6.758 ns at the slow corner against
       5.681 ns in route-07, over about 1.2 mm of wire and two ``sg13g2_buf_1``, and
       its output slack of 0.943 ns was the run's worst; it moves with placement, so the
       abutting blender could not rely on it.
     - Each of the three outputs comes from a register of its own at its pin, which
       takes its inner register's next value ANDed with ``rst_px_n``, so the cycle
       behaviour is unchanged (Resets). These registers run on the ungated ``clk_px``,
       so the first edge that samples ``rst_px_n`` low reaches them with the root gate
       closed (R1). The tree stage gives each side's registers a branch of the ungated
       tree timed to the mean register arrival. The placement stage leaves them where
       global placement puts them, as it does every register on that net (128 to
       518 um from their pins in release 1.3).
     - ``a_fetch_req_valid``, ``a_fetch_rsp_ready`` and ``a_port_valid`` at every
       ``clk_px`` edge, each seen to fail on a seeded fault
       (``scripts/port_register_faults``); the bench's checks of the three outputs
       after each ``rst_px_n`` in ``+test=resets``; the four-state reset run, which
       fails with the port registers on the gated clock and passes with them ungated;
       ``make port-outputs`` (register and port buffer alone) and
       ``make port-clock-to-output`` on the views, in ``make signoff``.

R16 changes only how the predictor steps, not the protocol's rules (one request a
cycle, no request while a tile is pending, at most one fill pending per slot, and a
wait while a slot is pending or protected), and it was checked against them by the
testbench runs and the RTL's pending assertions, not by a new run of the protocol
models, which abstract pixels and were not rerun.

Two budget figures were also corrected. The fetch port keeps about 3.2 ns inside the
macro rather than 3.4 ns, and the SRAM read stage leaves about 1.3 ns rather than
1.8 ns.

At release 1.1 (run route-07, commit 9253726, SIGNOFF PASS) the sign-off checks that
cover R18 and R19 pass: setup at the slow corner is +0.092 ns, and its worst path runs
inside the predictor's window queue, not through the fetch port's registers or the
heads' lookups. The bench runs named in the last column pass in that run (16 of 16
items of the bench check), with the bench figures of the release page. At release 1.2
(run route-08, commit e4914ec, SIGNOFF PASS, same RTL) the same checks pass: setup at
slow is +0.087 ns on a path inside the predictor (``predict_head_index`` to the status
block's ``request_slot``), and the bench check passes 16 of 16 items with the same
figures.

Run route-09 (commit a529318, not a release) covers R23 and R24: the sign-off command
gives SIGNOFF PASS with ``scan_en`` free in the shift mode, ``make scan-enable-report``
passes at every corner (8,730 scan-enable and 372 test-enable pins timed), and ``make
port-outputs`` passes once its own fault was fixed (2f0d736). Its four-state simulation
failed on the power-up cycle of the port registers, then on the gated clock. Release 1.3
(run route-10, commit 99cc82f, SIGNOFF PASS, release run SIGNOFF PASS) has them on the
ungated clock and covers R23 and R24: the four-state simulation passes on its final
database, ``make scan-enable-report`` passes at every corner (8,730 scan-enable and 371
test-enable pins timed), and ``make port-outputs`` and ``make port-clock-to-output``
pass, the latter with its goal missed (the registers stand 128 to 518 um from their pins
in that run; runs/route_10.rst).
