// 32-bit adder with a five-level carry prefix (Sklansky)
module jw_prefix_add (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Each level's generate and propagate bits are kept as nets. Synthesis then maps the levels
  // one at a time, and cannot fold the prefix back into the ripple chain that its area mapping
  // prefers, which missed the cycle at the slow corner once placed.
  (* keep *) logic [5:0][31:0] carry_generate;
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic [5:0][31:0] carry_propagate;
  // verilator lint_on UNUSEDSIGNAL

  assign carry_generate[0] = a & b;
  assign carry_propagate[0] = a ^ b;

  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if ((i >> level) % 2 == 1) begin : g_merge
        localparam int Low = ((i >> level) << level) - 1;
        assign carry_generate[level + 1][i] = carry_generate[level][i]
                                              | (carry_propagate[level][i] & carry_generate[level][Low]);
        assign carry_propagate[level + 1][i] = carry_propagate[level][i] & carry_propagate[level][Low];
      end else begin : g_pass
        assign carry_generate[level + 1][i] = carry_generate[level][i];
        assign carry_propagate[level + 1][i] = carry_propagate[level][i];
      end
    end
  end

  assign sum = carry_propagate[0] ^ {carry_generate[5][30:0], 1'b0};

endmodule
