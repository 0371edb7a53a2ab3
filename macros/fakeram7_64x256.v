// ----------------------------------------------------------------------------
// fakeram7_64x256.v: simulation model of the 64 x 256 SRAM macro
// ----------------------------------------------------------------------------
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:63];

  // A write replaces the whole word, and rd_out shows the word as it was
  // before the write. An unknown enable or write enable makes the result
  // unknown, so that a powered-down driver shows up in four-state simulation.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        mem[addr_in] <= {256{1'bx}};
      end
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
