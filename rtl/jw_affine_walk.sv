// Raster walk of the output window through the affine transform (16.16, wrapping).
module jw_affine_walk (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        advance,

  input  logic [31:0] cfg_origin_x,
  input  logic [31:0] cfg_origin_y,
  input  logic [31:0] cfg_step_px_x,
  input  logic [31:0] cfg_step_px_y,
  input  logic [31:0] cfg_step_ln_x,
  input  logic [31:0] cfg_step_ln_y,
  input  logic [11:0] cfg_win_w_m1,
  input  logic [11:0] cfg_win_h_m1,

  output logic        pix_valid,
  output logic [31:0] pix_x,
  output logic [31:0] pix_y,
  output logic        pix_first,
  output logic        pix_odd,
  output logic        pix_eol,
  output logic        pix_last
);

  logic [31:0] line_x;
  logic [31:0] line_y;
  logic [11:0] column;
  logic [11:0] line;

  logic        end_of_line;
  logic        end_of_frame;
  logic [31:0] next_line_x;
  logic [31:0] next_line_y;
  logic [31:0] next_pix_x;
  logic [31:0] next_pix_y;

  assign end_of_line = column == cfg_win_w_m1;
  assign end_of_frame = end_of_line && line == cfg_win_h_m1;

  // At the slow corner a 32-bit ripple add, and a carry-select one after it, did not fit the
  // cycle with its select and enable once placed.
  jw_prefix_add u_line_x (.a (line_x), .b (cfg_step_ln_x), .sum (next_line_x));
  jw_prefix_add u_line_y (.a (line_y), .b (cfg_step_ln_y), .sum (next_line_y));
  jw_prefix_add u_pix_x (.a (pix_x), .b (cfg_step_px_x), .sum (next_pix_x));
  jw_prefix_add u_pix_y (.a (pix_y), .b (cfg_step_px_y), .sum (next_pix_y));

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid <= 1'b0;
    end else if (start) begin
      pix_valid <= 1'b1;
    end else if (advance && end_of_frame) begin
      pix_valid <= 1'b0;
    end
  end

  // accumulators
  always_ff @(posedge clk) begin
    if (start) begin
      line_x <= cfg_origin_x;
      line_y <= cfg_origin_y;
      pix_x <= cfg_origin_x;
      pix_y <= cfg_origin_y;
      column <= 12'd0;
      line <= 12'd0;
    end else if (advance && pix_valid) begin
      if (end_of_line) begin
        line_x <= next_line_x;
        line_y <= next_line_y;
        pix_x <= next_line_x;
        pix_y <= next_line_y;
        column <= 12'd0;
        line <= line + 12'd1;
      end else begin
        pix_x <= next_pix_x;
        pix_y <= next_pix_y;
        column <= column + 12'd1;
      end
    end
  end

  assign pix_first = column == 12'd0 && line == 12'd0;
  assign pix_odd = column[0];
  assign pix_eol = end_of_line;
  assign pix_last = end_of_frame;

endmodule
