// ----------------------------------------------------------------------------
// xfp_regport_handshake.sv: reg_clk side of the register port
// ----------------------------------------------------------------------------
module xfp_regport_handshake (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        held_request,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_data,

  input  logic        core_acknowledge,
  input  logic        core_ready,
  input  logic [31:0] core_read_data
);

  // --------------------------------------------------------------------------
  // Request holding registers
  // --------------------------------------------------------------------------
  // The port's inputs arrive late in the reg_clk period, so the request and
  // its fields are registered here before the core samples them.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      held_request <= 1'b0;
    end else begin
      held_request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      held_write   <= 1'b0;
      held_address <= '0;
      held_data    <= '0;
    end else if (reg_req && !held_request) begin
      held_write   <= reg_we;
      held_address <= reg_addr;
      held_data    <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings from the core
  // --------------------------------------------------------------------------
  logic acknowledge;
  logic ready;

  xfp_synchronizer u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge)
  );

  xfp_synchronizer u_ready_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ready),
    .q     (ready)
  );

  // --------------------------------------------------------------------------
  // Acknowledge and read data
  // --------------------------------------------------------------------------
  logic capture;

  // reg_ack rises only while the core is out of reset and reg_req is high,
  // and falls with the core's acknowledge. The core keeps the acknowledge
  // and read data of a served access through a core reset, so one held back
  // by the reset still carries that access's data.
  assign capture = acknowledge && ready && reg_req && !reg_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledge && (reg_ack || capture);
    end
  end

  // The core holds its read data while its acknowledge is high
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (capture) begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
