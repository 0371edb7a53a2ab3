// ----------------------------------------------------------------------------
// xfp_tokenizer.sv: name hashing, beat queue and event issue
// ----------------------------------------------------------------------------
module xfp_tokenizer
  import xfp_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
)
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    filter_active,
  input  logic                    key_select,
  input  logic                    verdict_ready,
  input  logic [1:0][15:0][31:0]  key_powers,

  input  logic [FLOW_BITS-1:0]    pending_flow,

  input  logic                    resolved_valid,
  input  logic [FLOW_BITS-1:0]    resolved_flow,
  input  logic                    resolved_last,
  input  logic                    resolved_key,
  input  logic                    resolved_start,
  input  logic                    resolved_same_flow,
  input  logic                    resolved_same_flow_second,
  input  logic                    resolved_active,
  input  logic [BYTE_LANES*8-1:0] resolved_data,
  input  logic [BYTE_LANES-1:0]   resolved_name,
  input  logic [BYTE_LANES-1:0]   resolved_reset,
  input  logic [BYTE_LANES-1:0]   resolved_close,
  input  logic [BYTE_LANES-1:0]   resolved_close_end,
  input  logic [BYTE_LANES-1:0]   resolved_close_empty,
  input  logic [BYTE_LANES-1:0]   resolved_syntax,
  input  logic [BYTE_LANES-1:0]   resolved_unsupported,
  input  logic [3:0]              resolved_end_state,
  input  logic [2:0]              resolved_slots,
  input  logic                    resolved_end_slot,

  output logic                    queue_write,
  output logic [3:0]              queue_entries,
  output logic                    queue_release,
  output logic                    issue_now,
  output logic                    old_key_used,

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

  localparam int SLOT_BITS    = $clog2(QUEUE_DEPTH);
  localparam int POINTER_BITS = SLOT_BITS + 1;
  localparam int LANE_BITS    = BYTE_LANES * 8;

  // --------------------------------------------------------------------------
  // Lane functions
  // --------------------------------------------------------------------------
  // Lanes 0 to j
  function automatic logic [BYTE_LANES-1:0] lanes_upto(input int j);
    return (BYTE_LANES'(2) << j) - BYTE_LANES'(1);
  endfunction

  function automatic logic [BYTE_LANES-1:0] lowest_one(input logic [BYTE_LANES-1:0] value);
    logic [BYTE_LANES-1:0] result;
    for (int j = 0; j < BYTE_LANES; j++) begin
      result[j] = value[j] && (value & (lanes_upto(j) >> 1)) == '0;
    end
    return result;
  endfunction

  function automatic logic [BYTE_LANES-1:0] highest_one(input logic [BYTE_LANES-1:0] value);
    logic [BYTE_LANES-1:0] result;
    for (int j = 0; j < BYTE_LANES; j++) begin
      result[j] = value[j] && (value & ~lanes_upto(j)) == '0;
    end
    return result;
  endfunction

  // Lanes below a one-hot lane
  function automatic logic [BYTE_LANES-1:0] lanes_below(input logic [BYTE_LANES-1:0] lane);
    logic [BYTE_LANES-1:0] result;
    for (int j = 0; j < BYTE_LANES; j++) begin
      result[j] = (lane & ~lanes_upto(j)) != '0;
    end
    return result;
  endfunction

  function automatic logic [4:0] lane_count(input logic [BYTE_LANES-1:0] value);
    logic [4:0] result;
    result = '0;
    for (int j = 0; j < BYTE_LANES; j++) begin
      result = result + 5'(value[j]);
    end
    return result;
  endfunction

  function automatic logic [LANE_BITS-1:0] lane_bytes(input logic [LANE_BITS-1:0] data,
                                                      input logic [BYTE_LANES-1:0] mask);
    logic [LANE_BITS-1:0] result;
    for (int j = 0; j < BYTE_LANES; j++) begin
      result[j*8 +: 8] = mask[j] ? data[j*8 +: 8] : 8'd0;
    end
    return result;
  endfunction

  // Shift so that the one-hot lane lands in lane 15
  function automatic logic [LANE_BITS-1:0] align_bytes(input logic [LANE_BITS-1:0] data,
                                                       input logic [BYTE_LANES-1:0] last_lane);
    logic [LANE_BITS-1:0] result;
    result = '0;
    for (int j = 0; j < BYTE_LANES; j++) begin
      if (last_lane[j]) begin
        result = result | (data << ((BYTE_LANES - 1 - j) * 8));
      end
    end
    return result;
  endfunction

  // Fold the seven overflow bits of an unreduced sum back with the taps
  function automatic logic [31:0] reduce_digest(input logic [38:0] wide);
    logic [31:0] result;
    result = wide[31:0];
    for (int i = 0; i < 7; i++) begin
      if (wide[32 + i]) begin
        result = result ^ (32'(HASH_POLYNOMIAL[7:0]) << i);
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] add_length(input logic [7:0] length, input logic [4:0] count);
    logic [8:0] sum;
    sum = 9'(length) + 9'(count);
    return sum[8] ? 8'd255 : sum[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Stage 3: errors, end-name fill and name segments of the beat
  // --------------------------------------------------------------------------
  logic [5:0]            token_read;
  logic [5:0]            token_held;
  logic                  settled_valid;
  logic [FLOW_BITS-1:0]  settled_flow;
  logic [5:0]            settled;
  logic [5:0]            settled_second;
  logic [5:0]            token_carried;
  logic [3:0]            error_before;
  logic                  seen_before;
  logic                  filled_before;
  logic [BYTE_LANES-1:0] slash_lanes;
  logic [BYTE_LANES-1:0] fill_mark;
  logic [BYTE_LANES-1:0] fill_value;
  logic [BYTE_LANES:0]   filled_at;

  // The token file is read a stage early and written a stage late, so the
  // two beats ahead of a same-flow beat are forwarded, the nearer one first.
  always_ff @(posedge clk) begin
    token_held <= token_read;
  end

  always_comb begin
    if (resolved_same_flow) begin
      token_carried = settled;
    end else if (resolved_same_flow_second) begin
      token_carried = settled_second;
    end else begin
      token_carried = token_held;
    end
  end

  assign error_before  = resolved_start ? ERROR_NONE : token_carried[5:2];
  assign seen_before   = !resolved_start && token_carried[1];
  assign filled_before = !resolved_start && token_carried[0];

  // An end name is filled once a name byte follows its slash. The scan keeps
  // the last slash or name byte below each lane, in four doubling steps.
  assign slash_lanes = resolved_reset & ~resolved_name;

  always_comb begin
    logic [BYTE_LANES-1:0] mark;
    logic [BYTE_LANES-1:0] value;
    mark  = resolved_name | slash_lanes;
    value = resolved_name;
    for (int step = 1; step < BYTE_LANES; step = step * 2) begin
      logic [BYTE_LANES-1:0] mark_next;
      logic [BYTE_LANES-1:0] value_next;
      mark_next  = mark;
      value_next = value;
      for (int j = step; j < BYTE_LANES; j++) begin
        mark_next[j]  = mark[j] || mark[j - step];
        value_next[j] = mark[j] ? value[j] : value[j - step];
      end
      mark  = mark_next;
      value = value_next;
    end
    fill_mark  = mark;
    fill_value = value;
  end

  assign filled_at[0] = filled_before;

  for (genvar lane = 1; lane <= BYTE_LANES; lane++) begin : g_filled
    assign filled_at[lane] = fill_mark[lane - 1] ? fill_value[lane - 1] : filled_before;
  end

  // Errors, first one in lane order
  logic [BYTE_LANES-1:0] suppress;
  logic [BYTE_LANES-1:0] byte_errors;
  logic [BYTE_LANES-1:0] before_byte_error;
  logic                  unsupported_first;
  logic                  suppress_first;
  logic [BYTE_LANES-1:0] error_lanes;
  logic [3:0]            error_code;
  logic [3:0]            error_after;
  logic [3:0]            final_error;
  logic                  seen_after;

  // Byte errors are known from the register, the empty end tags only after
  // the fill scan, so the first-error choice waits for them last
  assign byte_errors       = resolved_syntax | resolved_unsupported;
  assign before_byte_error = byte_errors == '0 ? '1 : lanes_below(lowest_one(byte_errors));
  assign unsupported_first = (lowest_one(byte_errors) & resolved_unsupported) != '0;

  // An end tag whose name is empty is a syntax error and makes no event
  assign suppress       = resolved_close_end & ~filled_at[BYTE_LANES-1:0];
  assign suppress_first = (suppress & before_byte_error) != '0;
  assign error_lanes    = byte_errors | suppress;
  assign error_code     = unsupported_first && !suppress_first ? ERROR_UNSUPPORTED : ERROR_SYNTAX;

  assign error_after = error_before != ERROR_NONE ? error_before
                     : (error_lanes != '0 ? error_code : ERROR_NONE);
  assign final_error = error_after != ERROR_NONE ? error_after
                     : (resolved_end_state != LEX_TEXT ? ERROR_OPEN_MARKUP : ERROR_NONE);
  assign seen_after  = seen_before || (resolved_close & ~suppress) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled_valid <= 1'b0;
    end else begin
      settled_valid <= resolved_valid;
    end
  end

  always_ff @(posedge clk) begin
    settled_flow   <= resolved_flow;
    settled        <= {error_after, seen_after, filled_at[BYTE_LANES]};
    settled_second <= settled;
  end

  xfp_front_flow_file #(
    .WIDTH (6)
  ) u_token_file (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_flow    (pending_flow),
    .read_data    (token_read),
    .write_enable (settled_valid),
    .write_flow   (settled_flow),
    .write_data   (settled)
  );

  // Name segments: the leading one continues the name of the previous beat, the
  // tail is the last name of the beat and is carried into the next one
  logic [BYTE_LANES-1:0] lead_lanes;
  logic [BYTE_LANES-1:0] tail_lanes;
  logic [BYTE_LANES-1:0] tail_end;
  logic                  continued_first;

  for (genvar lane = 0; lane < BYTE_LANES; lane++) begin : g_segment
    assign lead_lanes[lane] = resolved_name[lane] && (resolved_reset & lanes_upto(lane)) == '0;
    assign tail_lanes[lane] = resolved_name[lane] && (resolved_reset & ~lanes_upto(lane)) == '0;
  end

  assign tail_end = highest_one(tail_lanes);

  // The first close continues the carried name when no name starts before it
  always_comb begin
    continued_first = 1'b1;
    for (int j = 0; j < BYTE_LANES; j++) begin
      if (resolved_reset[j] && (resolved_close & lanes_upto(j)) == '0) begin
        continued_first = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] tail_pointer;
  logic [POINTER_BITS-1:0] head_pointer;
  logic [POINTER_BITS-1:0] free_pointer;
  logic [SLOT_BITS-1:0]    tail_slot;
  logic [SLOT_BITS-1:0]    head_slot;
  logic [SLOT_BITS-1:0]    free_slot;

  typedef struct packed {
    logic [LANE_BITS-1:0]  data;
    logic [BYTE_LANES-1:0] name;
    logic [BYTE_LANES-1:0] close;
    logic [BYTE_LANES-1:0] close_end;
    logic [BYTE_LANES-1:0] close_empty;
    logic [BYTE_LANES-1:0] suppress;
    logic [BYTE_LANES-1:0] error_lanes;
    logic [3:0]            error_code;
    logic [3:0]            error_before;
    logic [3:0]            final_error;
    logic [FLOW_BITS-1:0]  flow;
    logic                  last;
    logic                  end_slot;
    logic                  key;
    logic                  seen;
    logic                  continued;
  } queue_entry_t;

  queue_entry_t            entry_write;
  queue_entry_t            entry              [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  entry_active;
  logic [QUEUE_DEPTH-1:0]  entry_prefix_valid;
  logic [31:0]             entry_prefix_digest [QUEUE_DEPTH];
  logic [7:0]              entry_prefix_length [QUEUE_DEPTH];
  logic                    prefix_now;
  logic [SLOT_BITS-1:0]    fold_slot;
  logic [31:0]             prefix_digest;
  logic [7:0]              length_in;

  assign tail_slot = tail_pointer[SLOT_BITS-1:0];
  assign head_slot = head_pointer[SLOT_BITS-1:0];
  assign free_slot = free_pointer[SLOT_BITS-1:0];

  // Every beat with an issue slot is written, also when it issues at once
  assign queue_write = resolved_valid && resolved_slots != '0;

  assign entry_write.data         = resolved_data;
  assign entry_write.name         = resolved_name;
  assign entry_write.close        = resolved_close;
  assign entry_write.close_end    = resolved_close_end;
  assign entry_write.close_empty  = resolved_close_empty;
  assign entry_write.suppress     = suppress;
  assign entry_write.error_lanes  = error_lanes;
  assign entry_write.error_code   = error_code;
  assign entry_write.error_before = error_before;
  assign entry_write.final_error  = final_error;
  assign entry_write.flow         = resolved_flow;
  assign entry_write.last         = resolved_last;
  assign entry_write.end_slot     = resolved_end_slot;
  assign entry_write.key          = resolved_key;
  assign entry_write.seen         = seen_before;
  assign entry_write.continued    = continued_first;

  // Entries, each behind its own clock gate
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
    logic         entry_enable;
    logic         entry_clk;
    logic         prefix_enable;
    logic         prefix_clk;
    queue_entry_t stored;
    logic [31:0]  stored_digest;
    logic [7:0]   stored_length;

    assign entry_enable  = queue_write && tail_slot == SLOT_BITS'(slot);
    assign prefix_enable = prefix_now && fold_slot == SLOT_BITS'(slot);

    xfp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    xfp_clock_gate u_prefix_gate (
      .clk         (clk),
      .enable      (prefix_enable),
      .test_enable (scan_en),
      .gated_clk   (prefix_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_write;
    end

    always_ff @(posedge prefix_clk) begin
      stored_digest <= prefix_digest;
      stored_length <= length_in;
    end

    assign entry[slot]               = stored;
    assign entry_prefix_digest[slot] = stored_digest;
    assign entry_prefix_length[slot] = stored_length;
  end

  // --------------------------------------------------------------------------
  // Stage 4: tail fold and lead power
  // --------------------------------------------------------------------------
  logic                    carry_valid;
  logic [FLOW_BITS-1:0]    carry_flow;
  logic                    carry_key;
  logic                    carry_start;
  logic                    carry_same_flow;
  logic                    carry_same_flow_second;
  logic                    carry_queued;
  logic [SLOT_BITS-1:0]    carry_slot;
  logic [LANE_BITS-1:0]    carry_bytes;
  logic [4:0]              carry_tail_length;
  logic [4:0]              carry_lead_length;
  logic                    carry_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= resolved_valid;
    end
  end

  always_ff @(posedge clk) begin
    carry_flow        <= resolved_flow;
    carry_key         <= resolved_key;
    carry_start       <= resolved_start;
    carry_same_flow   <= resolved_same_flow;
    carry_same_flow_second <= resolved_same_flow_second;
    carry_queued      <= queue_write;
    carry_slot        <= tail_slot;
    carry_bytes       <= align_bytes(lane_bytes(resolved_data, tail_lanes), tail_end);
    carry_tail_length <= lane_count(tail_lanes);
    carry_lead_length <= lane_count(lead_lanes);
    carry_restart     <= resolved_reset != '0;
  end

  logic [38:0] tail_low;
  logic [38:0] tail_high;
  logic [31:0] tail_digest;
  logic [31:0] lead_power;
  logic [39:0] hash_read;

  xfp_hash_fold u_tail_fold (
    .lane_bytes (carry_bytes),
    .key_powers (key_powers[carry_key][14:0]),
    .low_sum    (tail_low),
    .high_sum   (tail_high)
  );

  assign tail_digest = reduce_digest(tail_low ^ tail_high);

  // K^0 is one, K^n is schedule word n-1
  assign lead_power = carry_lead_length == '0 ? 32'd1 : key_powers[carry_key][carry_lead_length - 5'd1];

  logic                    fold_valid;
  logic [FLOW_BITS-1:0]    fold_flow;
  logic                    fold_start;
  logic                    fold_same_flow;
  logic                    fold_same_flow_second;
  logic                    fold_queued;
  logic [31:0]             fold_digest;
  logic [31:0]             fold_power;
  logic [4:0]              fold_tail_length;
  logic                    fold_restart;
  logic [31:0]             fold_file_digest;
  logic [7:0]              fold_file_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= carry_valid;
    end
  end

  always_ff @(posedge clk) begin
    fold_flow        <= carry_flow;
    fold_start       <= carry_start;
    fold_same_flow   <= carry_same_flow;
    fold_same_flow_second <= carry_same_flow_second;
    fold_queued      <= carry_queued;
    fold_slot        <= carry_slot;
    fold_digest      <= tail_digest;
    fold_power       <= lead_power;
    fold_tail_length <= carry_tail_length;
    fold_restart     <= carry_restart;
    fold_file_digest <= hash_read[39:8];
    fold_file_length <= hash_read[7:0];
  end

  // --------------------------------------------------------------------------
  // Stage 5: carried name, one cycle per same-flow beat
  // --------------------------------------------------------------------------
  logic [31:0]          name_digest;
  logic [7:0]           name_length;
  logic                 name_written;
  logic [FLOW_BITS-1:0] name_flow_written;
  logic [31:0]          older_digest;
  logic [7:0]           older_length;
  logic [31:0]          digest_in;
  logic [31:0]          digest_out;
  logic [7:0]           length_out;

  // The hash file is written a cycle after stage 5, so the beats one and two
  // ahead of a same-flow beat are taken from the stage-5 register and its copy
  always_comb begin
    if (fold_start) begin
      digest_in = 32'd0;
      length_in = 8'd0;
    end else if (fold_same_flow) begin
      digest_in = name_digest;
      length_in = name_length;
    end else if (fold_same_flow_second) begin
      digest_in = older_digest;
      length_in = older_length;
    end else begin
      digest_in = fold_file_digest;
      length_in = fold_file_length;
    end
  end

  xfp_hash_multiply u_prefix (
    .multiplicand (digest_in),
    .multiplier   (fold_power),
    .product      (prefix_digest)
  );

  assign digest_out = (fold_restart ? 32'd0 : prefix_digest) ^ fold_digest;
  assign length_out = add_length(fold_restart ? 8'd0 : length_in, fold_tail_length);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      name_written <= 1'b0;
    end else begin
      name_written <= fold_valid;
    end
  end

  always_ff @(posedge clk) begin
    name_digest       <= digest_out;
    name_length       <= length_out;
    name_flow_written <= fold_flow;
    older_digest      <= name_digest;
    older_length      <= name_length;
  end

  xfp_front_flow_file #(
    .WIDTH (40)
  ) u_hash_file (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_flow    (carry_flow),
    .read_data    (hash_read),
    .write_enable (name_written),
    .write_flow   (name_flow_written),
    .write_data   ({name_digest, name_length})
  );

  // Prefix of the continued name, for the first close of a queued beat
  assign prefix_now = fold_valid && fold_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_prefix_valid <= '0;
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (prefix_now && fold_slot == SLOT_BITS'(slot)) begin
          entry_prefix_valid[slot] <= 1'b1;
        end else if (queue_write && tail_slot == SLOT_BITS'(slot)) begin
          entry_prefix_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // Filtering lost at any time ends it for every queued message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_active <= '0;
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (queue_write && tail_slot == SLOT_BITS'(slot)) begin
          entry_active[slot] <= resolved_active && filter_active;
        end else begin
          entry_active[slot] <= entry_active[slot] && filter_active;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue: one slot per cycle in lane order
  // --------------------------------------------------------------------------
  logic                  queue_pending;
  logic                  source_valid;
  logic [BYTE_LANES-1:0] source_name;
  logic [BYTE_LANES-1:0] source_close;
  logic [BYTE_LANES-1:0] source_close_end;
  logic [BYTE_LANES-1:0] source_close_empty;
  logic                  source_last;
  logic                  source_end_slot;
  logic [LANE_BITS-1:0]  source_data;
  logic [BYTE_LANES-1:0] head_done;
  logic [BYTE_LANES-1:0] remaining;
  logic                  candidate;
  logic [BYTE_LANES-1:0] pick;
  logic                  final_slot;
  logic [BYTE_LANES-1:0] below_pick;
  logic [BYTE_LANES-1:0] name_end;
  logic [1:0]            pick_kind;
  logic                  issue_hold;
  logic                  name_hold;

  // A beat with nothing queued ahead of it issues from the stage-3 inputs
  assign queue_pending      = head_pointer != tail_pointer;
  assign source_valid       = queue_pending || queue_write;
  assign source_name        = queue_pending ? entry[head_slot].name : resolved_name;
  assign source_close       = queue_pending ? entry[head_slot].close : resolved_close;
  assign source_close_end   = queue_pending ? entry[head_slot].close_end : resolved_close_end;
  assign source_close_empty = queue_pending ? entry[head_slot].close_empty : resolved_close_empty;
  assign source_last        = queue_pending ? entry[head_slot].last : resolved_last;
  assign source_end_slot    = queue_pending ? entry[head_slot].end_slot : resolved_end_slot;
  assign source_data        = queue_pending ? entry[head_slot].data : resolved_data;

  assign remaining  = source_close & ~head_done;
  assign candidate  = remaining != '0;
  assign pick       = lowest_one(remaining);
  assign final_slot = candidate ? ((remaining & ~pick) == '0 && !source_end_slot) : 1'b1;
  assign below_pick = candidate ? lanes_below(pick) : '1;
  assign name_end   = highest_one(source_name & below_pick);

  // The name of a close is the last run of name bytes below it
  logic [BYTE_LANES-1:0] run_start;
  logic [BYTE_LANES-1:0] segment;

  assign run_start = source_name & ~{source_name[BYTE_LANES-2:0], 1'b0};

  for (genvar lane = 0; lane < BYTE_LANES; lane++) begin : g_segment_lane
    assign segment[lane] = source_name[lane] && below_pick[lane]
                        && (run_start & below_pick & ~lanes_upto(lane)) == '0;
  end

  always_comb begin
    if (!candidate) begin
      pick_kind = KIND_NONE;
    end else if ((pick & source_close_end) != '0) begin
      pick_kind = KIND_END;
    end else if ((pick & source_close_empty) != '0) begin
      pick_kind = KIND_EMPTY;
    end else begin
      pick_kind = KIND_START;
    end
  end

  logic                  issue_valid;
  logic [SLOT_BITS-1:0]  issue_slot;
  logic [BYTE_LANES-1:0] issue_pick;
  logic [BYTE_LANES-1:0] issue_below;
  logic [BYTE_LANES-1:0] issue_name_end;
  logic [LANE_BITS-1:0]  issue_bytes;
  logic [BYTE_LANES-1:0] issue_segment;
  logic [1:0]            issue_kind;
  logic                  issue_last;
  logic                  issue_first_close;

  assign issue_hold = issue_valid && name_hold;
  assign issue_now  = source_valid && !issue_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (!issue_hold) begin
      issue_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      issue_slot        <= head_slot;
      issue_pick        <= pick;
      issue_below       <= below_pick;
      issue_name_end    <= name_end;
      issue_bytes       <= lane_bytes(source_data, segment);
      issue_segment     <= segment;
      issue_kind        <= pick_kind;
      issue_last        <= final_slot && source_last;
      issue_first_close <= head_done == '0;
    end
  end

  // Queue pointers. An entry is released once the event that used it last
  // has moved on to the name stage, which copies what it needs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pointer <= '0;
      head_pointer <= '0;
      free_pointer <= '0;
      head_done    <= '0;
    end else begin
      if (queue_write) begin
        tail_pointer <= tail_pointer + POINTER_BITS'(1);
      end
      if (issue_now && final_slot) begin
        head_pointer <= head_pointer + POINTER_BITS'(1);
        head_done    <= '0;
      end else if (issue_now) begin
        head_done    <= head_done | pick;
      end
      if (queue_release) begin
        free_pointer <= free_pointer + POINTER_BITS'(1);
      end
    end
  end

  assign queue_release = free_pointer != head_pointer
                      && !(issue_valid && issue_slot == free_slot && issue_hold);
  assign queue_entries = 4'(tail_pointer - free_pointer);

  // --------------------------------------------------------------------------
  // Name stage: segment fold and event fields
  // --------------------------------------------------------------------------
  logic [LANE_BITS-1:0]  segment_bytes;
  logic [38:0]           segment_low;
  logic [38:0]           segment_high;
  logic                  suppressed;
  logic                  real_close;
  logic                  issue_event;
  logic                  issue_first;
  logic [3:0]            issue_error;
  logic                  issue_continued;
  logic                  loop_match;

  // Move the last name byte of the segment to lane 15
  assign segment_bytes = align_bytes(issue_bytes, issue_name_end);

  xfp_hash_fold u_segment_fold (
    .lane_bytes (segment_bytes),
    .key_powers (key_powers[entry[issue_slot].key][14:0]),
    .low_sum    (segment_low),
    .high_sum   (segment_high)
  );

  assign suppressed      = (issue_pick & entry[issue_slot].suppress) != '0;
  // The issue fields have no reset, so an idle stage must not pass them on:
  // once a key is loaded, the fold of an unwritten entry is unknown.
  assign real_close      = issue_valid && issue_kind != KIND_NONE && !suppressed;
  assign issue_event     = real_close || issue_last;
  assign issue_first     = !entry[issue_slot].seen
                        && (entry[issue_slot].close & ~entry[issue_slot].suppress & issue_below) == '0;
  assign issue_continued = real_close && issue_first_close && entry[issue_slot].continued;

  always_comb begin
    if (issue_last) begin
      issue_error = entry[issue_slot].final_error;
    end else if (entry[issue_slot].error_before != ERROR_NONE) begin
      issue_error = entry[issue_slot].error_before;
    end else if ((entry[issue_slot].error_lanes & issue_below) != '0) begin
      issue_error = entry[issue_slot].error_code;
    end else begin
      issue_error = ERROR_NONE;
    end
  end

  // The carried prefix reaches the queue two cycles after the beat, so an
  // event that issues at once takes it straight from stage 5
  assign loop_match = prefix_now && fold_slot == issue_slot;

  logic                 name_valid;
  logic                 name_event;
  logic [FLOW_BITS-1:0] name_flow;
  logic [1:0]           name_kind;
  logic [38:0]          name_low;
  logic [38:0]          name_high;
  logic [4:0]           name_segment_length;
  logic                 name_continued;
  logic                 name_first;
  logic                 name_last;
  logic [3:0]           name_error;
  logic                 name_active;
  logic [SLOT_BITS-1:0] name_slot;
  logic                 name_prefix_valid;
  logic [31:0]          name_prefix_digest;
  logic [7:0]           name_prefix_length;

  // A message end waits here while the verdict unit has no room
  assign name_hold = name_valid && name_last && !verdict_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      name_valid <= 1'b0;
    end else if (!name_hold) begin
      name_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!name_hold) begin
      name_event          <= issue_event;
      name_flow           <= entry[issue_slot].flow;
      name_kind           <= real_close ? issue_kind : KIND_NONE;
      name_low            <= real_close ? segment_low : 39'd0;
      name_high           <= real_close ? segment_high : 39'd0;
      name_segment_length <= real_close ? lane_count(issue_segment) : 5'd0;
      name_continued      <= issue_continued;
      name_first          <= issue_first;
      name_last           <= issue_last;
      name_error          <= issue_error;
      name_active         <= entry_active[issue_slot] && filter_active;
      name_slot           <= issue_slot;
      name_prefix_valid   <= entry_prefix_valid[issue_slot] || loop_match;
      name_prefix_digest  <= entry_prefix_valid[issue_slot] ? entry_prefix_digest[issue_slot] : prefix_digest;
      name_prefix_length  <= entry_prefix_valid[issue_slot] ? entry_prefix_length[issue_slot] : length_in;
    end else begin
      name_active <= name_active && filter_active;
      if (!name_prefix_valid && prefix_now && fold_slot == name_slot) begin
        name_prefix_valid  <= 1'b1;
        name_prefix_digest <= prefix_digest;
        name_prefix_length <= length_in;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event record
  // --------------------------------------------------------------------------
  logic [31:0] prefix_use;
  logic [7:0]  prefix_length_use;
  logic [31:0] name_segment;

  // The segment halves are added here, beside the prefix multiplier
  assign name_segment      = reduce_digest(name_low ^ name_high);
  assign prefix_use        = name_prefix_valid ? name_prefix_digest : prefix_digest;
  assign prefix_length_use = name_prefix_valid ? name_prefix_length : length_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= name_valid && name_event && !name_hold;
    end
  end

  always_ff @(posedge clk) begin
    event_flow   <= name_flow;
    event_kind   <= name_kind;
    event_hash   <= name_continued ? name_segment ^ prefix_use : name_segment;
    event_length <= name_continued ? add_length(prefix_length_use, name_segment_length) : 8'(name_segment_length);
    event_first  <= name_first;
    event_last   <= name_last;
    event_error  <= name_error;
    event_active <= name_active && filter_active;
  end

  // --------------------------------------------------------------------------
  // Key use
  // --------------------------------------------------------------------------
  always_comb begin
    old_key_used = carry_valid && carry_key != key_select;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      logic [SLOT_BITS-1:0] offset;
      offset = SLOT_BITS'(slot) - free_slot;
      if (POINTER_BITS'(offset) < tail_pointer - free_pointer && entry[slot].key != key_select) begin
        old_key_used = 1'b1;
      end
    end
  end

endmodule
