// ----------------------------------------------------------------------------
// scan_shift_tb.sv: shift stimulus through the scan chains of a netlist
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

module scan_shift_tb #(
  parameter int TOP_LEVEL = 1,
  parameter int CYCLES    = 4096
);

  localparam int  CHAINS       = TOP_LEVEL ? 16 : 5;
  localparam real PERIOD       = 10.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  SETUP_CYCLES = 4;

  // --------------------------------------------------------------------------
  // Clocks and test controls
  // --------------------------------------------------------------------------
  logic              clk          = 1'b0;
  logic              reg_clk      = 1'b0;
  logic              rst_n        = 1'b0;
  logic              test_mode    = 1'b1;
  logic              scan_en      = 1'b0;
  logic              pf_power_ack = 1'b0;
  logic [CHAINS-1:0] scan_in      = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               pf_power_req;

  logic [CHAINS-1:0] stimulus [CYCLES];

  always #(PERIOD / 2) clk     = ~clk;
  always #(PERIOD / 2) reg_clk = ~reg_clk;

  // --------------------------------------------------------------------------
  // Netlist under test
  // --------------------------------------------------------------------------
  if (TOP_LEVEL) begin : g_top
    xfp dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .por_n         (rst_n),
      .s_axis_tvalid (1'b0),
      .s_axis_tready (),
      .s_axis_tdata  ('0),
      .s_axis_tkeep  ('0),
      .s_axis_tlast  (1'b0),
      .s_axis_tuser  ('0),
      .m_axis_tvalid (),
      .m_axis_tready (1'b0),
      .m_axis_tdata  (),
      .m_axis_tlast  (),
      .reg_clk       (reg_clk),
      .reg_rst_n     (rst_n),
      .reg_req       (1'b0),
      .reg_we        (1'b0),
      .reg_addr      ('0),
      .reg_wdata     ('0),
      .reg_ack       (),
      .reg_rdata     (),
      .pf_power_req  (pf_power_req),
      .pf_power_ack  (pf_power_ack),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end else begin : g_partition
    xfp_automaton dut (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .scan_in          (scan_in),
      .scan_out         (scan_out),
      .event_valid      (1'b0),
      .event_flow       ('0),
      .event_kind       ('0),
      .event_hash       ('0),
      .event_length     ('0),
      .event_first      (1'b0),
      .event_last       (1'b0),
      .event_active     (1'b0),
      .stack_push       (1'b0),
      .stack_pop        (1'b0),
      .pop_state        ('0),
      .push_state       (),
      .match_valid      (),
      .match_vector     (),
      .table_request    (1'b0),
      .table_write      (1'b0),
      .table_address    ('0),
      .table_write_data ('0),
      .table_done       (),
      .table_read_data  (),
      .busy             ()
    );
    assign pf_power_req = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  string stimulus_file;
  string trace_file;
  int    trace;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "+stimulus=FILE and +trace=FILE are required");
    end
    $readmemb(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_file);
    end

    // Test mode is entered from power-on reset, and shifting starts only
    // once the chip has answered the power request.
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETUP_CYCLES) @(negedge clk);
    $fdisplay(trace, "power_request %b", pf_power_req);
    pf_power_ack = 1'b1;
    repeat (SETUP_CYCLES) @(negedge clk);

    // Shift
    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = stimulus[cycle];
      @(negedge clk);
    end

    $fdisplay(trace, "end");
    $fclose(trace);
    $finish;
  end

endmodule
