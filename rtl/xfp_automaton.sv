// ----------------------------------------------------------------------------
// xfp_automaton.sv: path automaton partition on the switched supply
// ----------------------------------------------------------------------------
module xfp_automaton
  import xfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]              scan_out,

  input  logic                    event_valid,
  input  logic [FLOW_BITS-1:0]    event_flow,
  input  logic [1:0]              event_kind,
  input  logic [31:0]             event_hash,
  input  logic [7:0]              event_length,
  input  logic                    event_first,
  input  logic                    event_last,
  input  logic                    event_active,

  input  logic                    stack_push,
  input  logic                    stack_pop,
  input  logic [SAVED_BITS-1:0]   pop_state,
  output logic [SAVED_BITS-1:0]   push_state,

  output logic                    match_valid,
  output logic [MATCH_BITS-1:0]   match_vector,

  input  logic                    table_request,
  input  logic                    table_write,
  input  logic [13:0]             table_address,
  input  logic [31:0]             table_write_data,
  output logic                    table_done,
  output logic [31:0]             table_read_data,

  output logic                    busy
);

  // --------------------------------------------------------------------------
  // Table entry fields
  // --------------------------------------------------------------------------
  localparam int DICTIONARY_VALID       = 31;
  localparam int DICTIONARY_SYMBOL_LSB  = 24;
  localparam int TAG_BITS               = 24;
  localparam int TRANSITION_VALID       = 63;
  localparam int TRANSITION_STATE_LSB   = 55;
  localparam int TRANSITION_SYMBOL_LSB  = 48;
  localparam int TRANSITION_NEXT_LSB    = 40;
  localparam int TRANSITION_DEFAULT_LSB = 35;
  localparam int TRANSITION_ACCEPT_LSB  = 30;
  localparam int ACCEPT_ONE_LSB         = 22;
  localparam int ACCEPT_ONE_BITS        = 8;
  localparam int DEFAULT_WIDTH          = ACCEPT_ONE_BITS + ACCEPT_BITS + SAVED_BITS;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Table port and flop tables
  // --------------------------------------------------------------------------
  logic                       lookup_busy;
  logic                       memory_issue;
  logic [1:0]                 table_dictionary_enable;
  logic [1:0]                 table_transition_enable;
  logic                       memory_write;
  logic [7:0]                 memory_address;
  logic [31:0]                dictionary_write_data;
  logic [63:0]                transition_write_data;
  logic [1:0][31:0]           dictionary_read_data;
  logic [1:0][63:0]           transition_read_data;
  logic [DEFAULT_WIDTH-1:0]   default_entry;
  logic [ACCEPT_SETS-1:0]     accept_next;
  logic [FILTER_COUNT-1:0]    accept_mask;
  logic [SAVED_BITS-1:0]      start_state;
  logic [SAVED_BITS-1:0]      current_before;

  xfp_automaton_tables u_tables (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_done            (table_done),
    .table_read_data       (table_read_data),
    .lookup_busy           (lookup_busy),
    .memory_issue          (memory_issue),
    .dictionary_enable     (table_dictionary_enable),
    .transition_enable     (table_transition_enable),
    .memory_write          (memory_write),
    .memory_address        (memory_address),
    .dictionary_write_data (dictionary_write_data),
    .transition_write_data (transition_write_data),
    .dictionary_read_data  (dictionary_read_data),
    .transition_read_data  (transition_read_data),
    .default_index         (current_before[SAVED_BITS-1:STATE_BITS]),
    .default_entry         (default_entry),
    .accept_next           (accept_next),
    .accept_mask           (accept_mask),
    .start_state           (start_state)
  );

  // --------------------------------------------------------------------------
  // Record stage: dictionary read
  // --------------------------------------------------------------------------
  logic       lookup_request;
  logic [7:0] dictionary_set;
  logic [7:0] dictionary_address;

  assign lookup_request     = event_valid && event_active && (event_kind == KIND_START || event_kind == KIND_EMPTY);
  assign dictionary_set     = event_hash[7:0] ^ event_length;
  assign dictionary_address = lookup_request ? dictionary_set : memory_address;

  for (genvar way = 0; way < 2; way++) begin : g_dictionary
    xfp_sram_256x32 u_sram (
      .clk          (clk),
      .enable       (lookup_request || table_dictionary_enable[way]),
      .write_enable (memory_issue && memory_write),
      .address      (dictionary_address),
      .write_data   (dictionary_write_data),
      .read_data    (dictionary_read_data[way])
    );
  end

  // --------------------------------------------------------------------------
  // Access stage: symbol, state of the flow, transition read
  // --------------------------------------------------------------------------
  logic                  access_valid;
  logic                  access_lookup;
  logic [FLOW_BITS-1:0]  access_flow;
  logic                  access_first;
  logic                  access_last;
  logic                  access_chain;
  logic [FLOW_COUNT-1:0] access_flow_select;
  logic [TAG_BITS-1:0]   access_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      access_lookup <= 1'b0;
      access_flow   <= '0;
      access_first  <= 1'b0;
      access_chain  <= 1'b0;
    end else begin
      access_valid  <= event_valid && event_active;
      access_lookup <= lookup_request;
      access_flow   <= event_flow;
      access_first  <= event_first;
      access_chain  <= access_valid && access_flow == event_flow;
    end
  end

  // The match file is read with a registered one-hot flow, because a binary
  // flow would drive the select of every bit of the wide read.
  always_ff @(posedge clk) begin
    access_last        <= event_last;
    access_flow_select <= FLOW_COUNT'(1) << event_flow;
    access_tag         <= event_hash[31:8];
  end

  // Dictionary compare, way 0 first
  logic [1:0]             dictionary_hit;
  logic [SYMBOL_BITS-1:0] symbol;
  logic                   symbol_found;

  for (genvar way = 0; way < 2; way++) begin : g_dictionary_hit
    assign dictionary_hit[way] = dictionary_read_data[way][DICTIONARY_VALID] &&
                                 dictionary_read_data[way][TAG_BITS-1:0] == access_tag;
  end

  always_comb begin
    if (dictionary_hit[0]) begin
      symbol = dictionary_read_data[0][DICTIONARY_SYMBOL_LSB +: SYMBOL_BITS];
    end else if (dictionary_hit[1]) begin
      symbol = dictionary_read_data[1][DICTIONARY_SYMBOL_LSB +: SYMBOL_BITS];
    end else begin
      symbol = '0;
    end
  end

  assign symbol_found = symbol != '0;

  // Current and parent state of the flow
  logic                    step_valid;
  logic [FLOW_BITS-1:0]    step_flow;
  logic [SAVED_BITS-1:0]   step_current;
  logic [SAVED_BITS-1:0]   step_parent;
  logic [SAVED_BITS-1:0]   current_after;
  logic [SAVED_BITS-1:0]   parent_after;
  logic                    merge_valid;
  logic [FLOW_BITS-1:0]    merge_flow;
  logic [2*SAVED_BITS-1:0] merge_state;
  logic [2*SAVED_BITS-1:0] state_read;
  logic [2*SAVED_BITS-1:0] access_state;
  logic [SAVED_BITS-1:0]   stored_current;
  logic [SAVED_BITS-1:0]   stored_parent;
  logic [SAVED_BITS-1:0]   parent_before;

  // The file is written from the merge stage to keep its fanout off the
  // transition loop.
  xfp_automaton_flow_file #(
    .WIDTH (2 * SAVED_BITS)
  ) u_state_file (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_select  (FLOW_COUNT'(1) << event_flow),
    .read_data    (state_read),
    .write_enable (merge_valid),
    .write_flow   (merge_flow),
    .write_data   (merge_state)
  );

  // The file is read with the record and misses the writes of the step and
  // merge stages, which are forwarded here, the later one first.
  always_ff @(posedge clk) begin
    if (step_valid && step_flow == event_flow) begin
      access_state <= {parent_after, current_after};
    end else if (merge_valid && merge_flow == event_flow) begin
      access_state <= merge_state;
    end else begin
      access_state <= state_read;
    end
  end

  assign stored_current = access_state[SAVED_BITS-1:0];
  assign stored_parent  = access_state[2*SAVED_BITS-1:SAVED_BITS];

  // A popping end in the step stage has no parent for the push here yet, and
  // the stack supplies the popped entry's state in that case.
  always_comb begin
    if (access_first) begin
      current_before = start_state;
      parent_before  = '0;
      push_state     = '0;
    end else if (access_chain) begin
      current_before = current_after;
      parent_before  = parent_after;
      push_state     = stack_push ? step_current : step_parent;
    end else begin
      current_before = stored_current;
      parent_before  = stored_parent;
      push_state     = stored_parent;
    end
  end

  // Transition read
  logic       transition_lookup;
  logic [7:0] transition_set;
  logic [7:0] transition_address;

  assign transition_lookup  = access_lookup && symbol_found;
  assign transition_set     = current_before[STATE_BITS-1:0] ^ {symbol[0], symbol};
  assign transition_address = access_lookup ? transition_set : memory_address;

  for (genvar way = 0; way < 2; way++) begin : g_transition
    xfp_sram_256x64 u_sram (
      .clk          (clk),
      .enable       (transition_lookup || table_transition_enable[way]),
      .write_enable (memory_issue && memory_write),
      .address      (transition_address),
      .write_data   (transition_write_data),
      .read_data    (transition_read_data[way])
    );
  end

  // --------------------------------------------------------------------------
  // Step stage: next state, stack exchange, match recording
  // --------------------------------------------------------------------------
  logic                   step_lookup;
  logic                   step_first;
  logic                   step_last;
  logic                   step_chain;
  logic [SYMBOL_BITS-1:0] step_symbol;
  logic                   step_transition_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid  <= 1'b0;
      step_lookup <= 1'b0;
      step_chain  <= 1'b0;
    end else begin
      step_valid  <= access_valid;
      step_lookup <= access_lookup;
      step_chain  <= access_chain;
    end
  end

  always_ff @(posedge clk) begin
    step_flow            <= access_flow;
    step_first           <= access_first;
    step_last            <= access_last;
    step_symbol          <= symbol;
    step_transition_read <= transition_lookup;
    step_current         <= current_before;
    step_parent          <= parent_before;
  end

  // Transition compare, way 0 first, default entry on a miss
  logic [1:0]             transition_hit;
  logic [SAVED_BITS-1:0]  next_state;
  logic [ACCEPT_SETS-1:0] way0_accept;
  logic [ACCEPT_SETS-1:0] way1_accept;
  logic [ACCEPT_SETS-1:0] default_accept;

  for (genvar way = 0; way < 2; way++) begin : g_transition_hit
    assign transition_hit[way] = step_transition_read && transition_read_data[way][TRANSITION_VALID] &&
                                 transition_read_data[way][TRANSITION_STATE_LSB +: STATE_BITS] == step_current[STATE_BITS-1:0] &&
                                 transition_read_data[way][TRANSITION_SYMBOL_LSB +: SYMBOL_BITS] == step_symbol;
  end

  // Accept sets, decoded before the hit
  assign way0_accept    = ACCEPT_SETS'(1) << transition_read_data[0][TRANSITION_ACCEPT_LSB +: ACCEPT_BITS];
  assign way1_accept    = ACCEPT_SETS'(1) << transition_read_data[1][TRANSITION_ACCEPT_LSB +: ACCEPT_BITS];
  assign default_accept = ACCEPT_SETS'(1) << default_entry[SAVED_BITS +: ACCEPT_BITS];

  // Single-filter accept, ACCEPT_ONE above the filter number
  logic [ACCEPT_ONE_BITS-1:0] accept_one_next;

  always_comb begin
    if (transition_hit[0]) begin
      next_state      = {transition_read_data[0][TRANSITION_DEFAULT_LSB +: DEFAULT_BITS], transition_read_data[0][TRANSITION_NEXT_LSB +: STATE_BITS]};
      accept_next     = way0_accept;
      accept_one_next = transition_read_data[0][ACCEPT_ONE_LSB +: ACCEPT_ONE_BITS];
    end else if (transition_hit[1]) begin
      next_state      = {transition_read_data[1][TRANSITION_DEFAULT_LSB +: DEFAULT_BITS], transition_read_data[1][TRANSITION_NEXT_LSB +: STATE_BITS]};
      accept_next     = way1_accept;
      accept_one_next = transition_read_data[1][ACCEPT_ONE_LSB +: ACCEPT_ONE_BITS];
    end else begin
      next_state      = default_entry[SAVED_BITS-1:0];
      accept_next     = step_lookup ? default_accept : '0;
      accept_one_next = step_lookup ? default_entry[SAVED_BITS+ACCEPT_BITS +: ACCEPT_ONE_BITS] : '0;
    end
  end

  // Stack exchange: a pushed start descends, a popping end restores
  always_comb begin
    if (stack_push) begin
      current_after = next_state;
      parent_after  = step_current;
    end else if (stack_pop) begin
      current_after = step_parent;
      parent_after  = pop_state;
    end else begin
      current_after = step_current;
      parent_after  = step_parent;
    end
  end

  // Match vector
  logic                    merge_write;
  logic [FILTER_COUNT-1:0] merge_vector_before;
  logic [FILTER_COUNT-1:0] vector_after;
  logic [FILTER_COUNT-1:0] vector_read;
  logic [FILTER_COUNT-1:0] step_stored_vector;

  xfp_automaton_flow_file #(
    .WIDTH (FILTER_COUNT)
  ) u_match_file (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_select  (access_flow_select),
    .read_data    (vector_read),
    .write_enable (merge_write),
    .write_flow   (merge_flow),
    .write_data   (vector_after)
  );

  always_ff @(posedge clk) begin
    if (merge_valid && merge_flow == access_flow) begin
      step_stored_vector <= vector_after;
    end else begin
      step_stored_vector <= vector_read;
    end
  end

  // Merge stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_write <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      merge_valid <= step_valid;
      merge_write <= step_valid && (step_first || step_lookup);
      match_valid <= step_valid && step_last;
    end
  end

  always_ff @(posedge clk) begin
    merge_flow  <= step_flow;
    merge_state <= {parent_after, current_after};
    if (step_first) begin
      merge_vector_before <= '0;
    end else if (step_chain) begin
      merge_vector_before <= vector_after;
    end else begin
      merge_vector_before <= step_stored_vector;
    end
  end

  // Single-filter accept decoded after the merge register, in step with the
  // accept set that the table module registers
  logic [ACCEPT_ONE_BITS-1:0] merge_accept_one;
  logic [FILTER_COUNT-1:0]    accept_one_mask;

  always_ff @(posedge clk) begin
    merge_accept_one <= accept_one_next;
  end

  always_comb begin
    accept_one_mask = '0;
    for (int filter = 0; filter < FILTER_COUNT; filter++) begin
      if (merge_accept_one[ACCEPT_ONE_BITS-1] && merge_accept_one[ACCEPT_ONE_BITS-2:0] == 7'(filter)) begin
        accept_one_mask[filter] = 1'b1;
      end
    end
  end

  assign vector_after = merge_vector_before | accept_mask | accept_one_mask;

  // The match output leaves through the mask read without a register, so
  // that the result record can take it in the next cycle.
  assign match_vector = match_valid ? MATCH_BITS'(vector_after) : '0;

  // --------------------------------------------------------------------------
  // Active events inside
  // --------------------------------------------------------------------------
  assign lookup_busy = (event_valid && event_active) || access_valid || step_valid;
  assign busy        = access_valid || step_valid || merge_valid;

endmodule
