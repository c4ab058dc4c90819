// The commit request from pclk is synchronized on the ungated clk_px. When clock control
// asks for the copy, every setting and the weight table load into the active set, LOADED
// is set and the acknowledge rises until the request is seen low. The settings cannot
// change while the request or the acknowledge is visible, so they are sampled here
// without synchronizers of their own.
module jw_config_cdc #(
    parameter int PHASES = 32
) (
    input  logic                          clk_px,
    input  logic                          clk,
    input  logic                          rst,

    // Handshake
    input  logic                          commit_req,
    output logic                          commit_ack,
    output logic                          commit_waiting,
    output logic                          commit_busy,
    input  logic                          copy,
    output logic                          loaded,

    // Settings from pclk
    input  logic [31:0]                   shadow_origin_x,
    input  logic [31:0]                   shadow_origin_y,
    input  logic [31:0]                   shadow_step_px_x,
    input  logic [31:0]                   shadow_step_px_y,
    input  logic [31:0]                   shadow_step_ln_x,
    input  logic [31:0]                   shadow_step_ln_y,
    input  logic [11:0]                   shadow_win_w_m1,
    input  logic [11:0]                   shadow_win_h_m1,
    input  logic [11:1]                   shadow_src_w_m1,
    input  logic [11:0]                   shadow_src_h_m1,
    input  logic [31:7]                   shadow_src_base,
    input  logic [31:7]                   shadow_src_stride,
    input  logic [7:0]                    shadow_border_y,
    input  logic [7:0]                    shadow_border_cb,
    input  logic [7:0]                    shadow_border_cr,
    input  logic [9:0]                    shadow_predict_dist,
    input  logic [2:0]                    shadow_split,
    input  logic [(PHASES/2+1)*4*10-1:0]  shadow_weights,

    // Active set
    output logic [31:0]                   cfg_origin_x,
    output logic [31:0]                   cfg_origin_y,
    output logic [31:0]                   cfg_step_px_x,
    output logic [31:0]                   cfg_step_px_y,
    output logic [31:0]                   cfg_step_ln_x,
    output logic [31:0]                   cfg_step_ln_y,
    output logic [11:0]                   cfg_win_w_m1,
    output logic [11:0]                   cfg_win_h_m1,
    output logic [11:0]                   cfg_src_w_m1,
    output logic [11:0]                   cfg_src_h_m1,
    output logic [31:7]                   cfg_src_base,
    output logic [31:7]                   cfg_src_stride,
    output logic [7:0]                    cfg_border_y,
    output logic [7:0]                    cfg_border_cb,
    output logic [7:0]                    cfg_border_cr,
    output logic [9:0]                    cfg_predict_dist,
    output logic [2:0]                    cfg_split,
    output logic [(PHASES/2+1)*4*10-1:0]  cfg_weights
);

    // Request synchronizer
    logic request_sync;

    jw_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (clk_px),
        .d   (commit_req),
        .q   (request_sync)
    );

    // Acknowledge and LOADED
    logic ack_q;
    logic loaded_q;

    always_ff @(posedge clk_px) begin
        if (rst) begin
            ack_q <= 1'b0;
        end else if (copy) begin
            ack_q <= 1'b1;
        end else if (!request_sync) begin
            ack_q <= 1'b0;
        end
    end

    always_ff @(posedge clk_px) begin
        if (rst) begin
            loaded_q <= 1'b0;
        end else if (copy) begin
            loaded_q <= 1'b1;
        end
    end

    assign commit_ack = ack_q;
    assign commit_waiting = request_sync && !ack_q;
    assign commit_busy = request_sync || ack_q;
    assign loaded = loaded_q;

    // Slot split, clamped to 1..6
    logic [2:0] split_clamped;

    always_comb begin
        split_clamped = shadow_split;
        if (shadow_split == 3'd0)
            split_clamped = 3'd1;
        if (shadow_split == 3'd7)
            split_clamped = 3'd6;
    end

    // Active set copy
    logic [11:1] src_w_m1_q;

    assign cfg_src_w_m1 = {src_w_m1_q, 1'b1};

    // No reset: LOADED guards every use, and the copy is the only way in.
    always_ff @(posedge clk) begin
        if (copy) begin
            cfg_origin_x <= shadow_origin_x;
            cfg_origin_y <= shadow_origin_y;
            cfg_step_px_x <= shadow_step_px_x;
            cfg_step_px_y <= shadow_step_px_y;
            cfg_step_ln_x <= shadow_step_ln_x;
            cfg_step_ln_y <= shadow_step_ln_y;
            cfg_win_w_m1 <= shadow_win_w_m1;
            cfg_win_h_m1 <= shadow_win_h_m1;
            src_w_m1_q <= shadow_src_w_m1;
            cfg_src_h_m1 <= shadow_src_h_m1;
            cfg_src_base <= shadow_src_base;
            cfg_src_stride <= shadow_src_stride;
            cfg_border_y <= shadow_border_y;
            cfg_border_cb <= shadow_border_cb;
            cfg_border_cr <= shadow_border_cr;
            cfg_predict_dist <= shadow_predict_dist;
            cfg_split <= split_clamped;
            cfg_weights <= shadow_weights;
        end
    end

endmodule
