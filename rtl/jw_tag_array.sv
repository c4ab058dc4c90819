// Tags of the 128 cache slots in flops, as four sub-arrays of 32 chosen by the tile's x and
// y parity, so the tiles of one neighborhood never share a sub-array. A slot is busy from
// the cycle after its request is registered until its first landing cycle writes the new tag.
// Both lookups are for the window that becomes the head on the next cycle. The heads keep
// their state in registers and compare the request register themselves. A demand protects
// its slot until the stepper issues.
module jw_tag_array (
  input  logic         clk,
  input  logic         rst,
  input  logic         frame_start,

  // stepper lookup
  input  logic [43:0]  step_lookup_tag,
  input  logic [127:0] step_lookup_select,
  output logic [3:0]   step_hit,
  output logic [3:0]   step_busy,

  // predictor lookup, and the protection of its head
  input  logic [43:0]  predict_lookup_tag,
  input  logic [127:0] predict_lookup_select,
  output logic [3:0]   predict_hit,
  output logic [3:0]   predict_busy,
  input  logic [19:0]  predict_head_index,
  output logic [3:0]   predict_protected,

  // request accepted into the queue
  input  logic         request_valid,
  input  logic         request_demand,
  input  logic [6:0]   request_key,

  // stepper issue releases protection
  input  logic         iss_valid,

  // landing
  input  logic         land_valid,
  input  logic         land_half,
  input  logic [6:0]   land_key,
  input  logic [10:0]  land_tag
);

  logic [127:0] valid_q;
  logic [127:0] pending_q;
  logic [10:0]  tag_q [128];
  logic [3:0]   protect_valid_q;
  logic [4:0]   protect_index_q [4];

  logic         land_write;

  assign land_write = land_valid && !land_half;

  // lookups
  // Both lookups read the tag with their registered one-hot selects, as an AND-OR of the
  // 32 entries of a sub-array, and compare it. Comparing every entry first puts 32 loads on
  // each bit of the looked-up tag, which was slower once placed.
  for (genvar p = 0; p < 4; p++) begin : g_lookup
    logic [31:0] step_select;
    logic [31:0] predict_select;
    logic [31:0] valid_column;
    logic [31:0] pending_column;
    logic [31:0] tag_column [11];
    logic [10:0] step_tag_read;
    logic [10:0] predict_tag_read;

    assign step_select = step_lookup_select[32*p +: 32];
    assign predict_select = predict_lookup_select[32*p +: 32];
    assign valid_column = valid_q[32*p +: 32];
    assign pending_column = pending_q[32*p +: 32];

    always_comb begin
      for (int b = 0; b < 11; b++) begin
        for (int e = 0; e < 32; e++) begin
          tag_column[b][e] = tag_q[32*p + e][b];
        end
        step_tag_read[b] = |(step_select & tag_column[b]);
        predict_tag_read[b] = |(predict_select & tag_column[b]);
      end
    end

    assign step_hit[p] = |(step_select & valid_column) && step_tag_read == step_lookup_tag[11*p +: 11];
    assign step_busy[p] = |(step_select & pending_column);
    assign predict_hit[p] = |(predict_select & valid_column) && predict_tag_read == predict_lookup_tag[11*p +: 11];
    assign predict_busy[p] = |(predict_select & pending_column);
    assign predict_protected[p] = protect_valid_q[p] && protect_index_q[p] == predict_head_index[5*p +: 5];
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      valid_q <= '0;
    end else if (land_write) begin
      valid_q[land_key] <= 1'b1;
    end
  end

  // pending fills
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
    end else begin
      for (int e = 0; e < 128; e++) begin
        if (request_valid && request_key == 7'(e)) begin
          pending_q[e] <= 1'b1;
        end else if (land_write && land_key == 7'(e)) begin
          pending_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land_write) begin
      tag_q[land_key] <= land_tag;
    end
  end

  // demand protection
  always_ff @(posedge clk) begin
    if (rst) begin
      protect_valid_q <= '0;
    end else begin
      if (iss_valid) begin
        protect_valid_q <= '0;
      end
      if (request_valid && request_demand) begin
        protect_valid_q[request_key[6:5]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_demand) begin
      protect_index_q[request_key[6:5]] <= request_key[4:0];
    end
  end

  // protocol checks
  // The checks start at the first reset, because until then the flops hold power-up values.
  // The flag exists for the checks only and has no load in the netlist.
  // verilator lint_off PROCASSINIT
  logic checked = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  a_request_not_pending: assert property (@(posedge clk) disable iff (rst || !checked)
    !(request_valid && pending_q[request_key]));

  a_land_pending: assert property (@(posedge clk) disable iff (rst || !checked)
    !(land_write && !pending_q[land_key]));

  a_prefetch_not_protected: assert property (@(posedge clk) disable iff (rst || !checked)
    !(request_valid && !request_demand && protect_valid_q[request_key[6:5]]
      && protect_index_q[request_key[6:5]] == request_key[4:0]));

endmodule
