// ----------------------------------------------------------------------------
// xfp_key_schedule.sv: write-only key power registers for both keys
// ----------------------------------------------------------------------------
module xfp_key_schedule
  import xfp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   key_write,
  input  logic [4:0]             key_index,
  input  logic [31:0]            key_data,
  output logic [1:0][15:0][31:0] key_powers
);

  logic [31:0] stored_data;

  // Reset opens every word gate and clears the shared data
  assign stored_data = rst_n ? key_data : '0;

  // Words: key number, then power index, word i holding K^(i+1)
  for (genvar word = 0; word < 32; word++) begin : g_word
    logic word_enable;
    logic word_clk;

    assign word_enable = !rst_n || (key_write && key_index == 5'(word));

    xfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= stored_data;
    end

    assign key_powers[word / 16][word % 16] = stored;
  end

endmodule
