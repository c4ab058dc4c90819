// APB4 register block on pclk: control, commit request, status, settings and weight table.
// Read data and the error flags are registered at the edge that ends the setup phase, so
// every access completes in its first access cycle without a path from pin to pin. The
// settings and the table have no reset and load only on a write, which lets synthesis put
// their flops behind clock gates that open on a write alone.
module jw_apb_regs #(
    parameter int PHASES = 32
) (
    input  logic                          pclk,
    input  logic                          presetn,

    // APB4 slave
    input  logic [11:0]                   apb_paddr,
    input  logic                          apb_psel,
    input  logic                          apb_penable,
    input  logic                          apb_pwrite,
    input  logic [31:0]                   apb_pwdata,
    input  logic [3:0]                    apb_pstrb,
    output logic                          apb_pready,
    output logic [31:0]                   apb_prdata,
    output logic                          apb_pslverr,

    // Control and handshake
    output logic                          enable,
    output logic                          commit_req,
    input  logic                          commit_ack,
    input  logic                          loaded,
    input  logic                          active,

    // Settings
    output logic [31:0]                   shadow_origin_x,
    output logic [31:0]                   shadow_origin_y,
    output logic [31:0]                   shadow_step_px_x,
    output logic [31:0]                   shadow_step_px_y,
    output logic [31:0]                   shadow_step_ln_x,
    output logic [31:0]                   shadow_step_ln_y,
    output logic [11:0]                   shadow_win_w_m1,
    output logic [11:0]                   shadow_win_h_m1,
    output logic [11:1]                   shadow_src_w_m1,
    output logic [11:0]                   shadow_src_h_m1,
    output logic [31:7]                   shadow_src_base,
    output logic [31:7]                   shadow_src_stride,
    output logic [7:0]                    shadow_border_y,
    output logic [7:0]                    shadow_border_cb,
    output logic [7:0]                    shadow_border_cr,
    output logic [9:0]                    shadow_predict_dist,
    output logic [2:0]                    shadow_split,
    output logic [(PHASES/2+1)*4*10-1:0]  shadow_weights
);

    localparam int ENTRIES = (PHASES / 2 + 1) * 4;
    localparam int INDEX_BITS = (ENTRIES > 128) ? 8 : (ENTRIES > 64) ? 7 : 6;

    // Word addresses
    localparam logic [9:0] WORD_CTRL        = 10'h000;
    localparam logic [9:0] WORD_COMMIT      = 10'h001;
    localparam logic [9:0] WORD_STATUS      = 10'h002;
    localparam logic [9:0] WORD_ORIGIN_X    = 10'h004;
    localparam logic [9:0] WORD_STEP_LN_Y   = 10'h009;
    localparam logic [9:0] WORD_WIN_SIZE    = 10'h00A;
    localparam logic [9:0] WORD_SRC_SIZE    = 10'h00B;
    localparam logic [9:0] WORD_SRC_BASE    = 10'h00C;
    localparam logic [9:0] WORD_SRC_STRIDE  = 10'h00D;
    localparam logic [9:0] WORD_BORDER      = 10'h00E;
    localparam logic [9:0] WORD_PREDICT     = 10'h00F;
    localparam logic [9:0] WORD_CACHE_SPLIT = 10'h010;

    // Ready from reset
    // The ready register is low in every cycle after an edge that sampled presetn low,
    // and stays low one cycle longer, so no access completes in the first cycle out of reset.
    logic presetn_q;
    logic pready_q;

    always_ff @(posedge pclk) begin
        presetn_q <= presetn;
        pready_q <= presetn && presetn_q;
    end

    assign apb_pready = pready_q;

    // Status from clk_px
    logic ack_sync;
    logic loaded_sync;
    logic active_sync;

    jw_sync #(
        .WIDTH (3)
    ) u_status_sync (
        .clk (pclk),
        .d   ({commit_ack, loaded, active}),
        .q   ({ack_sync, loaded_sync, active_sync})
    );

    logic request_q;
    logic [1:0] settle_q;
    logic commit_pending;

    // Pending stays up two cycles after the request falls. A clk_px reset can cut the
    // acknowledge to one cycle, and clk_px may then copy once more before it sees the
    // request low, so no setting may change until that has settled.
    assign commit_pending = request_q || ack_sync || settle_q[0];

    // Address decode
    logic [9:0] word;
    logic       aligned;
    logic       affine_hit;
    logic [2:0] affine_index;
    logic       weight_hit;
    logic [INDEX_BITS-1:0] weight_index;
    logic       shadowed_hit;
    logic       mapped;

    assign word = apb_paddr[11:2];
    assign aligned = apb_paddr[1:0] == 2'b00;
    assign affine_hit = word >= WORD_ORIGIN_X && word <= WORD_STEP_LN_Y;
    assign affine_index = 3'(word - WORD_ORIGIN_X);
    assign weight_index = word[INDEX_BITS-1:0];
    assign weight_hit = word[9:8] == 2'b01 && 32'(word[7:0]) < ENTRIES;
    assign shadowed_hit = affine_hit || weight_hit || (word >= WORD_WIN_SIZE && word <= WORD_CACHE_SPLIT);
    assign mapped = aligned && (word == WORD_CTRL || word == WORD_COMMIT || word == WORD_STATUS || shadowed_hit);

    // Storage
    logic        enable_q;
    logic [31:0] affine_q [6];
    logic [11:0] win_w_m1_q;
    logic [11:0] win_h_m1_q;
    logic [11:1] src_w_m1_q;
    logic [11:0] src_h_m1_q;
    logic [31:7] src_base_q;
    logic [31:7] src_stride_q;
    logic [7:0]  border_y_q;
    logic [7:0]  border_cb_q;
    logic [7:0]  border_cr_q;
    logic [9:0]  predict_q;
    logic [2:0]  split_q;
    logic [9:0]  weight_q [ENTRIES];

    // Read mux
    logic [31:0] read_data;

    always_comb begin
        read_data = '0;
        if (aligned) begin
            case (word)
                WORD_CTRL: read_data[0] = enable_q;
                WORD_COMMIT: read_data[0] = commit_pending;
                WORD_STATUS: read_data[2:0] = {active_sync, loaded_sync, commit_pending};
                WORD_WIN_SIZE: read_data = {4'b0, win_h_m1_q, 4'b0, win_w_m1_q};
                WORD_SRC_SIZE: read_data = {4'b0, src_h_m1_q, 4'b0, src_w_m1_q, 1'b1};
                WORD_SRC_BASE: read_data = {src_base_q, 7'b0};
                WORD_SRC_STRIDE: read_data = {src_stride_q, 7'b0};
                WORD_BORDER: read_data = {8'b0, border_cr_q, border_cb_q, border_y_q};
                WORD_PREDICT: read_data[9:0] = predict_q;
                WORD_CACHE_SPLIT: read_data[2:0] = split_q;
                default: begin
                    if (affine_hit)
                        read_data = affine_q[affine_index];
                    if (weight_hit)
                        read_data[9:0] = weight_q[weight_index];
                end
            endcase
        end
    end

    // Setup phase capture
    // Read data and error causes are taken at every edge of a transfer that does not
    // complete it, so an access held over the end of a reset still returns fresh data.
    logic        capture;
    logic [31:0] prdata_q;
    logic        unmapped_q;
    logic        status_write_q;
    logic        guarded_write_q;

    assign capture = apb_psel && !(apb_penable && pready_q);

    always_ff @(posedge pclk) begin
        if (!presetn) begin
            prdata_q <= '0;
            unmapped_q <= 1'b0;
            status_write_q <= 1'b0;
            guarded_write_q <= 1'b0;
        end else if (capture) begin
            prdata_q <= read_data;
            unmapped_q <= !mapped;
            status_write_q <= apb_pwrite && aligned && word == WORD_STATUS;
            guarded_write_q <= apb_pwrite && aligned && (shadowed_hit || word == WORD_COMMIT);
        end
    end

    // COMMIT_PENDING is taken in the access cycle itself, the same value that gates the write.
    assign apb_prdata = prdata_q;
    assign apb_pslverr = unmapped_q || status_write_q || (guarded_write_q && commit_pending);

    // Write strobes
    logic       write_ok;
    logic [3:0] lane;

    assign write_ok = apb_psel && apb_penable && apb_pwrite && pready_q && presetn && !apb_pslverr;
    assign lane = apb_pstrb & {4{write_ok}};

    // Control and commit request
    always_ff @(posedge pclk) begin
        if (!presetn) begin
            enable_q <= 1'b0;
        end else if (lane[0] && word == WORD_CTRL) begin
            enable_q <= apb_pwdata[0];
        end
    end

    always_ff @(posedge pclk) begin
        if (!presetn) begin
            request_q <= 1'b0;
        end else if (request_q && ack_sync) begin
            request_q <= 1'b0;
        end else if (lane[0] && word == WORD_COMMIT && apb_pwdata[0]) begin
            request_q <= 1'b1;
        end
    end

    always_ff @(posedge pclk) begin
        if (!presetn) begin
            settle_q <= 2'b00;
        end else if (request_q && ack_sync) begin
            settle_q <= 2'b11;
        end else begin
            settle_q <= {1'b0, settle_q[1]};
        end
    end

    assign enable = enable_q;
    assign commit_req = request_q;

    // Affine terms
    always_ff @(posedge pclk) begin
        for (int r = 0; r < 6; r++) begin
            for (int b = 0; b < 4; b++) begin
                if (lane[b] && affine_hit && affine_index == 3'(r))
                    affine_q[r][b*8 +: 8] <= apb_pwdata[b*8 +: 8];
            end
        end
    end

    // Window, source, border, predictor and split
    always_ff @(posedge pclk) begin
        if (lane[0] && word == WORD_WIN_SIZE)
            win_w_m1_q[7:0] <= apb_pwdata[7:0];
        if (lane[1] && word == WORD_WIN_SIZE)
            win_w_m1_q[11:8] <= apb_pwdata[11:8];
        if (lane[2] && word == WORD_WIN_SIZE)
            win_h_m1_q[7:0] <= apb_pwdata[23:16];
        if (lane[3] && word == WORD_WIN_SIZE)
            win_h_m1_q[11:8] <= apb_pwdata[27:24];

        if (lane[0] && word == WORD_SRC_SIZE)
            src_w_m1_q[7:1] <= apb_pwdata[7:1];
        if (lane[1] && word == WORD_SRC_SIZE)
            src_w_m1_q[11:8] <= apb_pwdata[11:8];
        if (lane[2] && word == WORD_SRC_SIZE)
            src_h_m1_q[7:0] <= apb_pwdata[23:16];
        if (lane[3] && word == WORD_SRC_SIZE)
            src_h_m1_q[11:8] <= apb_pwdata[27:24];

        if (lane[0] && word == WORD_SRC_BASE)
            src_base_q[7] <= apb_pwdata[7];
        if (lane[1] && word == WORD_SRC_BASE)
            src_base_q[15:8] <= apb_pwdata[15:8];
        if (lane[2] && word == WORD_SRC_BASE)
            src_base_q[23:16] <= apb_pwdata[23:16];
        if (lane[3] && word == WORD_SRC_BASE)
            src_base_q[31:24] <= apb_pwdata[31:24];

        if (lane[0] && word == WORD_SRC_STRIDE)
            src_stride_q[7] <= apb_pwdata[7];
        if (lane[1] && word == WORD_SRC_STRIDE)
            src_stride_q[15:8] <= apb_pwdata[15:8];
        if (lane[2] && word == WORD_SRC_STRIDE)
            src_stride_q[23:16] <= apb_pwdata[23:16];
        if (lane[3] && word == WORD_SRC_STRIDE)
            src_stride_q[31:24] <= apb_pwdata[31:24];

        if (lane[0] && word == WORD_BORDER)
            border_y_q <= apb_pwdata[7:0];
        if (lane[1] && word == WORD_BORDER)
            border_cb_q <= apb_pwdata[15:8];
        if (lane[2] && word == WORD_BORDER)
            border_cr_q <= apb_pwdata[23:16];

        if (lane[0] && word == WORD_PREDICT)
            predict_q[7:0] <= apb_pwdata[7:0];
        if (lane[1] && word == WORD_PREDICT)
            predict_q[9:8] <= apb_pwdata[9:8];

        if (lane[0] && word == WORD_CACHE_SPLIT)
            split_q <= apb_pwdata[2:0];
    end

    // Weight table
    always_ff @(posedge pclk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (lane[0] && weight_hit && weight_index == INDEX_BITS'(e))
                weight_q[e][7:0] <= apb_pwdata[7:0];
            if (lane[1] && weight_hit && weight_index == INDEX_BITS'(e))
                weight_q[e][9:8] <= apb_pwdata[9:8];
        end
    end

    // Settings out
    assign shadow_origin_x = affine_q[0];
    assign shadow_origin_y = affine_q[1];
    assign shadow_step_px_x = affine_q[2];
    assign shadow_step_px_y = affine_q[3];
    assign shadow_step_ln_x = affine_q[4];
    assign shadow_step_ln_y = affine_q[5];
    assign shadow_win_w_m1 = win_w_m1_q;
    assign shadow_win_h_m1 = win_h_m1_q;
    assign shadow_src_w_m1 = src_w_m1_q;
    assign shadow_src_h_m1 = src_h_m1_q;
    assign shadow_src_base = src_base_q;
    assign shadow_src_stride = src_stride_q;
    assign shadow_border_y = border_y_q;
    assign shadow_border_cb = border_cb_q;
    assign shadow_border_cr = border_cr_q;
    assign shadow_predict_dist = predict_q;
    assign shadow_split = split_q;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_weight_out
        assign shadow_weights[e*10 +: 10] = weight_q[e];
    end

endmodule
