// Output side of the pixel pipeline: a transport register toward the stream edge, a
// 16-entry FIFO that the head register bypasses when empty, and an AXI4-Stream
// register slice with a skid entry, so that m_axis_tready reaches only the slice.
// The stepper may issue while fewer than 16 pixels are between issue and the slice.
module jw_output (
  input  logic        clk,
  input  logic        clk_px,
  input  logic        rst,
  input  logic        rst_px_q,
  input  logic        port_open_next,

  input  logic        iss_valid,
  output logic        out_credit,

  // packed pixel (C9)
  input  logic        px_valid,
  input  logic [15:0] px_data,
  input  logic        px_first,
  input  logic        px_last,
  input  logic        flt_empty,

  output logic        dp_pipe_empty,
  output logic        dp_out_empty,

  // AXI4-Stream master
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  // beats are {tuser, tlast, tdata}
  logic        transport_valid;
  logic [17:0] transport_beat;
  logic [17:0] fifo_mem [16];
  logic [3:0]  fifo_read;
  logic [3:0]  fifo_write;
  logic [4:0]  fifo_count;
  logic        fifo_empty;
  logic        head_valid;
  logic [17:0] head_beat;
  logic        move;
  logic        fifo_push;
  logic        fifo_pop;
  logic [4:0]  in_flight;
  logic        out_valid;
  logic [17:0] out_beat;
  logic        skid_valid;
  logic [17:0] skid_beat;
  logic        beat_valid;
  logic        out_free;

  // transport (C9)
  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= px_valid;
    end
  end

  always_ff @(posedge clk) begin
    transport_beat <= {px_first, px_last, px_data};
  end

  // FIFO head (C10)
  // An empty FIFO passes the transport register straight to the slice, which keeps
  // the hit latency at 11 cycles.
  assign fifo_empty = (fifo_count == 5'd0);
  assign head_valid = transport_valid | ~fifo_empty;
  assign head_beat = fifo_empty ? transport_beat : fifo_mem[fifo_read];
  assign move = head_valid & ~skid_valid;
  assign fifo_push = transport_valid & ~(fifo_empty & move);
  assign fifo_pop = move & ~fifo_empty;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_mem[fifo_write] <= transport_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read <= 4'd0;
      fifo_write <= 4'd0;
      fifo_count <= 5'd0;
    end else begin
      if (fifo_pop) begin
        fifo_read <= fifo_read + 4'd1;
      end
      if (fifo_push) begin
        fifo_write <= fifo_write + 4'd1;
      end
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
    end
  end

  // output credit
  // Counts pixels issued before this cycle and not yet moved into the slice. The one
  // in the issue registers is added here, and an issue now needs room for one more.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 5'd0;
    end else begin
      in_flight <= in_flight + 5'(iss_valid) - 5'(move);
    end
  end

  assign out_credit = (in_flight + 5'(iss_valid)) < 5'd16;

  // register slice (C11)
  assign beat_valid = out_valid & ~rst_px_q;
  assign out_free = ~out_valid | (beat_valid & m_axis_tready);

  logic out_valid_next;
  logic port_valid;

  always_comb begin
    out_valid_next = out_valid;
    if (rst) begin
      out_valid_next = 1'b0;
    end else if (out_free) begin
      out_valid_next = skid_valid || move;
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= out_valid_next;
    if (rst) begin
      out_beat <= '0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_beat <= skid_beat;
        skid_valid <= 1'b0;
      end else if (move) begin
        out_beat <= head_beat;
      end
    end else if (move) begin
      skid_valid <= 1'b1;
    end
  end

  // m_axis_tvalid comes from its own register at the pin. It takes the reset term ahead of
  // the reset input register (port_open_next is rst_px_n), so it equals beat_valid in every
  // cycle: 0 in the cycle after rst_px_n is sampled low, out_valid otherwise. It is clocked
  // on the ungated clk_px, so that the first edge that samples rst_px_n low reaches it even
  // when the root gate is closed at power up. While the gate is closed the output is empty
  // and out_valid_next is 0, so the register stays 0.
  always_ff @(posedge clk_px) begin
    port_valid <= out_valid_next && port_open_next;
  end

  a_port_valid: assert property (@(posedge clk_px) 1 |=> m_axis_tvalid == beat_valid);

  always_ff @(posedge clk) begin
    if (move & ~out_free) begin
      skid_beat <= head_beat;
    end
  end

  assign m_axis_tvalid = port_valid;
  assign m_axis_tuser = out_beat[17];
  assign m_axis_tlast = out_beat[16];
  assign m_axis_tdata = out_beat[15:0];

  // status
  assign dp_pipe_empty = flt_empty;
  assign dp_out_empty = fifo_empty & ~transport_valid & ~out_valid & ~skid_valid;

endmodule
