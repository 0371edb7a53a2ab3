// ----------------------------------------------------------------------------
// xfp_tag_stack.sv: tag-stack engine, element rules and result record
// ----------------------------------------------------------------------------
module xfp_tag_stack
  import xfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    event_valid,
  input  logic [FLOW_BITS-1:0]    event_flow,
  input  logic [1:0]              event_kind,
  input  logic [31:0]             event_hash,
  input  logic [7:0]              event_length,
  input  logic                    event_first,
  input  logic                    event_last,
  input  logic [3:0]              event_error,
  input  logic                    event_active,

  output logic                    pf_stack_push,
  output logic                    pf_stack_pop,
  output logic [SAVED_BITS-1:0]   pf_pop_state,
  input  logic [SAVED_BITS-1:0]   pf_push_state,
  input  logic                    pf_match_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [MATCH_BITS-1:0]   pf_match_vector,
  // verilator lint_on UNUSEDSIGNAL

  output logic                    result_valid,
  output logic [FLOW_BITS-1:0]    result_flow,
  output logic [3:0]              result_error,
  output logic                    result_filtered,
  output logic [MATCH_BITS-1:0]   result_match
);

  // --------------------------------------------------------------------------
  // Stack geometry and entry layout
  // --------------------------------------------------------------------------
  localparam int BANK_COUNT   = 8;
  localparam int BANK_BITS    = 3;
  localparam int LEVEL_BITS   = 5;
  localparam int ROW_BITS     = 8;
  localparam int ENTRY_BITS   = 64;
  localparam int HASH_LSB     = 0;
  localparam int LENGTH_LSB   = 32;
  localparam int SAVED_LSB    = 40;
  localparam int TOP_BITS     = SAVED_LSB + SAVED_BITS;
  localparam int NESTING_BITS = DEPTH_BITS + 2;

  // --------------------------------------------------------------------------
  // Access stage: depth, element rules, bank access R
  // --------------------------------------------------------------------------
  logic                    access_valid;
  logic [FLOW_BITS-1:0]    access_flow;
  logic [1:0]              access_kind;
  logic [31:0]             access_hash;
  logic [7:0]              access_length;
  logic                    access_first;
  logic                    access_last;
  logic [3:0]              access_front_error;
  logic                    access_active;
  logic                    access_same_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_flow        <= event_flow;
    access_kind        <= event_kind;
    access_hash        <= event_hash;
    access_length      <= event_length;
    access_first       <= event_first;
    access_last        <= event_last;
    access_front_error <= event_error;
    access_active      <= event_active;
    access_same_flow   <= access_flow == event_flow;
  end

  // Per-flow depth, root-closed and element-seen flags
  logic [NESTING_BITS-1:0] nesting_read;
  logic [NESTING_BITS-1:0] nesting_update;
  logic [NESTING_BITS-1:0] access_nesting;
  logic [DEPTH_BITS-1:0]   depth_before;
  logic [DEPTH_BITS-1:0]   depth_after;
  logic                    root_closed_before;
  logic                    root_closed_after;
  logic                    element_seen_before;
  logic                    element_seen_after;

  xfp_tag_stack_flow_file #(
    .WIDTH (NESTING_BITS)
  ) u_nesting_file (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_select  (FLOW_COUNT'(1) << event_flow),
    .read_data    (nesting_read),
    .write_enable (access_valid),
    .write_flow   (access_flow),
    .write_data   (nesting_update)
  );

  // The file is read a cycle ahead, so the access stage's own update is
  // forwarded to a record of the same flow.
  always_ff @(posedge clk) begin
    if (access_valid && access_flow == event_flow) begin
      access_nesting <= nesting_update;
    end else begin
      access_nesting <= nesting_read;
    end
  end

  assign depth_before        = access_first ? '0 : access_nesting[DEPTH_BITS-1:0];
  assign root_closed_before  = !access_first && access_nesting[DEPTH_BITS];
  assign element_seen_before = !access_first && access_nesting[DEPTH_BITS+1];

  // Element rules
  logic                  access_start;
  logic                  access_empty;
  logic                  access_end;
  logic                  access_element;
  logic                  stack_empty;
  logic                  stack_full;
  logic                  push;
  logic                  pop;
  logic [LEVEL_BITS-1:0] level;
  logic [3:0]            nesting_error;

  assign access_start   = access_kind == KIND_START;
  assign access_empty   = access_kind == KIND_EMPTY;
  assign access_end     = access_kind == KIND_END;
  assign access_element = access_start || access_empty;

  assign stack_empty = depth_before == '0;
  assign stack_full  = depth_before == DEPTH_BITS'(STACK_DEPTH);

  assign push  = access_valid && access_start && !stack_full;
  assign pop   = access_valid && access_end && !stack_empty;
  assign level = access_end ? depth_before[LEVEL_BITS-1:0] - 1'b1 : depth_before[LEVEL_BITS-1:0];

  always_comb begin
    if (push) begin
      depth_after = depth_before + 1'b1;
    end else if (pop) begin
      depth_after = depth_before - 1'b1;
    end else begin
      depth_after = depth_before;
    end
  end

  assign root_closed_after  = root_closed_before || (pop && depth_before == DEPTH_BITS'(1)) || (access_empty && stack_empty);
  assign element_seen_after = element_seen_before || access_element;
  assign nesting_update     = {element_seen_after, root_closed_after, depth_after};

  always_comb begin
    if (access_element && stack_full) begin
      nesting_error = ERROR_DEPTH;
    end else if (access_end && stack_empty) begin
      nesting_error = ERROR_UNDERFLOW;
    end else if (access_element && stack_empty && root_closed_before) begin
      nesting_error = ERROR_EXTRA_ROOT;
    end else begin
      nesting_error = ERROR_NONE;
    end
  end

  // Stack banks
  logic                     compare_pop;
  logic [FLOW_BITS-1:0]     compare_flow;
  logic [SAVED_BITS-1:0]    top_saved;
  logic                     sibling;
  logic [SAVED_BITS-1:0]    saved_state;
  logic [ROW_BITS-1:0]      row;
  logic [ENTRY_BITS-1:0]    bank_write_data;
  logic [ENTRY_BITS-1:0]    bank_read_data [BANK_COUNT];

  // A push in the cycle after a pop of its own flow saves the popped entry's
  // state from here, because the partition's push state does not hold it yet.
  assign sibling     = compare_pop && access_same_flow && !access_first;
  assign saved_state = sibling ? top_saved : pf_push_state;

  assign row = {access_flow, level[LEVEL_BITS-1:BANK_BITS]};

  always_comb begin
    bank_write_data                          = '0;
    bank_write_data[HASH_LSB +: 32]          = access_hash;
    bank_write_data[LENGTH_LSB +: 8]         = access_length;
    bank_write_data[SAVED_LSB +: SAVED_BITS] = saved_state;
  end

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    logic bank_enable;

    assign bank_enable = (push || pop) && level[BANK_BITS-1:0] == BANK_BITS'(bank);

    xfp_sram_256x64 u_sram (
      .clk          (clk),
      .enable       (bank_enable),
      .write_enable (push),
      .address      (row),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Compare stage: top of stack
  // --------------------------------------------------------------------------
  logic                    compare_valid;
  logic                    compare_push;
  logic [31:0]             compare_hash;
  logic [7:0]              compare_length;
  logic                    compare_first;
  logic                    compare_last;
  logic [3:0]              compare_front_error;
  logic                    compare_active;
  logic [BANK_COUNT-1:0]   compare_bank;
  logic [3:0]              compare_nesting_error;
  logic                    compare_open;
  logic                    compare_element_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_push  <= 1'b0;
      compare_pop   <= 1'b0;
    end else begin
      compare_valid <= access_valid;
      compare_push  <= push;
      compare_pop   <= pop;
    end
  end

  always_ff @(posedge clk) begin
    compare_flow          <= access_flow;
    compare_hash          <= access_hash;
    compare_length        <= access_length;
    compare_first         <= access_first;
    compare_last          <= access_last;
    compare_front_error   <= access_front_error;
    compare_active        <= access_active;
    compare_bank          <= BANK_COUNT'(1) << level[BANK_BITS-1:0];
    compare_nesting_error <= nesting_error;
    compare_open          <= depth_after != '0;
    compare_element_seen  <= element_seen_after;
  end

  // Top of stack, selected by the one-hot bank of the pop
  logic [TOP_BITS-1:0] top_entry;
  logic                name_differs;
  logic [3:0]          element_error;

  always_comb begin
    top_entry = '0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      if (compare_bank[bank]) begin
        top_entry = top_entry | bank_read_data[bank][TOP_BITS-1:0];
      end
    end
  end

  assign top_saved    = top_entry[SAVED_LSB +: SAVED_BITS];
  assign name_differs = top_entry[HASH_LSB +: 32] != compare_hash || top_entry[LENGTH_LSB +: 8] != compare_length;

  assign element_error = (compare_pop && name_differs) ? ERROR_MISMATCH : compare_nesting_error;

  // Partition exchange
  assign pf_stack_push = compare_push;
  assign pf_stack_pop  = compare_pop;
  assign pf_pop_state  = top_saved;

  // --------------------------------------------------------------------------
  // Finish stage: first error of the message, final code
  // --------------------------------------------------------------------------
  logic                 finish_valid;
  logic                 finish_last;
  logic                 finish_chain;
  logic [FLOW_BITS-1:0] finish_flow;
  logic [3:0]           finish_element_error;
  logic [3:0]           finish_error_before;
  logic                 finish_front_clear;
  logic [3:0]           finish_front_error;
  logic                 finish_open;
  logic                 finish_element_seen;
  logic                 finish_active;
  logic [3:0]           finish_error_after;
  logic [3:0]           final_error;

  // The error file is read in the access stage and written after the finish
  // stage, so the two events in between are forwarded.
  logic [3:0] error_read;
  logic [3:0] compare_stored_error;
  logic [3:0] error_before;
  logic       front_clear;

  xfp_tag_stack_flow_file #(
    .WIDTH (4)
  ) u_error_file (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_select  (FLOW_COUNT'(1) << access_flow),
    .read_data    (error_read),
    .write_enable (finish_valid),
    .write_flow   (finish_flow),
    .write_data   (finish_error_after)
  );

  always_ff @(posedge clk) begin
    if (finish_valid && finish_flow == access_flow) begin
      compare_stored_error <= finish_error_after;
    end else begin
      compare_stored_error <= error_read;
    end
  end

  always_comb begin
    if (compare_first) begin
      error_before = ERROR_NONE;
    end else if (finish_chain) begin
      error_before = finish_error_after;
    end else begin
      error_before = compare_stored_error;
    end
  end

  // The front-end code on the last event is already final and may hold
  // ERROR_OPEN_MARKUP, which comes after every event, so it does not hide an
  // element error of that event.
  assign front_clear = compare_front_error == ERROR_NONE || (compare_last && compare_front_error == ERROR_OPEN_MARKUP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
      finish_chain <= 1'b0;
    end else begin
      finish_valid <= compare_valid;
      finish_chain <= compare_valid && access_same_flow;
    end
  end

  always_ff @(posedge clk) begin
    finish_last          <= compare_last;
    finish_flow          <= compare_flow;
    finish_element_error <= element_error;
    finish_error_before  <= error_before;
    finish_front_clear   <= front_clear;
    finish_front_error   <= compare_front_error;
    finish_open          <= compare_open;
    finish_element_seen  <= compare_element_seen;
    finish_active        <= compare_active;
  end

  assign finish_error_after = (finish_error_before == ERROR_NONE && finish_front_clear) ? finish_element_error : finish_error_before;

  always_comb begin
    if (finish_error_after != ERROR_NONE) begin
      final_error = finish_error_after;
    end else if (finish_front_error != ERROR_NONE) begin
      final_error = finish_front_error;
    end else if (finish_open) begin
      final_error = ERROR_OPEN_ELEMENT;
    end else if (!finish_element_seen) begin
      final_error = ERROR_NO_ROOT;
    end else begin
      final_error = ERROR_NONE;
    end
  end

  // Result record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= finish_valid && finish_last;
    end
  end

  always_ff @(posedge clk) begin
    result_flow     <= finish_flow;
    result_error    <= final_error;
    result_filtered <= finish_active;
    if (finish_active && pf_match_valid) begin
      result_match <= MATCH_BITS'(pf_match_vector[FILTER_COUNT-1:0]);
    end else begin
      result_match <= '0;
    end
  end

endmodule
