// ----------------------------------------------------------------------------
// xfp_tag_stack_flow_file.sv: per-flow flip-flop file with gated entries
// ----------------------------------------------------------------------------
module xfp_tag_stack_flow_file
  import xfp_pkg::*;
#(
  parameter int WIDTH = 8
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [FLOW_COUNT-1:0] read_select,
  output logic [WIDTH-1:0]      read_data,
  input  logic                  write_enable,
  input  logic [FLOW_BITS-1:0]  write_flow,
  input  logic [WIDTH-1:0]      write_data
);

  logic [FLOW_COUNT-1:0][WIDTH-1:0] entry_data;
  logic [WIDTH-1:0]                  stored_data;

  // Reset is applied once on the shared write data, and every entry gate is
  // forced open during it, so each flop clears without a mux of its own.
  assign stored_data = rst_n ? write_data : '0;

  // Entries
  for (genvar flow = 0; flow < FLOW_COUNT; flow++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_value;

    assign entry_enable = !rst_n || (write_enable && write_flow == FLOW_BITS'(flow));

    xfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= stored_data;
    end

    assign entry_data[flow] = entry_value;
  end

  // Read port, an AND-OR tree on the one-hot flow
  always_comb begin
    read_data = '0;
    for (int flow = 0; flow < FLOW_COUNT; flow++) begin
      if (read_select[flow]) begin
        read_data = read_data | entry_data[flow];
      end
    end
  end

endmodule
