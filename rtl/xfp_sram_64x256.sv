// ----------------------------------------------------------------------------
// xfp_sram_64x256.sv: 64 x 256 single-port SRAM with synchronous read
// ----------------------------------------------------------------------------
module xfp_sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 memory (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
