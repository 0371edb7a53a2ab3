// ----------------------------------------------------------------------------
// xfp_front.sv: ingress, lexer and tokenizer up to the event record
// ----------------------------------------------------------------------------
module xfp_front
  import xfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic [BYTE_LANES*8-1:0] s_axis_tdata,
  input  logic [BYTE_LANES-1:0]   s_axis_tkeep,
  input  logic                    s_axis_tlast,
  input  logic [FLOW_BITS-1:0]    s_axis_tuser,

  input  logic                    filter_active,
  input  logic                    key_select,
  input  logic                    key_write,
  input  logic [4:0]              key_index,
  input  logic [31:0]             key_data,
  output logic                    old_key_busy,

  input  logic                    verdict_ready,
  output logic                    event_valid,
  output logic [FLOW_BITS-1:0]    event_flow,
  output logic [1:0]              event_kind,
  output logic [31:0]             event_hash,
  output logic [7:0]              event_length,
  output logic                    event_first,
  output logic                    event_last,
  output logic [3:0]              event_error,
  output logic                    event_active
);

  // Beats that may wait for the issue of their events
  localparam int QUEUE_DEPTH = 8;

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------
  logic                    beat_valid;
  logic [BYTE_LANES*8-1:0] beat_data;
  logic                    beat_last;
  logic [FLOW_BITS-1:0]    beat_flow;
  logic [7:1]              pacing_at_least;
  logic [2:0]              resolved_slots;
  logic                    queue_write;
  logic [3:0]              queue_entries;
  logic                    queue_release;
  logic                    issue_now;

  xfp_ingress #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .pacing_at_least (pacing_at_least),
    .resolved_slots  (resolved_slots),
    .queue_write     (queue_write),
    .queue_entries   (queue_entries),
    .queue_release   (queue_release),
    .issue_now       (issue_now),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_flow       (beat_flow)
  );

  // --------------------------------------------------------------------------
  // Classifier
  // --------------------------------------------------------------------------
  logic [FLOW_BITS-1:0]    pending_flow;
  logic                    old_key_open;
  logic                    resolved_valid;
  logic [FLOW_BITS-1:0]    resolved_flow;
  logic                    resolved_last;
  logic                    resolved_key;
  logic                    resolved_start;
  logic                    resolved_same_flow;
  logic                    resolved_same_flow_second;
  logic                    resolved_active;
  logic [BYTE_LANES*8-1:0] resolved_data;
  logic [BYTE_LANES-1:0]   resolved_name;
  logic [BYTE_LANES-1:0]   resolved_reset;
  logic [BYTE_LANES-1:0]   resolved_close;
  logic [BYTE_LANES-1:0]   resolved_close_end;
  logic [BYTE_LANES-1:0]   resolved_close_empty;
  logic [BYTE_LANES-1:0]   resolved_syntax;
  logic [BYTE_LANES-1:0]   resolved_unsupported;
  logic [3:0]              resolved_end_state;
  logic                    resolved_end_slot;

  xfp_classifier u_classifier (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .filter_active             (filter_active),
    .key_select                (key_select),
    .port_data                 (s_axis_tdata),
    .port_keep                 (s_axis_tkeep),
    .beat_valid                (beat_valid),
    .beat_data                 (beat_data),
    .beat_last                 (beat_last),
    .beat_flow                 (beat_flow),
    .pacing_at_least           (pacing_at_least),
    .pending_flow              (pending_flow),
    .old_key_open              (old_key_open),
    .resolved_valid            (resolved_valid),
    .resolved_flow             (resolved_flow),
    .resolved_last             (resolved_last),
    .resolved_key              (resolved_key),
    .resolved_start            (resolved_start),
    .resolved_same_flow        (resolved_same_flow),
    .resolved_same_flow_second (resolved_same_flow_second),
    .resolved_active           (resolved_active),
    .resolved_data             (resolved_data),
    .resolved_name             (resolved_name),
    .resolved_reset            (resolved_reset),
    .resolved_close            (resolved_close),
    .resolved_close_end        (resolved_close_end),
    .resolved_close_empty      (resolved_close_empty),
    .resolved_syntax           (resolved_syntax),
    .resolved_unsupported      (resolved_unsupported),
    .resolved_end_state        (resolved_end_state),
    .resolved_slots            (resolved_slots),
    .resolved_end_slot         (resolved_end_slot)
  );

  // --------------------------------------------------------------------------
  // Key schedule
  // --------------------------------------------------------------------------
  logic [1:0][15:0][31:0] key_powers;

  xfp_key_schedule u_key_schedule (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .key_write  (key_write),
    .key_index  (key_index),
    .key_data   (key_data),
    .key_powers (key_powers)
  );

  // --------------------------------------------------------------------------
  // Tokenizer
  // --------------------------------------------------------------------------
  logic old_key_used;

  xfp_tokenizer #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_tokenizer (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .filter_active             (filter_active),
    .key_select                (key_select),
    .verdict_ready             (verdict_ready),
    .key_powers                (key_powers),
    .pending_flow              (pending_flow),
    .resolved_valid            (resolved_valid),
    .resolved_flow             (resolved_flow),
    .resolved_last             (resolved_last),
    .resolved_key              (resolved_key),
    .resolved_start            (resolved_start),
    .resolved_same_flow        (resolved_same_flow),
    .resolved_same_flow_second (resolved_same_flow_second),
    .resolved_active           (resolved_active),
    .resolved_data             (resolved_data),
    .resolved_name             (resolved_name),
    .resolved_reset            (resolved_reset),
    .resolved_close            (resolved_close),
    .resolved_close_end        (resolved_close_end),
    .resolved_close_empty      (resolved_close_empty),
    .resolved_syntax           (resolved_syntax),
    .resolved_unsupported      (resolved_unsupported),
    .resolved_end_state        (resolved_end_state),
    .resolved_slots            (resolved_slots),
    .resolved_end_slot         (resolved_end_slot),
    .queue_write               (queue_write),
    .queue_entries             (queue_entries),
    .queue_release             (queue_release),
    .issue_now                 (issue_now),
    .old_key_used              (old_key_used),
    .event_valid               (event_valid),
    .event_flow                (event_flow),
    .event_kind                (event_kind),
    .event_hash                (event_hash),
    .event_length              (event_length),
    .event_first               (event_first),
    .event_last                (event_last),
    .event_error               (event_error),
    .event_active              (event_active)
  );

  // --------------------------------------------------------------------------
  // Old key in use
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_key_busy <= 1'b0;
    end else begin
      old_key_busy <= old_key_open || old_key_used;
    end
  end

endmodule
