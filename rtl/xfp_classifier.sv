// ----------------------------------------------------------------------------
// xfp_classifier.sv: cross-byte XML lexer for 16 byte lanes
// ----------------------------------------------------------------------------
module xfp_classifier
  import xfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    filter_active,
  input  logic                    key_select,

  input  logic [BYTE_LANES*8-1:0] port_data,
  input  logic [BYTE_LANES-1:0]   port_keep,

  input  logic                    beat_valid,
  input  logic [BYTE_LANES*8-1:0] beat_data,
  input  logic                    beat_last,
  input  logic [FLOW_BITS-1:0]    beat_flow,

  output logic [7:1]              pacing_at_least,
  output logic [FLOW_BITS-1:0]    pending_flow,
  output logic                    old_key_open,

  output logic                    resolved_valid,
  output logic [FLOW_BITS-1:0]    resolved_flow,
  output logic                    resolved_last,
  output logic                    resolved_key,
  output logic                    resolved_start,
  output logic                    resolved_same_flow,
  output logic                    resolved_same_flow_second,
  output logic                    resolved_active,
  output logic [BYTE_LANES*8-1:0] resolved_data,
  output logic [BYTE_LANES-1:0]   resolved_name,
  output logic [BYTE_LANES-1:0]   resolved_reset,
  output logic [BYTE_LANES-1:0]   resolved_close,
  output logic [BYTE_LANES-1:0]   resolved_close_end,
  output logic [BYTE_LANES-1:0]   resolved_close_empty,
  output logic [BYTE_LANES-1:0]   resolved_syntax,
  output logic [BYTE_LANES-1:0]   resolved_unsupported,
  output logic [3:0]              resolved_end_state,
  output logic [2:0]              resolved_slots,
  output logic                    resolved_end_slot
);

  // --------------------------------------------------------------------------
  // Byte classes
  // --------------------------------------------------------------------------
  localparam logic [3:0] CLASS_NAME  = 4'd0;
  localparam logic [3:0] CLASS_DASH  = 4'd1;
  localparam logic [3:0] CLASS_WS    = 4'd2;
  localparam logic [3:0] CLASS_LT    = 4'd3;
  localparam logic [3:0] CLASS_GT    = 4'd4;
  localparam logic [3:0] CLASS_SLASH = 4'd5;
  localparam logic [3:0] CLASS_BANG  = 4'd6;
  localparam logic [3:0] CLASS_QUERY = 4'd7;
  localparam logic [3:0] CLASS_DQ    = 4'd8;
  localparam logic [3:0] CLASS_SQ    = 4'd9;
  localparam logic [3:0] CLASS_EQ    = 4'd10;
  localparam logic [3:0] CLASS_SKIP  = 4'd11;

  localparam int QUARTERS      = 4;
  localparam int QUARTER_LANES = BYTE_LANES / QUARTERS;
  localparam int STATES        = 16;

  function automatic logic [3:0] byte_class(input logic [7:0] value, input logic kept);
    logic [3:0] result;
    case (value)
      8'h09, 8'h0A, 8'h0D, 8'h20: result = CLASS_WS;
      8'h3C:                      result = CLASS_LT;
      8'h3E:                      result = CLASS_GT;
      8'h2F:                      result = CLASS_SLASH;
      8'h21:                      result = CLASS_BANG;
      8'h3F:                      result = CLASS_QUERY;
      8'h22:                      result = CLASS_DQ;
      8'h27:                      result = CLASS_SQ;
      8'h3D:                      result = CLASS_EQ;
      8'h2D:                      result = CLASS_DASH;
      default:                    result = CLASS_NAME;
    endcase
    if (!kept) begin
      result = CLASS_SKIP;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Lexer table
  // --------------------------------------------------------------------------
  function automatic logic [3:0] lexer_next(input logic [3:0] state, input logic [3:0] kind);
    logic [3:0] result;
    logic       name;
    name   = kind == CLASS_NAME || kind == CLASS_DASH;
    result = LEX_TEXT;
    case (state)
      LEX_TEXT: begin
        if (kind == CLASS_LT) result = LEX_OPEN;
      end
      LEX_OPEN: begin
        if (name)                     result = LEX_START;
        else if (kind == CLASS_SLASH) result = LEX_END;
        else if (kind == CLASS_BANG)  result = LEX_BANG;
        else if (kind == CLASS_QUERY) result = LEX_PI;
      end
      LEX_START: begin
        if (name)                     result = LEX_START;
        else if (kind == CLASS_WS)    result = LEX_ATTRIBUTE;
        else if (kind == CLASS_SLASH) result = LEX_SLASH;
      end
      LEX_ATTRIBUTE: begin
        if (kind == CLASS_DQ)         result = LEX_DOUBLE;
        else if (kind == CLASS_SQ)    result = LEX_SINGLE;
        else if (kind == CLASS_SLASH) result = LEX_SLASH;
        else if (kind != CLASS_GT && kind != CLASS_LT) result = LEX_ATTRIBUTE;
      end
      LEX_DOUBLE: begin
        if (kind == CLASS_DQ)         result = LEX_ATTRIBUTE;
        else if (kind != CLASS_LT)    result = LEX_DOUBLE;
      end
      LEX_SINGLE: begin
        if (kind == CLASS_SQ)         result = LEX_ATTRIBUTE;
        else if (kind != CLASS_LT)    result = LEX_SINGLE;
      end
      LEX_END: begin
        if (name)                     result = LEX_END;
        else if (kind == CLASS_WS)    result = LEX_END_SPACE;
      end
      LEX_END_SPACE: begin
        if (kind == CLASS_WS)         result = LEX_END_SPACE;
      end
      LEX_BANG: begin
        if (kind == CLASS_DASH)       result = LEX_BANG_DASH;
      end
      LEX_BANG_DASH: begin
        if (kind == CLASS_DASH)       result = LEX_COMMENT;
      end
      LEX_COMMENT: begin
        result = kind == CLASS_DASH ? LEX_DASH : LEX_COMMENT;
      end
      LEX_DASH: begin
        result = kind == CLASS_DASH ? LEX_DASH_DASH : LEX_COMMENT;
      end
      LEX_PI: begin
        result = kind == CLASS_QUERY ? LEX_PI_QUERY : LEX_PI;
      end
      LEX_PI_QUERY: begin
        if (kind == CLASS_QUERY)      result = LEX_PI_QUERY;
        else if (kind != CLASS_GT)    result = LEX_PI;
      end
      default: begin
        result = LEX_TEXT;
      end
    endcase
    if (kind == CLASS_SKIP) begin
      result = state;
    end
    return result;
  endfunction

  function automatic logic is_close(input logic [3:0] state, input logic [3:0] kind);
    return kind == CLASS_GT
        && (state == LEX_START || state == LEX_ATTRIBUTE || state == LEX_SLASH
         || state == LEX_END || state == LEX_END_SPACE);
  endfunction

  // Bytes the table does not accept: bit 1 unsupported, bit 0 syntax
  function automatic logic [1:0] lexer_error(input logic [3:0] state, input logic [3:0] kind);
    logic name;
    logic syntax;
    logic unsupported;
    name        = kind == CLASS_NAME || kind == CLASS_DASH;
    syntax      = 1'b0;
    unsupported = 1'b0;
    case (state)
      LEX_OPEN:      syntax = !(name || kind == CLASS_SLASH || kind == CLASS_BANG || kind == CLASS_QUERY);
      LEX_START:     syntax = !(name || kind == CLASS_WS || kind == CLASS_SLASH || kind == CLASS_GT);
      LEX_ATTRIBUTE: syntax = kind == CLASS_LT;
      LEX_DOUBLE:    syntax = kind == CLASS_LT;
      LEX_SINGLE:    syntax = kind == CLASS_LT;
      LEX_SLASH:     syntax = kind != CLASS_GT;
      LEX_END:       syntax = !(name || kind == CLASS_WS || kind == CLASS_GT);
      LEX_END_SPACE: syntax = !(kind == CLASS_WS || kind == CLASS_GT);
      LEX_BANG:      unsupported = kind != CLASS_DASH;
      LEX_BANG_DASH: syntax = kind != CLASS_DASH;
      LEX_DASH_DASH: syntax = kind != CLASS_GT;
      default:       syntax = 1'b0;
    endcase
    if (kind == CLASS_SKIP) begin
      syntax      = 1'b0;
      unsupported = 1'b0;
    end
    return {unsupported, syntax};
  endfunction

  // --------------------------------------------------------------------------
  // Class register, loaded from the port beside the ingress register
  // --------------------------------------------------------------------------
  logic [3:0] beat_class [BYTE_LANES];

  // Packed, so that synthesis builds plain flip-flops rather than a memory
  // whose words it may widen and renumber
  logic [QUARTERS-1:0][STATES-1:0][3:0] beat_second;

  // The first two bytes of each quarter are stepped here already, from
  // every start state, which leaves two steps for stage 1
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < BYTE_LANES; lane++) begin
      beat_class[lane] <= byte_class(port_data[lane*8 +: 8], port_keep[lane]);
    end
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      for (int start = 0; start < STATES; start++) begin
        beat_second[quarter][start] <= lexer_next(lexer_next(4'(start),
                                                             byte_class(port_data[quarter*QUARTER_LANES*8 +: 8],
                                                                        port_keep[quarter*QUARTER_LANES])),
                                                  byte_class(port_data[(quarter*QUARTER_LANES + 1)*8 +: 8],
                                                             port_keep[quarter*QUARTER_LANES + 1]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: every start state through each quarter-beat
  // --------------------------------------------------------------------------
  logic [3:0] run_next   [QUARTERS][STATES][QUARTER_LANES];
  logic [1:0] close_next [QUARTERS][STATES];
  logic       trail_next [QUARTERS][STATES];
  logic [3:0] half_next  [STATES];

  // For each quarter and start state: the state after every byte, the
  // number of tag closes, and whether a byte error follows the last close
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
    for (genvar start = 0; start < STATES; start++) begin : g_start
      always_comb begin
        logic [3:0] state;
        logic [3:0] kind;
        logic [1:0] closes;
        logic       trailing;
        state    = 4'(start);
        closes   = '0;
        trailing = 1'b0;
        for (int k = 0; k < QUARTER_LANES; k++) begin
          kind = beat_class[quarter*QUARTER_LANES + k];
          if (is_close(state, kind)) begin
            closes   = closes + 2'd1;
            trailing = 1'b0;
          end else if (lexer_error(state, kind) != '0) begin
            trailing = 1'b1;
          end
          state                       = k == 1 ? beat_second[quarter][start] : lexer_next(state, kind);
          run_next[quarter][start][k] = state;
        end
        close_next[quarter][start] = closes;
        trail_next[quarter][start] = trailing;
      end
    end
  end

  // End of the first half for every start state
  for (genvar start = 0; start < STATES; start++) begin : g_half
    assign half_next[start] = run_next[1][run_next[0][start][QUARTER_LANES-1]][QUARTER_LANES-1];
  end

  // --------------------------------------------------------------------------
  // Flow state read for stage 2
  // --------------------------------------------------------------------------
  logic [3:0]            file_state;
  logic [FLOW_COUNT-1:0] flow_open;
  logic [FLOW_COUNT-1:0] flow_key;
  logic [FLOW_COUNT-1:0] flow_active;

  // --------------------------------------------------------------------------
  // Map register
  // --------------------------------------------------------------------------
  logic                    map_valid;
  logic [BYTE_LANES*8-1:0] map_data;
  logic                    map_last;
  logic [FLOW_BITS-1:0]    map_flow;
  logic                    map_same_flow;
  logic                    map_same_flow_second;
  logic [3:0]              map_file_state;
  logic                    map_file_open;
  logic                    map_file_key;
  logic [3:0]              map_class [BYTE_LANES];
  logic [3:0]              map_run   [QUARTERS][STATES][QUARTER_LANES];
  logic [1:0]              map_close [QUARTERS][STATES];
  logic                    map_trail [QUARTERS][STATES];
  logic [3:0]              map_half  [STATES];
  logic [3:0]              written_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    map_data             <= beat_data;
    map_last             <= beat_last;
    map_flow             <= beat_flow;
    map_same_flow        <= beat_valid && map_valid && beat_flow == map_flow;
    map_same_flow_second <= beat_valid && resolved_valid && beat_flow == resolved_flow;
    map_file_state       <= file_state;
    map_file_open        <= flow_open[beat_flow];
    map_file_key         <= flow_key[beat_flow];
    map_class            <= beat_class;
    map_run              <= run_next;
    map_close            <= close_next;
    map_trail            <= trail_next;
    map_half             <= half_next;
    written_state        <= resolved_end_state;
  end

  assign pending_flow = map_flow;

  // --------------------------------------------------------------------------
  // Stage 2: quarter maps composed per start state, then selected
  // --------------------------------------------------------------------------
  logic [3:0]        end_for    [STATES];
  logic [STATES-1:0] entry_is   [1:QUARTERS-1][STATES];
  logic [2:0]        closes_for [STATES];
  logic              trail_for  [STATES];

  // The end state, close count and trailing error are worked out for every
  // start state before the carried state is known, so the same-flow loop
  // and the pacing see a single selection after it.
  for (genvar start = 0; start < STATES; start++) begin : g_compose
    logic [3:0] entry_state [QUARTERS];
    logic [1:0] closes      [QUARTERS];
    logic       trail       [QUARTERS];

    assign entry_state[0] = 4'(start);
    assign entry_state[1] = map_run[0][start][QUARTER_LANES-1];
    assign entry_state[2] = map_half[start];
    assign entry_state[3] = map_run[2][map_half[start]][QUARTER_LANES-1];

    for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_count
      assign closes[quarter] = map_close[quarter][entry_state[quarter]];
      assign trail[quarter]  = map_trail[quarter][entry_state[quarter]];
    end

    for (genvar quarter = 1; quarter < QUARTERS; quarter++) begin : g_entry
      for (genvar state = 0; state < STATES; state++) begin : g_state
        assign entry_is[quarter][state][start] = entry_state[quarter] == 4'(state);
      end
    end

    assign end_for[start]    = map_run[3][entry_state[3]][QUARTER_LANES-1];
    assign closes_for[start] = 3'(closes[0]) + 3'(closes[1]) + 3'(closes[2]) + 3'(closes[3]);

    // A byte error after the last close, in whichever quarter holds it
    assign trail_for[start] = trail[3]
                           || closes[3] == '0 && (trail[2]
                           || closes[2] == '0 && (trail[1]
                           || closes[1] == '0 && trail[0]));
  end

  logic              carried_open;
  logic [3:0]        carried_state;
  logic              message_start;
  logic [3:0]        start_state;
  logic [STATES-1:0] carried_hot;
  logic [STATES-1:0] start_hot;
  logic [STATES-1:0] quarter_hot  [QUARTERS];
  logic [3:0]        state_after  [BYTE_LANES];
  logic [3:0]        state_before [BYTE_LANES];
  logic              message_key;
  logic              message_active;

  // The two beats ahead of a same-flow beat have not reached the state file,
  // so their end states are forwarded, the nearer one first.
  assign carried_open  = map_same_flow ? !resolved_last : map_file_open;
  assign carried_state = map_same_flow ? resolved_end_state
                       : (map_same_flow_second ? written_state : map_file_state);
  assign message_start = !carried_open;
  assign start_state   = message_start ? LEX_TEXT : carried_state;

  // Quarter start states, one-hot, which keeps the wide selections shallow
  // and lightly loaded. The carried state is decoded before the message
  // start is known.
  for (genvar state = 0; state < STATES; state++) begin : g_hot
    assign carried_hot[state]    = carried_state == 4'(state);
    assign start_hot[state]      = message_start ? LEX_TEXT == 4'(state) : carried_hot[state];
    assign quarter_hot[0][state] = start_hot[state];
    assign quarter_hot[1][state] = (start_hot & entry_is[1][state]) != '0;
    assign quarter_hot[2][state] = (start_hot & entry_is[2][state]) != '0;
    assign quarter_hot[3][state] = (start_hot & entry_is[3][state]) != '0;
  end

  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_select
    for (genvar k = 0; k < QUARTER_LANES; k++) begin : g_lane
      always_comb begin
        state_after[quarter*QUARTER_LANES + k] = '0;
        for (int state = 0; state < STATES; state++) begin
          if (quarter_hot[quarter][state]) begin
            state_after[quarter*QUARTER_LANES + k] = state_after[quarter*QUARTER_LANES + k]
                                                   | map_run[quarter][state][k];
          end
        end
      end
    end
  end

  assign state_before[0] = start_state;

  for (genvar lane = 1; lane < BYTE_LANES; lane++) begin : g_before
    assign state_before[lane] = state_after[lane - 1];
  end

  assign message_key    = message_start ? key_select : (map_same_flow ? resolved_key : map_file_key);
  assign message_active = filter_active && (message_start || flow_active[map_flow]);

  // --------------------------------------------------------------------------
  // Exact slots of the beat
  // --------------------------------------------------------------------------
  logic [2:0] beat_closes;
  logic       trailing_error;
  logic [3:0] end_state;
  logic       end_slot;
  logic [2:0] slots;
  logic [7:1] slots_at_least;

  always_comb begin
    beat_closes    = '0;
    trailing_error = 1'b0;
    end_state      = '0;
    for (int state = 0; state < STATES; state++) begin
      if (start_hot[state]) begin
        beat_closes    = beat_closes | closes_for[state];
        trailing_error = trailing_error | trail_for[state];
        end_state      = end_state | end_for[state];
      end
    end
  end

  // A byte error after the last close of a last beat moves the message end
  // to a slot of its own, so the close ahead of it carries only the errors
  // before it and the back end keeps the stream order of errors.
  assign end_slot = map_last && (beat_closes == '0 || trailing_error);
  assign slots    = beat_closes + 3'(end_slot);

  // The pacing takes the count as a thermometer, bit k set for k slots
  for (genvar k = 1; k < 8; k++) begin : g_slots
    assign slots_at_least[k] = beat_closes >= 3'(k) || end_slot && beat_closes == 3'(k - 1);
  end

  assign pacing_at_least = map_valid ? slots_at_least : '0;

  // --------------------------------------------------------------------------
  // Lane decode
  // --------------------------------------------------------------------------
  logic [BYTE_LANES-1:0] lane_name;
  logic [BYTE_LANES-1:0] lane_reset;
  logic [BYTE_LANES-1:0] lane_close;
  logic [BYTE_LANES-1:0] lane_close_end;
  logic [BYTE_LANES-1:0] lane_close_empty;
  logic [BYTE_LANES-1:0] lane_syntax;
  logic [BYTE_LANES-1:0] lane_unsupported;

  for (genvar lane = 0; lane < BYTE_LANES; lane++) begin : g_decode
    logic [3:0] previous;
    logic [3:0] kind;
    logic       name;
    logic [1:0] error;

    assign previous = state_before[lane];
    assign kind     = map_class[lane];
    assign name     = kind == CLASS_NAME || kind == CLASS_DASH;
    assign error    = lexer_error(previous, kind);

    assign lane_name[lane]        = name && (previous == LEX_OPEN || previous == LEX_START || previous == LEX_END);
    assign lane_reset[lane]       = previous == LEX_OPEN && (name || kind == CLASS_SLASH);
    assign lane_close[lane]       = is_close(previous, kind);
    assign lane_close_end[lane]   = previous == LEX_END || previous == LEX_END_SPACE;
    assign lane_close_empty[lane] = previous == LEX_SLASH;
    assign lane_syntax[lane]      = error[0];
    assign lane_unsupported[lane] = error[1];
  end

  // --------------------------------------------------------------------------
  // Resolved register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved_valid <= 1'b0;
    end else begin
      resolved_valid <= map_valid;
    end
  end

  always_ff @(posedge clk) begin
    resolved_flow             <= map_flow;
    resolved_last             <= map_last;
    resolved_key              <= message_key;
    resolved_start            <= message_start;
    resolved_same_flow        <= map_same_flow;
    resolved_same_flow_second <= map_same_flow_second && !map_same_flow;
    resolved_active           <= message_active;
    resolved_data             <= map_data;
    resolved_name             <= lane_name;
    resolved_reset            <= lane_reset;
    resolved_close            <= lane_close;
    resolved_close_end        <= lane_close_end & lane_close;
    resolved_close_empty      <= lane_close_empty & lane_close;
    resolved_syntax           <= lane_syntax;
    resolved_unsupported      <= lane_unsupported;
    resolved_end_state        <= end_state;
    resolved_slots            <= map_valid ? slots : 3'd0;
    resolved_end_slot         <= end_slot;
  end

  // --------------------------------------------------------------------------
  // Flow state
  // --------------------------------------------------------------------------
  xfp_front_flow_file #(
    .WIDTH (4)
  ) u_lexer_file (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_flow    (beat_flow),
    .read_data    (file_state),
    .write_enable (resolved_valid),
    .write_flow   (resolved_flow),
    .write_data   (resolved_end_state)
  );

  // Open, key and filtering flags stay in plain registers, because the key
  // check reads all of them at once and a filter disable clears every flow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_open   <= '0;
      flow_key    <= '0;
      flow_active <= '0;
    end else begin
      for (int flow = 0; flow < FLOW_COUNT; flow++) begin
        if (map_valid && map_flow == FLOW_BITS'(flow)) begin
          flow_open[flow] <= !map_last;
          flow_key[flow]  <= message_key;
        end
        flow_active[flow] <= message_active && map_valid && map_flow == FLOW_BITS'(flow)
                          || filter_active && flow_active[flow];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Key use
  // --------------------------------------------------------------------------
  assign old_key_open = |(flow_open & (flow_key ^ {FLOW_COUNT{key_select}}))
                     || (resolved_valid && resolved_key != key_select);

endmodule
