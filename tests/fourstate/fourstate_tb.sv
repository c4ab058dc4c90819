// Four-state reset check of a netlist, with every flop and the root clock gate unknown at start
`timescale 1ns/1ps

module fourstate_tb;

    localparam real CLK_PX_PERIOD = 7.52;
    localparam real PCLK_PERIOD = 20.0;
    localparam int RST_PX_CYCLES = 8;
    localparam int PRESETN_CYCLES = 4;
    localparam int CHECK_CYCLES = 64;
    localparam logic [11:0] STATUS = 12'h008;

    logic clk_px = 1'b0;
    logic pclk = 1'b0;
    logic rst_px_n = 1'b0;
    logic presetn = 1'b0;

    logic [11:0] apb_paddr = '0;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;

    wire fetch_req_valid;
    wire fetch_rsp_ready;
    wire m_axis_tvalid;
    wire m_axis_tuser;
    wire m_axis_tlast;
    wire apb_pready;
    wire apb_pslverr;
    wire [31:0] apb_prdata;
    wire [7:0] scan_out;

    always #(CLK_PX_PERIOD / 2) clk_px = !clk_px;
    always #(PCLK_PERIOD / 2) pclk = !pclk;

    jember_warp dut (
        .fetch_req_valid (fetch_req_valid),
        .fetch_req_ready (1'b1),
        .fetch_req_addr  (),
        .fetch_rsp_valid (1'b0),
        .fetch_rsp_ready (fetch_rsp_ready),
        .fetch_rsp_data  (64'd0),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (1'b1),
        .m_axis_tdata    (),
        .m_axis_tuser    (m_axis_tuser),
        .m_axis_tlast    (m_axis_tlast),
        .pclk            (pclk),
        .presetn         (presetn),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (1'b0),
        .apb_pwdata      (32'd0),
        .apb_pstrb       (4'd0),
        .apb_pprot       (3'd0),
        .apb_pready      (apb_pready),
        .apb_prdata      (apb_prdata),
        .apb_pslverr     (apb_pslverr),
        .clk_px          (clk_px),
        .rst_px_n        (rst_px_n),
        .scan_en         (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out)
    );

    // Root clock gate output, named by the run script from the netlist
    wire root_clk = `ROOT_GCLK;

    int errors = 0;
    int clk_px_edges = 0;
    int pclk_edges = 0;
    int clk_px_released = -1;
    int root_edges_in_reset = 0;
    int root_edges_idle = 0;
    int root_unknown = 0;
    logic root_previous = 1'bx;
    logic checking = 1'b0;

    task automatic miss(input string text);
        errors++;
        if (errors <= 20)
            $display("MISS %0.2f ns: %s", $realtime, text);
    endtask

    always @(posedge clk_px)
        clk_px_edges++;

    always @(posedge pclk)
        pclk_edges++;

    // Root gate
    // An unknown gated clock still makes edges in a four-state simulator and can load reset
    // values into flops whose gate never opens. We count only clean 0 to 1 edges, require one
    // in every reset cycle after the first, and flag any unknown value from the second edge on.
    always @(root_clk) begin
        if (root_previous === 1'b0 && root_clk === 1'b1) begin
            if (clk_px_released < 0)
                root_edges_in_reset++;
            else if (clk_px_edges > clk_px_released + 4)
                root_edges_idle++;
        end
        if (root_clk !== 1'b0 && root_clk !== 1'b1 && clk_px_edges >= 2)
            root_unknown++;
        root_previous = root_clk;
    end

    always @(posedge clk_px) begin
        #0.5;
        if (clk_px_released < 0 && clk_px_edges >= 2 && root_clk !== 1'b1)
            miss($sformatf("root gate not open at clk_px edge %0d of the reset (gated clock %b)", clk_px_edges, root_clk));
    end

    // Outputs during reset
    always @(negedge clk_px) begin
        if (!rst_px_n && clk_px_edges >= 1) begin
            if (fetch_req_valid !== 1'b0 || fetch_rsp_ready !== 1'b0 || m_axis_tvalid !== 1'b0)
                miss($sformatf("in rst_px_n: fetch_req_valid %b fetch_rsp_ready %b m_axis_tvalid %b",
                               fetch_req_valid, fetch_rsp_ready, m_axis_tvalid));
        end
    end

    always @(negedge pclk) begin
        if (!presetn && pclk_edges >= 1 && apb_pready !== 1'b0)
            miss($sformatf("in presetn: apb_pready %b", apb_pready));
    end

    // Outputs after reset
    always @(negedge clk_px) begin
        if (checking) begin
            if (fetch_req_valid !== 1'b0 || fetch_rsp_ready !== 1'b0 || m_axis_tvalid !== 1'b0)
                miss($sformatf("fetch_req_valid %b fetch_rsp_ready %b m_axis_tvalid %b, expected 0",
                               fetch_req_valid, fetch_rsp_ready, m_axis_tvalid));
            if (^{m_axis_tuser, m_axis_tlast, apb_pready, apb_pslverr, scan_out} === 1'bx)
                miss($sformatf("m_axis_tuser %b m_axis_tlast %b apb_pready %b apb_pslverr %b scan_out %b",
                               m_axis_tuser, m_axis_tlast, apb_pready, apb_pslverr, scan_out));
        end
    end

    // STATUS read, in the first cycle that can take an access after presetn
    task automatic read_status();
        int waited;
        waited = 0;
        while (apb_pready !== 1'b1 && waited < 8) begin
            @(negedge pclk);
            waited++;
        end
        if (apb_pready !== 1'b1)
            miss($sformatf("apb_pready %b %0d pclk cycles after presetn", apb_pready, waited));
        apb_paddr = STATUS;
        apb_psel = 1'b1;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        while (apb_pready !== 1'b1 && waited < 8) begin
            @(negedge pclk);
            waited++;
        end
        $display("STATUS read: prdata %h pslverr %b after %0d wait cycles", apb_prdata, apb_pslverr, waited);
        if (^apb_prdata === 1'bx || apb_prdata !== 32'd0)
            miss($sformatf("STATUS reads %b, expected 0", apb_prdata));
        if (apb_pslverr !== 1'b0)
            miss($sformatf("STATUS read has pslverr %b", apb_pslverr));
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    // Both resets at their minimum lengths, released on a falling edge
    initial begin
        fork
            begin
                repeat (RST_PX_CYCLES) @(posedge clk_px);
                @(negedge clk_px);
                rst_px_n = 1'b1;
                clk_px_released = clk_px_edges;
            end
            begin
                repeat (PRESETN_CYCLES) @(posedge pclk);
                @(negedge pclk);
                presetn = 1'b1;
            end
        join

        $display("clean root gate edges in rst_px_n: %0d", root_edges_in_reset);
        checking = 1'b1;
        fork
            repeat (CHECK_CYCLES) @(posedge clk_px);
            read_status();
        join
        checking = 1'b0;

        if (root_unknown)
            miss($sformatf("root gated clock unknown %0d times", root_unknown));
        if (root_edges_idle)
            miss($sformatf("root gate still open with ENABLE 0 after reset (%0d edges)", root_edges_idle));
        $display("outputs: fetch_req_valid %b fetch_rsp_ready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b apb_pready %b apb_pslverr %b scan_out %b",
                 fetch_req_valid, fetch_rsp_ready, m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                 apb_pready, apb_pslverr, scan_out);
        if (errors)
            $fatal(1, "FOURSTATE FAIL: %0d misses", errors);
        $display("FOURSTATE PASS");
        $finish;
    end

endmodule
