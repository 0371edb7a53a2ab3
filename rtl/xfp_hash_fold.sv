// ----------------------------------------------------------------------------
// xfp_hash_fold.sv: keyed lane products of one aligned name segment
// ----------------------------------------------------------------------------
module xfp_hash_fold
  import xfp_pkg::*;
(
  input  logic [BYTE_LANES*8-1:0] lane_bytes,
  input  logic [14:0][31:0]       key_powers,
  output logic [38:0]             low_sum,
  output logic [38:0]             high_sum
);

  localparam int HALF_TERMS = BYTE_LANES * 4;

  // Lane products, unreduced and summed in a balanced tree per half-beat.
  // The segment ends in lane 15, so lane i is weighted by K^(15-i), which
  // is schedule word 14-i, and lane 15 by one. The caller adds the halves
  // and reduces, where its timing allows.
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
    for (int width = HALF_TERMS / 2; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        term[j]              = term[2*j] ^ term[2*j + 1];
        term[HALF_TERMS + j] = term[HALF_TERMS + 2*j] ^ term[HALF_TERMS + 2*j + 1];
      end
    end
    low_sum  = term[0];
    high_sum = term[HALF_TERMS];
  end

endmodule
