// ----------------------------------------------------------------------------
// xfp.sv: top level of the XML parser and path filter
// ----------------------------------------------------------------------------
module xfp
  import xfp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 por_n,

  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [127:0]         s_axis_tdata,
  input  logic [15:0]          s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic [FLOW_BITS-1:0] s_axis_tuser,

  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic [127:0]         m_axis_tdata,
  output logic                 m_axis_tlast,

  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  output logic                 pf_power_req,
  input  logic                 pf_power_ack,

  input  logic                 test_mode,
  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]          scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic register_rst_n;
  logic por_rst_n;

  xfp_reset_synchronizer u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  xfp_reset_synchronizer u_register_reset (
    .clk       (reg_clk),
    .test_mode (test_mode),
    .raw_rst_n (reg_rst_n),
    .rst_n     (register_rst_n)
  );

  xfp_reset_synchronizer u_por_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .raw_rst_n (por_n),
    .rst_n     (por_rst_n)
  );

  // --------------------------------------------------------------------------
  // Front end: ingress, classifier, tokenizer
  // --------------------------------------------------------------------------
  logic                 filter_enable;
  logic                 key_select;
  logic                 key_write;
  logic [4:0]           key_index;
  logic [31:0]          key_data;
  logic                 old_key_busy;
  logic                 verdict_ready;

  logic                 event_valid;
  logic [FLOW_BITS-1:0] event_flow;
  logic [1:0]           event_kind;
  logic [31:0]          event_hash;
  logic [7:0]           event_length;
  logic                 event_first;
  logic                 event_last;
  logic [3:0]           event_error;
  logic                 event_active;

  xfp_front u_front (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .filter_active (filter_enable),
    .key_select    (key_select),
    .key_write     (key_write),
    .key_index     (key_index),
    .key_data      (key_data),
    .old_key_busy  (old_key_busy),
    .verdict_ready (verdict_ready),
    .event_valid   (event_valid),
    .event_flow    (event_flow),
    .event_kind    (event_kind),
    .event_hash    (event_hash),
    .event_length  (event_length),
    .event_first   (event_first),
    .event_last    (event_last),
    .event_error   (event_error),
    .event_active  (event_active)
  );

  // --------------------------------------------------------------------------
  // Tag stack
  // --------------------------------------------------------------------------
  logic                  stack_push;
  logic                  stack_pop;
  logic [SAVED_BITS-1:0] pop_state;
  logic [SAVED_BITS-1:0] push_state;
  logic                  match_valid;
  logic [MATCH_BITS-1:0] match_vector;

  logic                  result_valid;
  logic [FLOW_BITS-1:0]  result_flow;
  logic [3:0]            result_error;
  logic                  result_filtered;
  logic [MATCH_BITS-1:0] result_match;

  xfp_tag_stack u_stack (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .event_valid     (event_valid),
    .event_flow      (event_flow),
    .event_kind      (event_kind),
    .event_hash      (event_hash),
    .event_length    (event_length),
    .event_first     (event_first),
    .event_last      (event_last),
    .event_error     (event_error),
    .event_active    (event_active),
    .pf_stack_push   (stack_push),
    .pf_stack_pop    (stack_pop),
    .pf_pop_state    (pop_state),
    .pf_push_state   (push_state),
    .pf_match_valid  (match_valid),
    .pf_match_vector (match_vector),
    .result_valid    (result_valid),
    .result_flow     (result_flow),
    .result_error    (result_error),
    .result_filtered (result_filtered),
    .result_match    (result_match)
  );

  // --------------------------------------------------------------------------
  // Power control and partition clock
  // --------------------------------------------------------------------------
  logic       power_request;
  logic [2:0] power_state;
  logic       partition_busy;
  logic       clamp_enable;
  logic       partition_rst_n;
  logic       partition_clock_enable;
  logic       partition_clk;

  xfp_power_control u_power (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .por_rst_n              (por_rst_n),
    .test_mode              (test_mode),
    .power_request          (power_request),
    .partition_busy         (partition_busy),
    .power_state            (power_state),
    .pf_power_req           (pf_power_req),
    .pf_power_ack           (pf_power_ack),
    .clamp_enable           (clamp_enable),
    .partition_rst_n        (partition_rst_n),
    .partition_clock_enable (partition_clock_enable)
  );

  xfp_clock_gate u_partition_clock_gate (
    .clk         (clk),
    .enable      (partition_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (partition_clk)
  );

  // --------------------------------------------------------------------------
  // Filter automaton on VDD_PF
  // --------------------------------------------------------------------------
  logic                  table_request;
  logic                  table_write;
  logic [13:0]           table_address;
  logic [31:0]           table_write_data;

  logic [SAVED_BITS-1:0] partition_push_state;
  logic                  partition_match_valid;
  logic [MATCH_BITS-1:0] partition_match_vector;
  logic                  partition_table_done;
  logic [31:0]           partition_table_read_data;
  logic                  partition_busy_raw;
  logic [4:0]            partition_scan_out;

  xfp_automaton u_automaton (
    .clk              (partition_clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:11]),
    .scan_out         (partition_scan_out),
    .event_valid      (event_valid),
    .event_flow       (event_flow),
    .event_kind       (event_kind),
    .event_hash       (event_hash),
    .event_length     (event_length),
    .event_first      (event_first),
    .event_last       (event_last),
    .event_active     (event_active),
    .stack_push       (stack_push),
    .stack_pop        (stack_pop),
    .pop_state        (pop_state),
    .push_state       (partition_push_state),
    .match_valid      (partition_match_valid),
    .match_vector     (partition_match_vector),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (partition_table_done),
    .table_read_data  (partition_table_read_data),
    .busy             (partition_busy_raw)
  );

  // --------------------------------------------------------------------------
  // Isolation of the partition outputs
  // --------------------------------------------------------------------------
  logic                  table_done;
  logic [31:0]           table_read_data;

  // Kept for the scan chains 11 to 15, which are stitched through the
  // partition after synthesis and leave through these clamps.
  // verilator lint_off UNUSEDSIGNAL
  (* keep *)
  logic [4:0]            partition_scan_clamped;
  // verilator lint_on UNUSEDSIGNAL

  xfp_clamp #(
    .WIDTH (SAVED_BITS)
  ) u_clamp_push_state (
    .clamp (clamp_enable),
    .d     (partition_push_state),
    .q     (push_state)
  );

  xfp_clamp #(
    .WIDTH (1)
  ) u_clamp_match_valid (
    .clamp (clamp_enable),
    .d     (partition_match_valid),
    .q     (match_valid)
  );

  xfp_clamp #(
    .WIDTH (MATCH_BITS)
  ) u_clamp_match_vector (
    .clamp (clamp_enable),
    .d     (partition_match_vector),
    .q     (match_vector)
  );

  xfp_clamp #(
    .WIDTH (1)
  ) u_clamp_table_done (
    .clamp (clamp_enable),
    .d     (partition_table_done),
    .q     (table_done)
  );

  xfp_clamp #(
    .WIDTH (32)
  ) u_clamp_table_read_data (
    .clamp (clamp_enable),
    .d     (partition_table_read_data),
    .q     (table_read_data)
  );

  xfp_clamp #(
    .WIDTH (1)
  ) u_clamp_busy (
    .clamp (clamp_enable),
    .d     (partition_busy_raw),
    .q     (partition_busy)
  );

  xfp_clamp #(
    .WIDTH (5)
  ) u_clamp_scan_out (
    .clamp (clamp_enable),
    .d     (partition_scan_out),
    .q     (partition_scan_clamped)
  );

  // --------------------------------------------------------------------------
  // Verdict unit
  // --------------------------------------------------------------------------
  logic                 flow_write;
  logic [FLOW_BITS-1:0] flow_write_flow;
  logic [255:0]         flow_write_data;
  logic                 flow_write_done;
  logic                 verdict_sent;
  logic                 verdict_error;

  xfp_verdict u_verdict (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .event_valid     (event_valid),
    .event_flow      (event_flow),
    .event_last      (event_last),
    .verdict_ready   (verdict_ready),
    .result_valid    (result_valid),
    .result_flow     (result_flow),
    .result_error    (result_error),
    .result_filtered (result_filtered),
    .result_match    (result_match),
    .flow_write      (flow_write),
    .flow_write_flow (flow_write_flow),
    .flow_write_data (flow_write_data),
    .flow_write_done (flow_write_done),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .verdict_sent    (verdict_sent),
    .verdict_error   (verdict_error)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  xfp_regport u_regport (
    .reg_clk          (reg_clk),
    .reg_rst_n        (register_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .filter_enable    (filter_enable),
    .power_request    (power_request),
    .key_select       (key_select),
    .power_state      (power_state),
    .old_key_busy     (old_key_busy),
    .key_write        (key_write),
    .key_index        (key_index),
    .key_data         (key_data),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .flow_write       (flow_write),
    .flow_write_flow  (flow_write_flow),
    .flow_write_data  (flow_write_data),
    .flow_write_done  (flow_write_done),
    .verdict_sent     (verdict_sent),
    .verdict_error    (verdict_error)
  );

endmodule
