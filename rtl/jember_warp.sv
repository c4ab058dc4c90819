// Jember-WARP affine bicubic window warper, top level
module jember_warp #(
    parameter int PHASES = 16
) (
    // Fetch port
    output logic        fetch_req_valid,
    input  logic        fetch_req_ready,
    output logic [31:0] fetch_req_addr,
    input  logic        fetch_rsp_valid,
    output logic        fetch_rsp_ready,
    input  logic [63:0] fetch_rsp_data,

    // Output stream
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [15:0] m_axis_tdata,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,

    // APB4
    input  logic        pclk,
    input  logic        presetn,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    // Protection type is accepted and ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  apb_pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        apb_pready,
    output logic [31:0] apb_prdata,
    output logic        apb_pslverr,

    // Pixel clock and reset
    input  logic        clk_px,
    input  logic        rst_px_n,

    // Scan
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    localparam int NP = PHASES / 2 + 1;
    localparam int PB = (PHASES == 64) ? 6 : (PHASES == 32) ? 5 : 4;

    // The flow stitches the scan chains and drives scan_out.
    assign scan_out = 8'd0;

    // Clocks and resets
    logic clk;
    logic rst;
    logic rst_px_q;

    // Commit and frame control
    logic enable;
    logic commit_req;
    logic commit_ack;
    logic commit_waiting;
    logic commit_busy;
    logic copy;
    logic loaded;
    logic active;
    logic frame_start;
    logic run;
    logic fe_idle;
    logic dp_pipe_empty;
    logic dp_out_empty;

    // Settings
    logic [31:0]      shadow_origin_x;
    logic [31:0]      shadow_origin_y;
    logic [31:0]      shadow_step_px_x;
    logic [31:0]      shadow_step_px_y;
    logic [31:0]      shadow_step_ln_x;
    logic [31:0]      shadow_step_ln_y;
    logic [11:0]      shadow_win_w_m1;
    logic [11:0]      shadow_win_h_m1;
    logic [11:1]      shadow_src_w_m1;
    logic [11:0]      shadow_src_h_m1;
    logic [31:7]      shadow_src_base;
    logic [31:7]      shadow_src_stride;
    logic [7:0]       shadow_border_y;
    logic [7:0]       shadow_border_cb;
    logic [7:0]       shadow_border_cr;
    logic [9:0]       shadow_predict_dist;
    logic [2:0]       shadow_split;
    logic [NP*40-1:0] shadow_weights;

    // Active set
    logic [31:0]      cfg_origin_x;
    logic [31:0]      cfg_origin_y;
    logic [31:0]      cfg_step_px_x;
    logic [31:0]      cfg_step_px_y;
    logic [31:0]      cfg_step_ln_x;
    logic [31:0]      cfg_step_ln_y;
    logic [11:0]      cfg_win_w_m1;
    logic [11:0]      cfg_win_h_m1;
    logic [11:0]      cfg_src_w_m1;
    logic [11:0]      cfg_src_h_m1;
    logic [31:7]      cfg_src_base;
    logic [31:7]      cfg_src_stride;
    logic [7:0]       cfg_border_y;
    logic [7:0]       cfg_border_cb;
    logic [7:0]       cfg_border_cr;
    logic [9:0]       cfg_predict_dist;
    logic [2:0]       cfg_split;
    logic [NP*40-1:0] cfg_weights;

    // Tag lookups and requests
    logic [43:0]  step_lookup_tag;
    logic [127:0] step_lookup_select;
    logic [3:0]   step_hit;
    logic [3:0]   step_busy;
    logic [19:0]  predict_lookup_index;
    logic [43:0]  predict_lookup_tag;
    logic [127:0] predict_lookup_select;
    logic [3:0]   predict_hit;
    logic [3:0]   predict_busy;
    logic [3:0]   predict_pending;
    logic [19:0]  predict_head_index;
    logic [3:0]   predict_protected;
    logic         demand_valid;
    logic [6:0]   demand_key;
    logic [10:0]  demand_tag;
    logic         predict_valid;
    logic [6:0]   predict_key;
    logic [10:0]  predict_tag;
    logic         request_valid;
    logic         request_demand;
    logic [6:0]   request_key;
    logic [10:0]  request_tag;
    logic         request_next_valid;
    logic [6:0]   request_next_key;
    logic [10:0]  request_next_tag;
    logic         step_done;
    logic         predict_done;
    logic         predict_lead_ok;
    logic         out_credit;

    // Fill beats and landing
    logic        fill_beat_valid;
    logic [1:0]  fill_beat_row;
    logic [1:0]  fill_beat_word;
    logic [63:0] fill_beat_data;
    logic        land_valid;
    logic        land_half;
    logic [6:0]  land_slot;
    logic [6:0]  land_key;
    logic [10:0] land_tag;
    logic        land_hold;

    // Issue bundle
    logic          iss_valid;
    logic          iss_border;
    logic          iss_cr;
    logic          iss_first;
    logic          iss_eol;
    logic [31:0]   iss_addr_even;
    logic [31:0]   iss_addr_odd;
    logic          iss_left_odd;
    logic [11:0]   iss_col;
    logic [5:0]    iss_ccol;
    logic [PB-1:0] iss_phase_x;
    logic [PB-1:0] iss_phase_y;
    logic [7:0]    iss_fx8;
    logic [7:0]    iss_fy8;
    logic [1:0]    iss_y0m4;
    logic [1:0]    iss_tap_lo;
    logic [1:0]    iss_tap_hi;

    // Datapath
    logic [127:0] pair_luma;
    logic [63:0]  pair_chroma;
    logic [43:0]  wt_luma_v;
    logic [1:0]   wt_chroma_row;
    logic [7:0]   wt_chroma_v;
    logic [39:0]  wt_luma_h;
    logic [7:0]   wt_chroma_h;
    logic         px_valid;
    logic [15:0]  px_data;
    logic         px_first;
    logic         px_last;
    logic         flt_empty;

    // Fetch port held off in reset
    // The handshake inputs are masked with the outputs, so that no transfer is counted
    // inside while the port shows none.
    logic fill_req_valid;
    logic fill_req_ready;
    logic fill_rsp_valid;
    logic fill_rsp_ready;

    assign fill_req_ready = fetch_req_ready && !rst_px_q;
    assign fill_rsp_valid = fetch_rsp_valid && !rst_px_q;

    // The handshake outputs come from registers at the pins (port_req_valid and
    // port_rsp_ready in the fill engine), on the ungated clk_px, which take rst_px_n ahead of
    // the reset input register, so each equals its inner register masked with rst_px_q in
    // every cycle. At an edge where the root gate is open both registers load together. At an
    // edge where it is closed the inner register holds and the pin's register loads the inner
    // register's next value, which is then the held value (0, as the engine is idle). Both
    // are checked at every clk_px edge from the second on, the root gate's closed cycles
    // included.
    a_fetch_req_valid: assert property (@(posedge clk_px) 1 |=> fetch_req_valid == (fill_req_valid && !rst_px_q));
    a_fetch_rsp_ready: assert property (@(posedge clk_px) 1 |=> fetch_rsp_ready == (fill_rsp_ready && !rst_px_q));

    // Register block (pclk)
    jw_apb_regs #(
        .PHASES (PHASES)
    ) u_apb_regs (
        .pclk                (pclk),
        .presetn             (presetn),
        .apb_paddr           (apb_paddr),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_pwdata          (apb_pwdata),
        .apb_pstrb           (apb_pstrb),
        .apb_pready          (apb_pready),
        .apb_prdata          (apb_prdata),
        .apb_pslverr         (apb_pslverr),
        .enable              (enable),
        .commit_req          (commit_req),
        .commit_ack          (commit_ack),
        .loaded              (loaded),
        .active              (active),
        .shadow_origin_x     (shadow_origin_x),
        .shadow_origin_y     (shadow_origin_y),
        .shadow_step_px_x    (shadow_step_px_x),
        .shadow_step_px_y    (shadow_step_px_y),
        .shadow_step_ln_x    (shadow_step_ln_x),
        .shadow_step_ln_y    (shadow_step_ln_y),
        .shadow_win_w_m1     (shadow_win_w_m1),
        .shadow_win_h_m1     (shadow_win_h_m1),
        .shadow_src_w_m1     (shadow_src_w_m1),
        .shadow_src_h_m1     (shadow_src_h_m1),
        .shadow_src_base     (shadow_src_base),
        .shadow_src_stride   (shadow_src_stride),
        .shadow_border_y     (shadow_border_y),
        .shadow_border_cb    (shadow_border_cb),
        .shadow_border_cr    (shadow_border_cr),
        .shadow_predict_dist (shadow_predict_dist),
        .shadow_split        (shadow_split),
        .shadow_weights      (shadow_weights)
    );

    // Clock control (ungated clk_px)
    jw_clock_ctrl u_clock_ctrl (
        .clk_px         (clk_px),
        .rst_px_n       (rst_px_n),
        .scan_en        (scan_en),
        .clk            (clk),
        .rst            (rst),
        .rst_px_q       (rst_px_q),
        .enable         (enable),
        .commit_waiting (commit_waiting),
        .commit_busy    (commit_busy),
        .loaded         (loaded),
        .copy           (copy),
        .fe_idle        (fe_idle),
        .dp_pipe_empty  (dp_pipe_empty),
        .dp_out_empty   (dp_out_empty),
        .frame_start    (frame_start),
        .run            (run),
        .active         (active)
    );

    // Commit handshake and active set
    jw_config_cdc #(
        .PHASES (PHASES)
    ) u_config_cdc (
        .clk_px              (clk_px),
        .clk                 (clk),
        .rst                 (rst),
        .commit_req          (commit_req),
        .commit_ack          (commit_ack),
        .commit_waiting      (commit_waiting),
        .commit_busy         (commit_busy),
        .copy                (copy),
        .loaded              (loaded),
        .shadow_origin_x     (shadow_origin_x),
        .shadow_origin_y     (shadow_origin_y),
        .shadow_step_px_x    (shadow_step_px_x),
        .shadow_step_px_y    (shadow_step_px_y),
        .shadow_step_ln_x    (shadow_step_ln_x),
        .shadow_step_ln_y    (shadow_step_ln_y),
        .shadow_win_w_m1     (shadow_win_w_m1),
        .shadow_win_h_m1     (shadow_win_h_m1),
        .shadow_src_w_m1     (shadow_src_w_m1),
        .shadow_src_h_m1     (shadow_src_h_m1),
        .shadow_src_base     (shadow_src_base),
        .shadow_src_stride   (shadow_src_stride),
        .shadow_border_y     (shadow_border_y),
        .shadow_border_cb    (shadow_border_cb),
        .shadow_border_cr    (shadow_border_cr),
        .shadow_predict_dist (shadow_predict_dist),
        .shadow_split        (shadow_split),
        .shadow_weights      (shadow_weights),
        .cfg_origin_x        (cfg_origin_x),
        .cfg_origin_y        (cfg_origin_y),
        .cfg_step_px_x       (cfg_step_px_x),
        .cfg_step_px_y       (cfg_step_px_y),
        .cfg_step_ln_x       (cfg_step_ln_x),
        .cfg_step_ln_y       (cfg_step_ln_y),
        .cfg_win_w_m1        (cfg_win_w_m1),
        .cfg_win_h_m1        (cfg_win_h_m1),
        .cfg_src_w_m1        (cfg_src_w_m1),
        .cfg_src_h_m1        (cfg_src_h_m1),
        .cfg_src_base        (cfg_src_base),
        .cfg_src_stride      (cfg_src_stride),
        .cfg_border_y        (cfg_border_y),
        .cfg_border_cb       (cfg_border_cb),
        .cfg_border_cr       (cfg_border_cr),
        .cfg_predict_dist    (cfg_predict_dist),
        .cfg_split           (cfg_split),
        .cfg_weights         (cfg_weights)
    );

    // Coordinate stepper
    jw_stepper #(
        .PHASES (PHASES)
    ) u_stepper (
        .clk                (clk),
        .rst                (rst),
        .frame_start        (frame_start),
        .run                (run),
        .step_done          (step_done),
        .cfg_origin_x       (cfg_origin_x),
        .cfg_origin_y       (cfg_origin_y),
        .cfg_step_px_x      (cfg_step_px_x),
        .cfg_step_px_y      (cfg_step_px_y),
        .cfg_step_ln_x      (cfg_step_ln_x),
        .cfg_step_ln_y      (cfg_step_ln_y),
        .cfg_win_w_m1       (cfg_win_w_m1),
        .cfg_win_h_m1       (cfg_win_h_m1),
        .cfg_src_w_m1       (cfg_src_w_m1),
        .cfg_src_h_m1       (cfg_src_h_m1),
        .cfg_split          (cfg_split),
        .step_lookup_tag    (step_lookup_tag),
        .step_lookup_select (step_lookup_select),
        .step_hit           (step_hit),
        .step_busy          (step_busy),
        .request_valid      (request_valid),
        .request_key        (request_key),
        .request_tag        (request_tag),
        .request_next_valid (request_next_valid),
        .request_next_key   (request_next_key),
        .request_next_tag   (request_next_tag),
        .land_valid         (land_valid),
        .land_half          (land_half),
        .land_key           (land_key),
        .land_tag           (land_tag),
        .demand_valid       (demand_valid),
        .demand_key         (demand_key),
        .demand_tag         (demand_tag),
        .out_credit         (out_credit),
        .land_hold          (land_hold),
        .predict_lead_ok    (predict_lead_ok),
        .iss_valid          (iss_valid),
        .iss_border         (iss_border),
        .iss_cr             (iss_cr),
        .iss_first          (iss_first),
        .iss_eol            (iss_eol),
        .iss_addr_even      (iss_addr_even),
        .iss_addr_odd       (iss_addr_odd),
        .iss_left_odd       (iss_left_odd),
        .iss_col            (iss_col),
        .iss_ccol           (iss_ccol),
        .iss_phase_x        (iss_phase_x),
        .iss_phase_y        (iss_phase_y),
        .iss_fx8            (iss_fx8),
        .iss_fy8            (iss_fy8),
        .iss_y0m4           (iss_y0m4),
        .iss_tap_lo         (iss_tap_lo),
        .iss_tap_hi         (iss_tap_hi)
    );

    // Miss predictor
    jw_predictor u_predictor (
        .clk                   (clk),
        .rst                   (rst),
        .frame_start           (frame_start),
        .run                   (run),
        .predict_done          (predict_done),
        .predict_lead_ok       (predict_lead_ok),
        .cfg_origin_x          (cfg_origin_x),
        .cfg_origin_y          (cfg_origin_y),
        .cfg_step_px_x         (cfg_step_px_x),
        .cfg_step_px_y         (cfg_step_px_y),
        .cfg_step_ln_x         (cfg_step_ln_x),
        .cfg_step_ln_y         (cfg_step_ln_y),
        .cfg_win_w_m1          (cfg_win_w_m1),
        .cfg_win_h_m1          (cfg_win_h_m1),
        .cfg_src_w_m1          (cfg_src_w_m1),
        .cfg_src_h_m1          (cfg_src_h_m1),
        .cfg_split             (cfg_split),
        .cfg_predict_dist      (cfg_predict_dist),
        .predict_lookup_index  (predict_lookup_index),
        .predict_lookup_tag    (predict_lookup_tag),
        .predict_lookup_select (predict_lookup_select),
        .predict_hit           (predict_hit),
        .predict_busy          (predict_busy),
        .predict_pending       (predict_pending),
        .predict_head_index    (predict_head_index),
        .predict_protected     (predict_protected),
        .request_valid         (request_valid),
        .request_key           (request_key),
        .request_tag           (request_tag),
        .request_next_valid    (request_next_valid),
        .request_next_key      (request_next_key),
        .request_next_tag      (request_next_tag),
        .land_valid            (land_valid),
        .land_half             (land_half),
        .land_key              (land_key),
        .land_tag              (land_tag),
        .predict_valid         (predict_valid),
        .predict_key           (predict_key),
        .predict_tag           (predict_tag),
        .iss_valid             (iss_valid)
    );

    // Tag array
    jw_tag_array u_tag_array (
        .clk                   (clk),
        .rst                   (rst),
        .frame_start           (frame_start),
        .step_lookup_tag       (step_lookup_tag),
        .step_lookup_select    (step_lookup_select),
        .step_hit              (step_hit),
        .step_busy             (step_busy),
        .predict_lookup_tag    (predict_lookup_tag),
        .predict_lookup_select (predict_lookup_select),
        .predict_hit           (predict_hit),
        .predict_busy          (predict_busy),
        .predict_head_index    (predict_head_index),
        .predict_protected     (predict_protected),
        .request_valid         (request_valid),
        .request_demand        (request_demand),
        .request_key           (request_key),
        .iss_valid             (iss_valid),
        .land_valid            (land_valid),
        .land_half             (land_half),
        .land_key              (land_key),
        .land_tag              (land_tag)
    );

    // Fill engine
    jw_fill_engine u_fill_engine (
        .clk                  (clk),
        .clk_px               (clk_px),
        .rst                  (rst),
        .cfg_src_base         (cfg_src_base),
        .cfg_src_stride       (cfg_src_stride),
        .cfg_src_w_m1         (cfg_src_w_m1),
        .cfg_src_h_m1         (cfg_src_h_m1),
        .cfg_split            (cfg_split),
        .demand_valid         (demand_valid),
        .demand_key           (demand_key),
        .demand_tag           (demand_tag),
        .predict_valid        (predict_valid),
        .predict_key          (predict_key),
        .predict_tag          (predict_tag),
        .request_valid        (request_valid),
        .request_demand       (request_demand),
        .request_key          (request_key),
        .request_tag          (request_tag),
        .request_next_valid   (request_next_valid),
        .request_next_key     (request_next_key),
        .request_next_tag     (request_next_tag),
        .predict_lookup_index (predict_lookup_index),
        .predict_lookup_tag   (predict_lookup_tag),
        .predict_pending      (predict_pending),
        .fetch_req_valid      (fill_req_valid),
        .fetch_req_ready      (fill_req_ready),
        .fetch_req_addr       (fetch_req_addr),
        .fetch_rsp_valid      (fill_rsp_valid),
        .fetch_rsp_ready      (fill_rsp_ready),
        .fetch_rsp_data       (fetch_rsp_data),
        .port_open_next       (rst_px_n),
        .port_req_valid       (fetch_req_valid),
        .port_rsp_ready       (fetch_rsp_ready),
        .fill_beat_valid      (fill_beat_valid),
        .fill_beat_row        (fill_beat_row),
        .fill_beat_word       (fill_beat_word),
        .fill_beat_data       (fill_beat_data),
        .land_valid           (land_valid),
        .land_half            (land_half),
        .land_slot            (land_slot),
        .land_key             (land_key),
        .land_tag             (land_tag),
        .land_hold            (land_hold),
        .step_done            (step_done),
        .predict_done         (predict_done),
        .fe_idle              (fe_idle)
    );

    // Bank pairs
    for (genvar r = 0; r < 4; r++) begin : g_pair
        jw_bank_pair #(
            .ROW (r)
        ) u_bank_pair (
            .clk             (clk),
            .iss_valid       (iss_valid),
            .iss_border      (iss_border),
            .iss_addr_even   (iss_addr_even[8*r +: 8]),
            .iss_addr_odd    (iss_addr_odd[8*r +: 8]),
            .iss_left_odd    (iss_left_odd),
            .iss_col         (iss_col),
            .iss_ccol        (iss_ccol),
            .fill_beat_valid (fill_beat_valid),
            .fill_beat_row   (fill_beat_row),
            .fill_beat_word  (fill_beat_word),
            .fill_beat_data  (fill_beat_data),
            .land_valid      (land_valid),
            .land_half       (land_half),
            .land_slot       (land_slot),
            .pair_luma       (pair_luma[32*r +: 32]),
            .pair_chroma     (pair_chroma[16*r +: 16])
        );
    end

    // Weights
    jw_weights #(
        .PHASES (PHASES)
    ) u_weights (
        .clk           (clk),
        .cfg_weights   (cfg_weights),
        .iss_phase_x   (iss_phase_x),
        .iss_phase_y   (iss_phase_y),
        .iss_fx8       (iss_fx8),
        .iss_fy8       (iss_fy8),
        .iss_y0m4      (iss_y0m4),
        .iss_tap_lo    (iss_tap_lo),
        .iss_tap_hi    (iss_tap_hi),
        .wt_luma_v     (wt_luma_v),
        .wt_chroma_row (wt_chroma_row),
        .wt_chroma_v   (wt_chroma_v),
        .wt_luma_h     (wt_luma_h),
        .wt_chroma_h   (wt_chroma_h)
    );

    // Filter
    jw_filter u_filter (
        .clk           (clk),
        .rst           (rst),
        .iss_valid     (iss_valid),
        .iss_border    (iss_border),
        .iss_cr        (iss_cr),
        .iss_first     (iss_first),
        .iss_eol       (iss_eol),
        .cfg_border_y  (cfg_border_y),
        .cfg_border_cb (cfg_border_cb),
        .cfg_border_cr (cfg_border_cr),
        .pair_luma     (pair_luma),
        .pair_chroma   (pair_chroma),
        .wt_luma_v     (wt_luma_v),
        .wt_chroma_row (wt_chroma_row),
        .wt_chroma_v   (wt_chroma_v),
        .wt_luma_h     (wt_luma_h),
        .wt_chroma_h   (wt_chroma_h),
        .px_valid      (px_valid),
        .px_data       (px_data),
        .px_first      (px_first),
        .px_last       (px_last),
        .flt_empty     (flt_empty)
    );

    // Output FIFO and stream slice
    jw_output u_output (
        .clk           (clk),
        .clk_px        (clk_px),
        .rst           (rst),
        .rst_px_q      (rst_px_q),
        .port_open_next (rst_px_n),
        .iss_valid     (iss_valid),
        .out_credit    (out_credit),
        .px_valid      (px_valid),
        .px_data       (px_data),
        .px_first      (px_first),
        .px_last       (px_last),
        .flt_empty     (flt_empty),
        .dp_pipe_empty (dp_pipe_empty),
        .dp_out_empty  (dp_out_empty),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast)
    );

endmodule
