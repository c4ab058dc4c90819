// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 16;
    localparam int MAX_LENGTH = 4096;
    localparam real PERIOD = 40.0;

    logic clk_px = 1'b0;
    logic pclk = 1'b0;
    logic scan_en = 1'b1;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    always #(PERIOD / 2) clk_px = !clk_px;
    always #(PERIOD / 2) pclk = !pclk;

    // Functional inputs are held idle and both resets inactive. In shift mode the scan mux
    // bypasses the synchronous resets anyway.
    jember_warp dut (
        .fetch_req_valid (),
        .fetch_req_ready (1'b0),
        .fetch_req_addr  (),
        .fetch_rsp_valid (1'b0),
        .fetch_rsp_ready (),
        .fetch_rsp_data  (64'd0),
        .m_axis_tvalid   (),
        .m_axis_tready   (1'b0),
        .m_axis_tdata    (),
        .m_axis_tuser    (),
        .m_axis_tlast    (),
        .pclk            (pclk),
        .presetn         (1'b1),
        .apb_paddr       (12'd0),
        .apb_psel        (1'b0),
        .apb_penable     (1'b0),
        .apb_pwrite      (1'b0),
        .apb_pwdata      (32'd0),
        .apb_pstrb       (4'd0),
        .apb_pprot       (3'd0),
        .apb_pready      (),
        .apb_prdata      (),
        .apb_pslverr     (),
        .clk_px          (clk_px),
        .rst_px_n        (1'b1),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    int length [CHAINS];
    logic pattern [CHAINS][MAX_LENGTH + MARGIN];
    int matched [CHAINS];
    int mismatched [CHAINS];
    int first_miss [CHAINS];

    // Per-chain pseudo-random sequence, 31-bit LFSR with its own seed
    task automatic make_patterns();
        logic [30:0] state;
        for (int k = 0; k < CHAINS; k++) begin
            state = 31'h1234567 ^ (31'h0A5F3C1 * (k + 1));
            for (int n = 0; n < length[k] + MARGIN; n++) begin
                pattern[k][n] = state[0];
                state = {state[29:0], state[30] ^ state[27]};
            end
        end
    endtask

    initial begin
        int edges;
        int failed;

`include "chain_lengths.vh"

        edges = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (length[k] < 1 || length[k] > MAX_LENGTH)
                $fatal(1, "chain %0d: length %0d out of range", k, length[k]);
            if (2 * length[k] + MARGIN > edges)
                edges = 2 * length[k] + MARGIN;
            matched[k] = 0;
            mismatched[k] = 0;
            first_miss[k] = -1;
        end
        make_patterns();

        // Drive on the falling edge, and after the rising edge e expect bit e - length + 1.
        for (int e = 0; e < edges; e++) begin
            @(negedge clk_px);
            if (e > 0) begin
                for (int k = 0; k < CHAINS; k++) begin
                    int n;
                    n = e - 1 - length[k] + 1;
                    if (n >= 0 && n < length[k] + MARGIN) begin
                        if (scan_out[k] === pattern[k][n]) begin
                            matched[k]++;
                        end else begin
                            mismatched[k]++;
                            if (first_miss[k] < 0)
                                first_miss[k] = n;
                        end
                    end
                end
            end
            for (int k = 0; k < CHAINS; k++)
                scan_in[k] = e < length[k] + MARGIN ? pattern[k][e] : 1'b0;
        end
        @(negedge clk_px);
        for (int k = 0; k < CHAINS; k++) begin
            int n;
            n = edges - length[k];
            if (n >= 0 && n < length[k] + MARGIN) begin
                if (scan_out[k] === pattern[k][n])
                    matched[k]++;
                else
                    mismatched[k]++;
            end
        end

        failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (mismatched[k] == 0 && matched[k] == length[k] + MARGIN) begin
                $display("PASS chain %0d: %0d bits out after %0d shifts", k, matched[k], length[k]);
            end else begin
                $display("FAIL chain %0d: %0d of %0d bits wrong, first at bit %0d", k,
                         mismatched[k] + length[k] + MARGIN - matched[k] - mismatched[k],
                         length[k] + MARGIN, first_miss[k]);
                failed++;
            end
        end
        if (failed)
            $fatal(1, "SCAN SHIFT FAIL: %0d chains", failed);
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
