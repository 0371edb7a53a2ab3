// ----------------------------------------------------------------------------
// xfp_automaton_tables.sv: table access port and flop-based filter tables
// ----------------------------------------------------------------------------
module xfp_automaton_tables
  import xfp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              table_request,
  input  logic                              table_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [13:0]                       table_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                       table_write_data,
  output logic                              table_done,
  output logic [31:0]                       table_read_data,

  input  logic                              lookup_busy,
  output logic                              memory_issue,
  output logic [1:0]                        dictionary_enable,
  output logic [1:0]                        transition_enable,
  output logic                              memory_write,
  output logic [7:0]                        memory_address,
  output logic [31:0]                       dictionary_write_data,
  output logic [63:0]                       transition_write_data,
  input  logic [1:0][31:0]                  dictionary_read_data,
  input  logic [1:0][63:0]                  transition_read_data,

  input  logic [DEFAULT_BITS-1:0]           default_index,
  output logic [8+ACCEPT_BITS+SAVED_BITS-1:0] default_entry,
  input  logic [ACCEPT_SETS-1:0]            accept_next,
  output logic [FILTER_COUNT-1:0]           accept_mask,
  output logic [SAVED_BITS-1:0]             start_state
);

  // --------------------------------------------------------------------------
  // Register map of the partition
  // --------------------------------------------------------------------------
  localparam logic [13:0] DICTIONARY_BASE = 14'h1000;
  localparam logic [13:0] TRANSITION_BASE = 14'h2000;
  localparam logic [13:0] ACCEPT_BASE     = 14'h3000;
  localparam logic [13:0] DEFAULT_BASE    = 14'h3400;
  localparam logic [13:0] START_ADDRESS   = 14'h3480;
  localparam int          WORD_COUNT      = (FILTER_COUNT + 31) / 32;
  localparam int          DEFAULT_WIDTH   = 8 + ACCEPT_BITS + SAVED_BITS;

  // --------------------------------------------------------------------------
  // Request and issue
  // --------------------------------------------------------------------------
  logic        pending;
  logic        capture;
  logic        operation_write;
  logic [13:2] operation_address;
  logic [31:0] operation_data;
  logic        issue;

  // An access waits in pending until no active event can use the memories
  // or the flop tables in the same cycle.
  assign issue = pending && !lookup_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      capture    <= 1'b0;
      table_done <= 1'b0;
    end else begin
      pending    <= table_request || (pending && !issue);
      capture    <= issue;
      table_done <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      operation_write   <= table_write;
      operation_address <= table_address[13:2];
      operation_data    <= table_write_data;
    end
  end

  // Address decode
  logic is_dictionary;
  logic is_transition;
  logic is_accept;
  logic is_default;
  logic is_start;
  logic transition_high;

  assign is_dictionary   = operation_address[13:11] == DICTIONARY_BASE[13:11];
  assign is_transition   = operation_address[13:12] == TRANSITION_BASE[13:12];
  assign is_accept       = operation_address[13:9] == ACCEPT_BASE[13:9];
  assign is_default      = operation_address[13:7] == DEFAULT_BASE[13:7];
  assign is_start        = operation_address[13:2] == START_ADDRESS[13:2];
  assign transition_high = operation_address[2];

  // --------------------------------------------------------------------------
  // Dictionary and transition memories
  // --------------------------------------------------------------------------
  logic [31:0] transition_low;

  // Low word, written with the next high word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transition_low <= '0;
    end else if (issue && operation_write && is_transition && !transition_high) begin
      transition_low <= operation_data;
    end
  end

  assign memory_issue = issue;

  assign dictionary_enable[0] = issue && is_dictionary && !operation_address[10];
  assign dictionary_enable[1] = issue && is_dictionary && operation_address[10];
  assign transition_enable[0] = issue && is_transition && !(operation_write && !transition_high) && !operation_address[11];
  assign transition_enable[1] = issue && is_transition && !(operation_write && !transition_high) && operation_address[11];

  assign memory_write          = operation_write;
  assign memory_address        = is_transition ? operation_address[10:3] : operation_address[9:2];
  assign dictionary_write_data = operation_data;
  assign transition_write_data = {operation_data, transition_low};

  // --------------------------------------------------------------------------
  // Accept masks
  // --------------------------------------------------------------------------
  logic [ACCEPT_SETS-1:0][FILTER_COUNT-1:0] accept_storage;
  logic [31:0]                              accept_word_data;
  logic [ACCEPT_SETS-1:0]                   accept_select;

  assign accept_word_data = rst_n ? operation_data : '0;
  assign accept_storage[0] = '0;

  // Sets 1 to 31, one clock gate per word
  for (genvar set = 1; set < ACCEPT_SETS; set++) begin : g_accept
    for (genvar word = 0; word < WORD_COUNT; word++) begin : g_word
      localparam int LOW   = 32 * word;
      localparam int WIDTH = (FILTER_COUNT - LOW < 32) ? FILTER_COUNT - LOW : 32;

      logic             word_enable;
      logic             word_clk;
      logic [WIDTH-1:0] word_data;

      assign word_enable = !rst_n || (issue && operation_write && is_accept &&
                                      operation_address[8:4] == ACCEPT_BITS'(set) &&
                                      operation_address[3:2] == 2'(word));

      xfp_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_data <= accept_word_data[WIDTH-1:0];
      end

      assign accept_storage[set][LOW +: WIDTH] = word_data;
    end
  end

  // One-hot set select
  always_ff @(posedge clk) begin
    if (issue) begin
      accept_select <= ACCEPT_SETS'(1) << operation_address[8:4];
    end else begin
      accept_select <= accept_next;
    end
  end

  always_comb begin
    accept_mask = '0;
    for (int set = 0; set < ACCEPT_SETS; set++) begin
      if (accept_select[set]) begin
        accept_mask = accept_mask | accept_storage[set];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Default table
  // --------------------------------------------------------------------------
  logic [DEFAULT_ENTRIES-1:0][DEFAULT_WIDTH-1:0] default_storage;
  logic [DEFAULT_WIDTH-1:0]                      default_write_data;
  logic [DEFAULT_ENTRIES-1:0]                    default_select;

  assign default_write_data = rst_n ? {operation_data[29:22], operation_data[20:16], operation_data[12:0]} : '0;
  assign default_storage[0] = '0;

  // Entries 1 to 31
  for (genvar entry = 1; entry < DEFAULT_ENTRIES; entry++) begin : g_default
    logic                     entry_enable;
    logic                     entry_clk;
    logic [DEFAULT_WIDTH-1:0] entry_data;

    assign entry_enable = !rst_n || (issue && operation_write && is_default &&
                                     operation_address[6:2] == DEFAULT_BITS'(entry));

    xfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= default_write_data;
    end

    assign default_storage[entry] = entry_data;
  end

  // The entry is chosen by a one-hot register loaded a cycle ahead, because a
  // binary index from the step stage would reach the wide mux too late.
  always_ff @(posedge clk) begin
    if (issue) begin
      default_select <= DEFAULT_ENTRIES'(1) << operation_address[6:2];
    end else begin
      default_select <= DEFAULT_ENTRIES'(1) << default_index;
    end
  end

  always_comb begin
    default_entry = '0;
    for (int entry = 0; entry < DEFAULT_ENTRIES; entry++) begin
      if (default_select[entry]) begin
        default_entry = default_entry | default_storage[entry];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Start state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_state <= '0;
    end else if (issue && operation_write && is_start) begin
      start_state <= operation_data[SAVED_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [MATCH_BITS-1:0] accept_wide;
  logic [63:0]           transition_entry;
  logic [31:0]           read_word;

  assign accept_wide      = MATCH_BITS'(accept_mask);
  assign transition_entry = transition_read_data[operation_address[11]];

  always_comb begin
    read_word = '0;
    if (is_dictionary) begin
      read_word = dictionary_read_data[operation_address[10]];
    end else if (is_transition) begin
      read_word = transition_high ? transition_entry[63:32] : transition_entry[31:0];
    end else if (is_accept) begin
      case (operation_address[3:2])
        2'd0:    read_word = accept_wide[31:0];
        2'd1:    read_word = accept_wide[63:32];
        2'd2:    read_word = accept_wide[95:64];
        default: read_word = '0;
      endcase
    end else if (is_default) begin
      read_word[7:0]   = default_entry[7:0];
      read_word[12:8]  = default_entry[12:8];
      read_word[20:16] = default_entry[17:13];
      read_word[29:22] = default_entry[25:18];
    end else if (is_start) begin
      read_word[SAVED_BITS-1:0] = start_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read_data <= '0;
    end else if (capture) begin
      table_read_data <= read_word;
    end
  end

endmodule
