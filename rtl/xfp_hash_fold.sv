// ----------------------------------------------------------------------------
// xfp_hash_fold.sv: keyed fold of one aligned name segment
// ----------------------------------------------------------------------------
module xfp_hash_fold
  import xfp_pkg::*;
(
  input  logic [BYTE_LANES*8-1:0] lane_bytes,
  input  logic [14:0][31:0]       key_powers,
  output logic [31:0]             digest
);

  logic [38:0] wide;
  logic [31:0] reduced;

  // Lane products, unreduced and summed in a balanced tree. The segment
  // ends in lane 15, so lane i is weighted by K^(15-i), which is schedule
  // word 14-i, and lane 15 by one.
  always_comb begin
    logic [38:0] term [BYTE_LANES*8];
    for (int lane = 0; lane < BYTE_LANES; lane++) begin
      for (int i = 0; i < 8; i++) begin
        if (!lane_bytes[lane*8 + i]) begin
          term[lane*8 + i] = '0;
        end else if (lane == BYTE_LANES - 1) begin
          term[lane*8 + i] = 39'(1) << i;
        end else begin
          term[lane*8 + i] = 39'(key_powers[14 - lane]) << i;
        end
      end
    end
    for (int width = BYTE_LANES*4; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        term[j] = term[2*j] ^ term[2*j + 1];
      end
    end
    wide = term[0];
  end

  // Reduction of the seven overflow bits
  always_comb begin
    reduced = wide[31:0];
    for (int i = 0; i < 7; i++) begin
      if (wide[32 + i]) begin
        reduced = reduced ^ (32'(HASH_POLYNOMIAL[7:0]) << i);
      end
    end
  end

  assign digest = reduced;

endmodule
