// ----------------------------------------------------------------------------
// xfp_regport.sv: register port crossing, decode and core registers
// ----------------------------------------------------------------------------
module xfp_regport
  import xfp_pkg::*;
(
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  output logic                 filter_enable,
  output logic                 power_request,
  output logic                 key_select,
  input  logic [2:0]           power_state,
  input  logic                 old_key_busy,

  output logic                 key_write,
  output logic [4:0]           key_index,
  output logic [31:0]          key_data,

  output logic                 table_request,
  output logic                 table_write,
  output logic [13:0]          table_address,
  output logic [31:0]          table_write_data,
  input  logic                 table_done,
  input  logic [31:0]          table_read_data,

  output logic                 flow_write,
  output logic [FLOW_BITS-1:0] flow_write_flow,
  output logic [255:0]         flow_write_data,
  input  logic                 flow_write_done,

  input  logic                 verdict_sent,
  input  logic                 verdict_error
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE     = 32'h5846_5001;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(DEFAULT_ENTRIES), 8'(ACCEPT_SETS), 8'(FILTER_COUNT)};

  // Word addresses, byte address bits 15:2
  localparam logic [13:0] ADDRESS_ID            = 14'h0000;
  localparam logic [13:0] ADDRESS_CONFIG        = 14'h0001;
  localparam logic [13:0] ADDRESS_CONTROL       = 14'h0002;
  localparam logic [13:0] ADDRESS_STATUS        = 14'h0003;
  localparam logic [13:0] ADDRESS_MESSAGE_COUNT = 14'h0005;
  localparam logic [13:0] ADDRESS_ERROR_COUNT   = 14'h0006;
  localparam logic [13:0] ADDRESS_FLOW_WRITE    = 14'h0048;
  localparam logic [13:0] ADDRESS_START_STATE   = 14'h0D20;

  // --------------------------------------------------------------------------
  // Handshake on reg_clk
  // --------------------------------------------------------------------------
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] read_data;
  logic        held_request;
  logic        held_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] held_address;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] held_data;

  xfp_regport_handshake u_handshake (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .held_request     (held_request),
    .held_write       (held_write),
    .held_address     (held_address),
    .held_data        (held_data),
    .core_acknowledge (acknowledge),
    .core_ready       (core_ready),
    .core_read_data   (read_data)
  );

  // Low during a core reset, so that reg_ack does not rise while the core is
  // in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Request crossing and access capture
  // --------------------------------------------------------------------------
  logic request;

  // The core reset must not clear the request, or a served access would look
  // new when the core leaves reset. The register port reset lowers
  // held_request, which clears these stages within two cycles.
  xfp_synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (held_request),
    .q     (request)
  );

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_EXECUTE,
    ACCESS_TABLE_WAIT,
    ACCESS_FLOW_WAIT
  } access_state_t;

  access_state_t state;
  logic          start;

  assign start = state == ACCESS_IDLE && request && !acknowledge;

  // The holding registers stay stable from the request until reg_ack, so
  // they are sampled once the synchronized request is seen.
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else if (start) begin
      access_write   <= held_write;
      access_address <= held_address[15:2];
      access_data    <= held_data;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic select_id;
  logic select_config;
  logic select_control;
  logic select_status;
  logic select_message_count;
  logic select_error_count;
  logic select_flow_data;
  logic select_flow_write;
  logic select_key;
  logic select_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_id            <= 1'b0;
      select_config        <= 1'b0;
      select_control       <= 1'b0;
      select_status        <= 1'b0;
      select_message_count <= 1'b0;
      select_error_count   <= 1'b0;
      select_flow_data     <= 1'b0;
      select_flow_write    <= 1'b0;
      select_key           <= 1'b0;
      select_table         <= 1'b0;
    end else if (state == ACCESS_DECODE) begin
      select_id            <= access_address == ADDRESS_ID;
      select_config        <= access_address == ADDRESS_CONFIG;
      select_control       <= access_address == ADDRESS_CONTROL;
      select_status        <= access_address == ADDRESS_STATUS;
      select_message_count <= access_address == ADDRESS_MESSAGE_COUNT;
      select_error_count   <= access_address == ADDRESS_ERROR_COUNT;
      select_flow_data     <= access_address[13:3] == 11'h008;           // 0x0100
      select_flow_write    <= access_address == ADDRESS_FLOW_WRITE;
      select_key           <= access_address[13:5] == 9'h004;            // 0x0200
      select_table         <= access_address[13:9] == 5'h02              // 0x1000
                           || access_address[13:10] == 4'h2              // 0x2000
                           || access_address[13:7] == 7'h18              // 0x3000
                           || access_address[13:5] == 9'h068             // 0x3400
                           || access_address == ADDRESS_START_STATE;
    end
  end

  // --------------------------------------------------------------------------
  // Refusal rules
  // --------------------------------------------------------------------------
  logic mapped;
  logic refused;
  logic power_on;

  assign power_on = power_state == POWER_ON;

  assign mapped = select_id || select_config || select_control || select_status
               || select_message_count || select_error_count || select_flow_data
               || select_flow_write || select_key || select_table;

  assign refused = !mapped
                || (select_table && (!power_on || filter_enable))
                || (select_control && access_write && access_data[0] && !power_on)
                || (select_key && access_write && (access_address[4] == key_select || old_key_busy));

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  logic execute;
  logic write_done;
  logic wait_needed;
  logic complete;

  assign execute     = state == ACCESS_EXECUTE && !refused;
  assign write_done  = execute && access_write;
  assign wait_needed = select_table || (select_flow_write && access_write);

  // An access counts as carried out at the edge that raises its acknowledge.
  // A core reset seen at that edge suppresses both, so the access runs again
  // on the reset state.
  assign complete = rst_n
                 && ((state == ACCESS_EXECUTE && (refused || !wait_needed))
                  || (state == ACCESS_TABLE_WAIT && table_done)
                  || (state == ACCESS_FLOW_WAIT && flow_write_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (start) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          state <= ACCESS_EXECUTE;
        end
        ACCESS_EXECUTE: begin
          if (refused || !wait_needed) begin
            state <= ACCESS_IDLE;
          end else if (select_table) begin
            state <= ACCESS_TABLE_WAIT;
          end else begin
            state <= ACCESS_FLOW_WAIT;
          end
        end
        ACCESS_TABLE_WAIT: begin
          if (table_done) begin
            state <= ACCESS_IDLE;
          end
        end
        ACCESS_FLOW_WAIT: begin
          if (flow_write_done) begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // CONTROL and STATUS
  // --------------------------------------------------------------------------
  logic access_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_enable <= 1'b0;
      power_request <= 1'b0;
      key_select    <= 1'b0;
    end else if (write_done && select_control) begin
      filter_enable <= access_data[0] && access_data[1];
      power_request <= access_data[1];
      key_select    <= access_data[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_error <= 1'b0;
    end else if (state == ACCESS_EXECUTE && refused) begin
      access_error <= 1'b1;
    end else if (write_done && select_status && access_data[8]) begin
      access_error <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict counters
  // --------------------------------------------------------------------------
  logic [31:0] message_count;
  logic [31:0] error_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_count <= '0;
      error_count   <= '0;
    end else begin
      if (verdict_sent) begin
        message_count <= message_count + 32'd1;
      end
      if (verdict_error) begin
        error_count <= error_count + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flow context holding register
  // --------------------------------------------------------------------------
  logic [7:0] flow_word_write;

  for (genvar i = 0; i < 8; i++) begin : flow_data_word
    logic        word_clk;
    logic [31:0] word;

    assign flow_word_write[i] = write_done && select_flow_data && access_address[2:0] == 3'(i);

    xfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (flow_word_write[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= access_data;
      end
    end

    assign flow_write_data[32*i +: 32] = word;
  end

  assign flow_write      = write_done && select_flow_write;
  assign flow_write_flow = access_data[FLOW_BITS-1:0];

  // --------------------------------------------------------------------------
  // Key schedule and table port
  // --------------------------------------------------------------------------
  assign key_write        = write_done && select_key;
  assign key_index        = access_address[4:0];
  assign key_data         = access_data;

  assign table_request    = execute && select_table;
  assign table_write      = access_write;
  assign table_address    = {access_address[11:0], 2'b00};
  assign table_write_data = access_data;

  // --------------------------------------------------------------------------
  // Acknowledge and read data
  // --------------------------------------------------------------------------
  logic [31:0] flow_word;
  logic [31:0] register_value;
  logic [31:0] result;

  assign flow_word = flow_write_data[32*access_address[2:0] +: 32];

  always_comb begin
    register_value = '0;
    if (select_id) begin
      register_value = ID_VALUE;
    end
    if (select_config) begin
      register_value = CONFIG_VALUE;
    end
    if (select_control) begin
      register_value = {29'd0, key_select, power_request, filter_enable};
    end
    if (select_status) begin
      register_value = {23'd0, access_error, 4'd0, old_key_busy, power_state};
    end
    if (select_message_count) begin
      register_value = message_count;
    end
    if (select_error_count) begin
      register_value = error_count;
    end
    if (select_flow_data) begin
      register_value = flow_word;
    end
  end

  always_comb begin
    result = '0;
    if (!access_write) begin
      if (state == ACCESS_TABLE_WAIT) begin
        result = table_read_data;
      end else if (!refused) begin
        result = register_value;
      end
    end
  end

  // The acknowledge and its read data follow the request and not the core
  // reset. A core reset must not take back an access that has been carried
  // out, nor the data that it returns, while reg_req is still high.
  always_ff @(posedge clk) begin
    if (!request) begin
      acknowledge <= 1'b0;
      read_data   <= '0;
    end else if (complete) begin
      acknowledge <= 1'b1;
      read_data   <= result;
    end
  end

endmodule
