// ----------------------------------------------------------------------------
// four_state_tb.sv: reset and VDD_PF off in four-state simulation
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

module four_state_tb #(
  parameter int RESET_CYCLES  = 128,
  parameter int SETTLE_CYCLES = 32,
  parameter int QUIET_CYCLES  = 320,
  parameter int VERDICT_TAG   = 16'hA5C3
);

  localparam real CORE_PERIOD     = 1.25;
  localparam real REGISTER_PERIOD = 10.0;
  localparam int  ACCESS_LIMIT    = 64;
  localparam int  VERDICT_LIMIT   = 256;

  localparam logic [15:0] ID_ADDRESS         = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h000C;
  localparam logic [15:0] FLOW_DATA_ADDRESS  = 16'h0100;
  localparam logic [15:0] FLOW_WRITE_ADDRESS = 16'h0120;
  localparam logic [15:0] DICTIONARY_ADDRESS = 16'h1000;
  localparam logic [31:0] ACCESS_ERROR       = 32'h0000_0100;

  // --------------------------------------------------------------------------
  // Clocks, resets and inputs
  // --------------------------------------------------------------------------
  logic         clk           = 1'b0;
  logic         reg_clk       = 1'b0;
  logic         rst_n         = 1'b0;
  logic         reg_rst_n     = 1'b0;
  logic         por_n         = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic [15:0]  s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic [5:0]   s_axis_tuser  = '0;
  logic         reg_req       = 1'b0;
  logic         reg_we        = 1'b0;
  logic [15:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;

  always #(CORE_PERIOD / 2)     clk     = ~clk;
  always #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire [127:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         pf_power_req;
  wire [15:0]  scan_out;

  xfp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .por_n         (por_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .pf_power_req  (pf_power_req),
    .pf_power_ack  (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Always-on flops, partition outputs and the tasks that hold the partition
  `include "four_state_probes.svh"

  wire [4:0]   controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack, pf_power_req};
  wire [175:0] outputs  = {m_axis_tdata, reg_rdata, scan_out};

  // --------------------------------------------------------------------------
  // Trace
  // --------------------------------------------------------------------------
  string trace_file;
  string phase = "";
  int    trace;
  int    cycle = 0;

  always @(negedge clk) begin
    if (phase != "") begin
      $fdisplay(trace, "%s %0d %b %b %b %b", phase, cycle, controls, outputs,
                partition_outputs, always_on_flops);
      cycle++;
    end
  end

  // m_axis_tready is held high, so every cycle with tvalid is one verdict
  always @(negedge clk) begin
    if (phase != "" && m_axis_tvalid === 1'b1) begin
      $fdisplay(trace, "verdict %s %h", phase, m_axis_tdata);
    end
  end

  // --------------------------------------------------------------------------
  // Register port and ingress
  // --------------------------------------------------------------------------
  task automatic wait_acknowledge(input logic level);
    int waited = 0;
    while (reg_ack !== level && waited < ACCESS_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== level) begin
      $fdisplay(trace, "timeout %s reg_ack %b at %h", phase, level, reg_addr);
    end
  endtask

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    wait_acknowledge(1'b1);
    @(negedge reg_clk);
    if (!write) begin
      $fdisplay(trace, "read %s %h %h", phase, address, reg_rdata);
    end
    reg_req = 1'b0;
    wait_acknowledge(1'b0);
  endtask

  // A whole message in one last beat on flow 0, first character in byte 0
  task automatic send_message(input string text);
    int waited = 0;
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tlast  = 1'b1;
    s_axis_tuser  = '0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    for (int i = 0; i < text.len(); i++) begin
      s_axis_tdata[8*i +: 8] = text[i];
      s_axis_tkeep[i]        = 1'b1;
    end

    // tready at a falling edge holds through the next rising edge
    #(CORE_PERIOD / 4);
    while (s_axis_tready !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge clk);
      #(CORE_PERIOD / 4);
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      $fdisplay(trace, "timeout %s s_axis_tready", phase);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  // Register reads and two messages, one of them malformed
  task automatic exercise();
    register_access(1'b0, ID_ADDRESS, '0);
    register_access(1'b0, STATUS_ADDRESS, '0);
    register_access(1'b0, DICTIONARY_ADDRESS, '0);
    register_access(1'b0, STATUS_ADDRESS, '0);
    register_access(1'b1, STATUS_ADDRESS, ACCESS_ERROR);
    send_message("<a><b/></a>");
    send_message("<a></b>");
    repeat (VERDICT_LIMIT) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "+trace=FILE is required");
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_file);
    end

    // The partition's outputs are held low through reset and the idle phase,
    // so that the always-on flops that settle there owe nothing to it.
    hold_partition_low();
    phase = "reset";
    repeat (RESET_CYCLES) @(negedge clk);

    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    por_n     = 1'b1;
    phase     = "idle";
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Flow context of flow 0, with the verdict tag in row bits 111:96
    for (int word = 0; word < 8; word++) begin
      register_access(1'b1, FLOW_DATA_ADDRESS + 16'(4 * word), word == 3 ? 32'(VERDICT_TAG) : '0);
    end
    register_access(1'b1, FLOW_WRITE_ADDRESS, '0);
    exercise();
    repeat (QUIET_CYCLES) @(negedge clk);

    hold_partition_unknown();
    phase = "off";
    exercise();
    repeat (QUIET_CYCLES) @(negedge clk);

    phase = "";
    $fdisplay(trace, "end");
    $fclose(trace);
    $finish;
  end

endmodule
