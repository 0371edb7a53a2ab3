// ----------------------------------------------------------------------------
// xfp_front_flow_file.sv: per-flow state file with gated entries
// ----------------------------------------------------------------------------
module xfp_front_flow_file
  import xfp_pkg::*;
#(
  parameter int WIDTH = 8
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [FLOW_BITS-1:0] read_flow,
  output logic [WIDTH-1:0]     read_data,
  input  logic                 write_enable,
  input  logic [FLOW_BITS-1:0] write_flow,
  input  logic [WIDTH-1:0]     write_data
);

  logic [WIDTH-1:0] entry_data [FLOW_COUNT];
  logic [WIDTH-1:0] stored_data;

  // Reset forces every entry gate open and clears the shared write data, so
  // the entries need no reset mux of their own.
  assign stored_data = rst_n ? write_data : '0;

  // Entries
  for (genvar flow = 0; flow < FLOW_COUNT; flow++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = !rst_n || (write_enable && write_flow == FLOW_BITS'(flow));

    xfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= stored_data;
    end

    assign entry_data[flow] = stored;
  end

  // Read port
  assign read_data = entry_data[read_flow];

endmodule
