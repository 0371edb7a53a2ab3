// ----------------------------------------------------------------------------
// xfp_hash_multiply.sv: full multiplier in the hash field GF(2^32)
// ----------------------------------------------------------------------------
module xfp_hash_multiply
  import xfp_pkg::*;
(
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic [31:0] product
);

  logic [62:0] wide;
  logic [37:0] folded;
  logic [31:0] refolded;

  // Carry-less product, summed in a balanced tree
  always_comb begin
    logic [62:0] term [32];
    for (int i = 0; i < 32; i++) begin
      term[i] = multiplier[i] ? 63'(multiplicand) << i : '0;
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        term[j] = term[2*j] ^ term[2*j + 1];
      end
    end
    wide = term[0];
  end

  // Reduction, folding x^32 back onto the low taps twice
  always_comb begin
    folded = 38'(wide[31:0]);
    for (int i = 0; i < 31; i++) begin
      if (wide[32 + i]) begin
        folded = folded ^ (38'(HASH_POLYNOMIAL[7:0]) << i);
      end
    end
  end

  always_comb begin
    refolded = folded[31:0];
    for (int i = 0; i < 6; i++) begin
      if (folded[32 + i]) begin
        refolded = refolded ^ (32'(HASH_POLYNOMIAL[7:0]) << i);
      end
    end
  end

  assign product = refolded;

endmodule
