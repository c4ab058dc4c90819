// Clock control on the ungated clk_px holds the reset registers, the ENABLE synchronizer,
// the frame sequence and the root clock gate. A frame starts with a one-cycle frame_start
// and ends at a boundary, when the front end is idle and the filter pipeline is empty. A
// waiting commit is copied at a boundary, or at once while no frame runs. With ENABLE
// cleared the last frame drains, and the root gate closes once the output is empty.
module jw_clock_ctrl (
    input  logic clk_px,
    input  logic rst_px_n,
    input  logic scan_en,

    // Gated clock and resets
    output logic clk,
    output logic rst,
    output logic rst_px_q,

    // Commit and ENABLE
    input  logic enable,
    input  logic commit_waiting,
    input  logic commit_busy,
    input  logic loaded,
    output logic copy,

    // Frame sequence
    input  logic fe_idle,
    input  logic dp_pipe_empty,
    input  logic dp_out_empty,
    output logic frame_start,
    output logic run,
    output logic active
);

    // Reset input register and distribution stage
    logic reset_in_q;
    logic reset_q;

    always_ff @(posedge clk_px) begin
        reset_in_q <= !rst_px_n;
        reset_q <= reset_in_q;
    end

    assign rst_px_q = reset_in_q;
    assign rst = reset_q;

    // ENABLE synchronizer
    logic enable_sync;

    jw_sync #(
        .WIDTH (1)
    ) u_enable_sync (
        .clk (clk_px),
        .d   (enable),
        .q   (enable_sync)
    );

    // Frame sequence
    typedef enum logic [1:0] {
        OFF   = 2'd0,
        START = 2'd1,
        FRAME = 2'd2,
        DRAIN = 2'd3
    } state_t;

    state_t state_q;
    state_t state_next;
    logic   active_q;
    logic   frame_idle_q;
    logic   out_empty_q;
    logic   boundary;
    logic   stopped;
    logic   start_ok;

    // Idle reports
    // They come from across the die, so they are registered before use. Once idle at the
    // end of a frame they stay idle until the next frame_start, which makes the extra cycle
    // safe. The START cycle clears the frame report, and fe_idle must fall in the cycle after
    // frame_start.
    always_ff @(posedge clk_px) begin
        frame_idle_q <= fe_idle && dp_pipe_empty && state_q != START;
        out_empty_q <= dp_out_empty;
    end

    assign boundary = state_q == FRAME && frame_idle_q;
    assign stopped = state_q == OFF || state_q == DRAIN;
    assign start_ok = enable_sync && loaded && !commit_waiting;

    always_comb begin
        state_next = state_q;
        case (state_q)
            OFF: begin
                if (start_ok)
                    state_next = START;
            end
            START: begin
                state_next = FRAME;
            end
            FRAME: begin
                if (boundary && enable_sync)
                    state_next = START;
                else if (boundary)
                    state_next = DRAIN;
            end
            DRAIN: begin
                if (start_ok)
                    state_next = START;
                else if (out_empty_q)
                    state_next = OFF;
            end
        endcase
    end

    always_ff @(posedge clk_px) begin
        if (rst) begin
            state_q <= OFF;
            active_q <= 1'b0;
        end else begin
            state_q <= state_next;
            active_q <= state_next != OFF;
        end
    end

    // Copy at a boundary, or while stopped. The copy is taken one cycle before the
    // frame_start that uses it, because frame_start loads the steppers from the active set.
    assign copy = commit_waiting && (stopped || boundary);
    assign frame_start = state_q == START;
    assign run = state_q == START || state_q == FRAME;
    assign active = active_q;

    // Root clock gate
    // Forced open during reset so that the gated units see their reset, also when the
    // window was off. ENABLE with LOADED opens it through the frame states, and a commit
    // waiting in OFF opens it through commit_busy.
    logic gate_enable;

    assign gate_enable = reset_in_q || reset_q || commit_busy || state_q != OFF;

    // Checks
    a_gate_open_in_reset: assert property (@(posedge clk_px) !(reset_in_q || reset_q) || gate_enable);
    a_gate_closes_empty: assert property (@(posedge clk_px) disable iff (reset_q)
        !(state_q == DRAIN && state_next == OFF) || (fe_idle && dp_pipe_empty && dp_out_empty));

    jw_clock_gate u_root_gate (
        .clk         (clk_px),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (clk)
    );

endmodule
