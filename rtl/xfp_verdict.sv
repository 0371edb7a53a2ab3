// ----------------------------------------------------------------------------
// xfp_verdict.sv: flow context, verdict assembly and output queue
// ----------------------------------------------------------------------------
module xfp_verdict
  import xfp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  event_valid,
  input  logic [FLOW_BITS-1:0]  event_flow,
  input  logic                  event_last,
  output logic                  verdict_ready,

  input  logic                  result_valid,
  input  logic [FLOW_BITS-1:0]  result_flow,
  input  logic [3:0]            result_error,
  input  logic                  result_filtered,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [MATCH_BITS-1:0] result_match,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                  flow_write,
  input  logic [FLOW_BITS-1:0]  flow_write_flow,
  input  logic [255:0]          flow_write_data,
  output logic                  flow_write_done,

  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [127:0]          m_axis_tdata,
  output logic                  m_axis_tlast,

  output logic                  verdict_sent,
  output logic                  verdict_error
);

  // Flow context row
  localparam int TAG_LSB         = 96;
  localparam int CONTEXT_BITS    = FILTER_COUNT + 16;
  localparam int CONTEXT_DEPTH   = 4;

  // Queued verdict, the verdict word without its constant bits
  localparam int FLOW_FIELD      = FILTER_COUNT;
  localparam int FILTERED_BIT    = FLOW_FIELD + FLOW_BITS;
  localparam int WELL_FORMED_BIT = FILTERED_BIT + 1;
  localparam int ERROR_FIELD     = WELL_FORMED_BIT + 1;
  localparam int TAG_FIELD       = ERROR_FIELD + 4;
  localparam int VERDICT_BITS    = TAG_FIELD + 16;
  localparam int QUEUE_PLACES    = 8;

  // --------------------------------------------------------------------------
  // Flow context access
  // --------------------------------------------------------------------------
  // A register write takes the memory whenever no read is left over from an
  // earlier write, and a message end that meets it waits one cycle in the
  // deferred slot. The result record arrives four cycles after the message
  // end, so the read data is still in time after that wait.
  logic                 message_end;
  logic                 write_pending;
  logic                 write_now;
  logic                 read_now;
  logic                 deferred_valid;
  logic [FLOW_BITS-1:0] deferred_flow;
  logic [FLOW_BITS-1:0] read_flow;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0]         context_row;
  // verilator lint_on UNUSEDSIGNAL

  assign message_end = event_valid && event_last;
  assign write_now   = write_pending && !deferred_valid;
  assign read_now    = !write_now && (deferred_valid || message_end);
  assign read_flow   = deferred_valid ? deferred_flow : event_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (flow_write) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_write_done <= 1'b0;
    end else begin
      flow_write_done <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= message_end && (write_now || deferred_valid);
    end
  end

  always_ff @(posedge clk) begin
    deferred_flow <= event_flow;
  end

  xfp_sram_64x256 u_context (
    .clk          (clk),
    .enable       (write_now || read_now),
    .write_enable (write_now),
    .address      (write_now ? flow_write_flow : read_flow),
    .write_data   (flow_write_data),
    .read_data    (context_row)
  );

  // --------------------------------------------------------------------------
  // Context queue, in message-end order
  // --------------------------------------------------------------------------
  logic                    read_returned;
  logic [1:0]              context_write_pointer;
  logic [1:0]              context_read_pointer;
  logic [CONTEXT_BITS-1:0] context_entry [CONTEXT_DEPTH];
  logic [CONTEXT_BITS-1:0] context_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returned         <= 1'b0;
      context_write_pointer <= '0;
      context_read_pointer  <= '0;
    end else begin
      read_returned <= read_now;
      if (read_returned) begin
        context_write_pointer <= context_write_pointer + 2'd1;
      end
      if (result_valid) begin
        context_read_pointer <= context_read_pointer + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < CONTEXT_DEPTH; i++) begin : context_slot
    logic slot_clk;

    xfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_returned && context_write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [CONTEXT_BITS-1:0] slot;

    always_ff @(posedge slot_clk) begin
      slot <= {context_row[TAG_LSB +: 16], context_row[FILTER_COUNT-1:0]};
    end

    assign context_entry[i] = slot;
  end

  assign context_head = context_entry[context_read_pointer];

  // --------------------------------------------------------------------------
  // Assembly
  // --------------------------------------------------------------------------
  logic [FILTER_COUNT-1:0] report_mask;
  logic [15:0]             verdict_tag;
  logic [FILTER_COUNT-1:0] verdict_match;
  logic [VERDICT_BITS-1:0] verdict;

  assign report_mask   = context_head[FILTER_COUNT-1:0];
  assign verdict_tag   = context_head[FILTER_COUNT +: 16];
  assign verdict_match = result_filtered ? result_match[FILTER_COUNT-1:0] & report_mask : '0;

  assign verdict = {verdict_tag,
                    result_error,
                    result_error == ERROR_NONE,
                    result_filtered,
                    result_flow,
                    verdict_match};

  // --------------------------------------------------------------------------
  // Output queue and credits
  // --------------------------------------------------------------------------
  logic [VERDICT_BITS-1:0] head;
  logic                    sent;

  xfp_verdict_queue #(
    .WIDTH (VERDICT_BITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (result_valid),
    .push_data  (verdict),
    .head_valid (m_axis_tvalid),
    .head_data  (head),
    .pop        (sent)
  );

  assign sent = m_axis_tvalid && m_axis_tready;

  // Places taken by queued verdicts and by message ends already issued.
  // verdict_ready is registered, so the count keeps room for one message end
  // that may be issued before the front end sees it fall. A register write
  // that a deferred read holds back also drops it for a cycle, which gives
  // the memory a free cycle under an unbroken run of message ends.
  logic [3:0] committed;
  logic [3:0] committed_next;

  assign committed_next = committed + 4'(message_end) - 4'(sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed     <= '0;
      verdict_ready <= 1'b0;
    end else begin
      committed     <= committed_next;
      verdict_ready <= committed_next + 4'(verdict_ready) < 4'(QUEUE_PLACES)
                    && !(write_pending && !write_now);
    end
  end

  // --------------------------------------------------------------------------
  // Verdict port and counter events
  // --------------------------------------------------------------------------
  assign m_axis_tdata = {head[TAG_FIELD +: 16],
                         4'd0,
                         head[ERROR_FIELD +: 4],
                         head[WELL_FORMED_BIT],
                         head[FILTERED_BIT],
                         head[FLOW_FIELD +: FLOW_BITS],
                         MATCH_BITS'(head[FILTER_COUNT-1:0])};
  assign m_axis_tlast = m_axis_tvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_sent  <= 1'b0;
      verdict_error <= 1'b0;
    end else begin
      verdict_sent  <= sent;
      verdict_error <= sent && !head[WELL_FORMED_BIT];
    end
  end

endmodule
