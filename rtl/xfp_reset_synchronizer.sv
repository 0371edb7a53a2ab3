// ----------------------------------------------------------------------------
// xfp_reset_synchronizer.sv: reset assertion and release on the local clock
// ----------------------------------------------------------------------------
module xfp_reset_synchronizer (
  input  logic clk,
  input  logic test_mode,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic stage_one;
  logic stage_two;

  // The raw reset is sampled like data because ASAP7 scan flip-flops have no
  // asynchronous reset, so assertion also takes two clock edges.
  always_ff @(posedge clk) begin
    stage_one <= raw_rst_n;
    stage_two <= stage_one;
  end

  // Test mode hands the pin straight to the flip-flops
  assign rst_n = test_mode ? raw_rst_n : stage_two;

endmodule
