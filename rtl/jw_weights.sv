// Filter weights per pixel. The vertical phase is read from the active table in C1,
// folded over the valid tap range in C2 and rotated onto the bank pairs in C3, one
// register set per pair. The horizontal phase is read late (C5), next to its use,
// so that only the phase index travels down the pipeline.
module jw_weights #(
  parameter int PHASES = 32,
  localparam int PB = (PHASES == 64) ? 6 : (PHASES == 32) ? 5 : 4,
  localparam int NP = PHASES / 2 + 1
) (
  input  logic               clk,

  input  logic [NP*40-1:0]   cfg_weights,

  // issue registers (C1)
  input  logic [PB-1:0]      iss_phase_x,
  input  logic [PB-1:0]      iss_phase_y,
  input  logic [7:0]         iss_fx8,
  input  logic [7:0]         iss_fy8,
  input  logic [1:0]         iss_y0m4,
  input  logic [1:0]         iss_tap_lo,
  input  logic [1:0]         iss_tap_hi,

  // to the filter
  output logic [43:0]        wt_luma_v,
  output logic [1:0]         wt_chroma_row,
  output logic [7:0]         wt_chroma_v,
  output logic [39:0]        wt_luma_h,
  output logic [7:0]         wt_chroma_h
);

  // Phases above PHASES/2 use the stored phase PHASES-p with the taps reversed.
  function automatic logic [39:0] phase_taps(
    input logic [NP*40-1:0] table_bits,
    input logic [PB-1:0]    phase
  );
    logic [PB-1:0] index;
    logic          mirrored;
    logic [39:0]   stored;
    index = phase[PB-1] ? PB'(-phase) : phase;
    mirrored = phase[PB-1] & (|phase[PB-2:0]);
    stored = '0;
    for (int p = 0; p < NP; p++) begin
      if (index == PB'(p)) begin
        stored = table_bits[40*p +: 40];
      end
    end
    if (mirrored) begin
      phase_taps = {stored[9:0], stored[19:10], stored[29:20], stored[39:30]};
    end else begin
      phase_taps = stored;
    end
  endfunction

  logic [39:0]        taps_c2;
  logic [1:0]         tap_lo_c2;
  logic [1:0]         tap_hi_c2;
  logic [1:0]         y0m4_c2;
  logic [1:0]         y0m4_c3;
  logic signed [10:0] tap_w [4];
  logic signed [10:0] fold_next [4];
  logic signed [10:0] fold_c3 [4];
  logic [7:0]         fy8_folded;
  logic [7:0]         fy8_c2;
  logic [7:0]         fy8_c3;
  logic [7:0]         fy8_c4;
  logic [PB-1:0]      phase_x_c2;
  logic [PB-1:0]      phase_x_c3;
  logic [PB-1:0]      phase_x_c4;
  logic [PB-1:0]      phase_x_c5;
  logic [7:0]         fx8_c2;
  logic [7:0]         fx8_c3;
  logic [7:0]         fx8_c4;
  logic [7:0]         fx8_c5;
  logic [7:0]         fx8_c6;

  // vertical table read (C1)
  // At the last source row (tap range ends at tap 1) the chroma row below folds into
  // row y0, so its weight becomes 0.
  assign fy8_folded = (iss_tap_hi == 2'd1) ? 8'd0 : iss_fy8;

  always_ff @(posedge clk) begin
    taps_c2 <= phase_taps(cfg_weights, iss_phase_y);
    tap_lo_c2 <= iss_tap_lo;
    tap_hi_c2 <= iss_tap_hi;
    y0m4_c2 <= iss_y0m4;
    fy8_c2 <= fy8_folded;
  end

  // edge folding (C2)
  // Taps outside [tap_lo, tap_hi] add into the nearest tap inside the range.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tap_w[t] = 11'(signed'(taps_c2[10*t +: 10]));
    end
    fold_next[0] = (tap_lo_c2 == 2'd0) ? tap_w[0] : 11'sd0;
    fold_next[1] = tap_w[1];
    if (tap_lo_c2 != 2'd0) begin
      fold_next[1] = fold_next[1] + tap_w[0];
    end
    if (tap_hi_c2 == 2'd1) begin
      fold_next[1] = fold_next[1] + tap_w[2] + tap_w[3];
    end
    fold_next[2] = 11'sd0;
    if (tap_hi_c2 == 2'd2) begin
      fold_next[2] = tap_w[2] + tap_w[3];
    end
    if (tap_hi_c2 == 2'd3) begin
      fold_next[2] = tap_w[2];
    end
    fold_next[3] = (tap_hi_c2 == 2'd3) ? tap_w[3] : 11'sd0;
  end

  always_ff @(posedge clk) begin
    fold_c3 <= fold_next;
    y0m4_c3 <= y0m4_c2;
    fy8_c3 <= fy8_c2;
  end

  // rotation onto the pairs (C3)
  // Pair b holds tap (b - y0 + 1) mod 4. Each pair gets its own register, placed
  // by its multipliers.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      wt_luma_v[11*b +: 11] <= fold_c3[2'(b + 1) - y0m4_c3];
    end
    wt_chroma_row <= y0m4_c3;
    fy8_c4 <= fy8_c3;
  end

  // chroma fraction goes to the filter one stage later (C5), where its lerp multiplies
  always_ff @(posedge clk) begin
    wt_chroma_v <= fy8_c4;
  end

  // horizontal phase and chroma fraction, delayed to their stages
  always_ff @(posedge clk) begin
    phase_x_c2 <= iss_phase_x;
    phase_x_c3 <= phase_x_c2;
    phase_x_c4 <= phase_x_c3;
    phase_x_c5 <= phase_x_c4;
    fx8_c2 <= iss_fx8;
    fx8_c3 <= fx8_c2;
    fx8_c4 <= fx8_c3;
    fx8_c5 <= fx8_c4;
    fx8_c6 <= fx8_c5;
  end

  // horizontal table read (C5)
  always_ff @(posedge clk) begin
    wt_luma_h <= phase_taps(cfg_weights, phase_x_c5);
    wt_chroma_h <= fx8_c6;
  end

endmodule
