// One bank pair holds source row ROW (mod 4) of every cached tile: even words in
// one SRAM, odd words in the other. Fill beats of its row are staged here and land
// in two writes. A read is captured at the SRAM pins, and the column select then
// picks four luma and two chroma samples out of the 8-pixel window.
module jw_bank_pair #(
  parameter int ROW = 0
) (
  input  logic        clk,

  // issue registers (C1)
  input  logic        iss_valid,
  input  logic        iss_border,
  input  logic [7:0]  iss_addr_even,
  input  logic [7:0]  iss_addr_odd,
  input  logic        iss_left_odd,
  input  logic [11:0] iss_col,
  input  logic [5:0]  iss_ccol,

  // fill beats
  input  logic        fill_beat_valid,
  input  logic [1:0]  fill_beat_row,
  input  logic [1:0]  fill_beat_word,
  input  logic [63:0] fill_beat_data,

  // landing
  input  logic        land_valid,
  input  logic        land_half,
  input  logic [6:0]  land_slot,

  // selected pixels (C4)
  output logic [31:0] pair_luma,
  output logic [15:0] pair_chroma
);

  logic [63:0] stage_word [4];
  logic        read;
  logic [7:0]  land_addr;
  logic [7:0]  addr_even;
  logic [7:0]  addr_odd;
  logic [63:0] wdata_even;
  logic [63:0] wdata_odd;
  logic [63:0] rdata_even;
  logic [63:0] rdata_odd;
  logic [63:0] word_even;
  logic [63:0] word_odd;
  logic [17:0] select_c2;
  logic [17:0] select_c3;
  logic [31:0] luma_next;
  logic [15:0] chroma_next;

  // fill staging
  always_ff @(posedge clk) begin
    if (fill_beat_valid && fill_beat_row == 2'(ROW)) begin
      stage_word[fill_beat_word] <= fill_beat_data;
    end
  end

  // SRAM port mux (C1)
  // The front end keeps reads out of landing cycles, so the write simply takes the port.
  assign read = iss_valid & ~iss_border;
  assign land_addr = {land_slot, land_half};
  assign addr_even = land_valid ? land_addr : iss_addr_even;
  assign addr_odd = land_valid ? land_addr : iss_addr_odd;
  assign wdata_even = land_half ? stage_word[2] : stage_word[0];
  assign wdata_odd = land_half ? stage_word[3] : stage_word[1];

  jw_sram sram_even (
    .clk   (clk),
    .read  (read),
    .write (land_valid),
    .addr  (addr_even),
    .wdata (wdata_even),
    .rdata (rdata_even)
  );

  jw_sram sram_odd (
    .clk   (clk),
    .read  (read),
    .write (land_valid),
    .addr  (addr_odd),
    .wdata (wdata_odd),
    .rdata (rdata_odd)
  );

  // column controls, one entry per sample: {odd word, pixel in word}
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      select_c2[3*k+2] <= iss_col[3*k+2] ^ iss_left_odd;
      select_c2[3*k +: 2] <= iss_col[3*k +: 2];
    end
    for (int j = 0; j < 2; j++) begin
      select_c2[12+3*j+2] <= iss_ccol[3*j+2] ^ iss_left_odd;
      select_c2[12+3*j +: 2] <= iss_ccol[3*j +: 2];
    end
    select_c3 <= select_c2;
  end

  // capture at the pins (C2)
  // Nothing else goes in this stage because the SRAM clock-to-output uses most of it.
  always_ff @(posedge clk) begin
    word_even <= rdata_even;
    word_odd <= rdata_odd;
  end

  // column select (C3)
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (select_c3[3*k+2]) begin
        luma_next[8*k +: 8] = word_odd[16*select_c3[3*k +: 2] +: 8];
      end else begin
        luma_next[8*k +: 8] = word_even[16*select_c3[3*k +: 2] +: 8];
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (select_c3[12+3*j+2]) begin
        chroma_next[8*j +: 8] = word_odd[16*select_c3[12+3*j +: 2]+8 +: 8];
      end else begin
        chroma_next[8*j +: 8] = word_even[16*select_c3[12+3*j +: 2]+8 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_luma <= luma_next;
    pair_chroma <= chroma_next;
  end

endmodule
