// ----------------------------------------------------------------------------
// xfp_power_control.sv: VDD_PF power sequence and partition isolation
// ----------------------------------------------------------------------------
module xfp_power_control
  import xfp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       por_rst_n,
  input  logic       test_mode,

  input  logic       power_request,
  input  logic       partition_busy,
  output logic [2:0] power_state,

  output logic       pf_power_req,
  input  logic       pf_power_ack,

  output logic       clamp_enable,
  output logic       partition_rst_n,
  output logic       partition_clock_enable
);

  // --------------------------------------------------------------------------
  // Acknowledge crossing
  // --------------------------------------------------------------------------
  logic acknowledge;

  // Reset by the power-on reset only, so that the state machine sees the
  // true acknowledge in its first cycle after a core reset.
  xfp_synchronizer u_acknowledge_sync (
    .clk   (clk),
    .rst_n (por_rst_n),
    .d     (pf_power_ack),
    .q     (acknowledge)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [2:0] state;
  logic [2:0] state_next;
  logic [3:0] cycle_count;
  logic       count_done;
  logic       request;

  assign count_done = &cycle_count;

  always_comb begin
    state_next = state;
    case (state)
      POWER_OFF: begin
        if (power_request && !acknowledge) begin
          state_next = POWER_UP_WAIT;
        end
      end
      POWER_UP_WAIT: begin
        if (acknowledge) begin
          state_next = POWER_RESET;
        end
      end
      POWER_RESET: begin
        if (count_done) begin
          state_next = POWER_ON;
        end
      end
      POWER_ON: begin
        if (!power_request) begin
          state_next = POWER_DRAIN;
        end
      end
      // The 16-cycle floor lets events that the front end tagged as filtered
      // before FILTER_ENABLE fell reach the partition before busy is trusted.
      POWER_DRAIN: begin
        if (count_done && !partition_busy) begin
          state_next = POWER_DOWN_WAIT;
        end
      end
      POWER_DOWN_WAIT: begin
        if (!acknowledge) begin
          state_next = POWER_OFF;
        end
      end
      POWER_RECOVER: begin
        if (!request && !acknowledge) begin
          state_next = POWER_OFF;
        end
      end
      default: begin
        state_next = POWER_RECOVER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= POWER_RECOVER;
    end else begin
      state <= state_next;
    end
  end

  // Dwell counter, saturating
  always_ff @(posedge clk) begin
    if (!rst_n || state_next != state) begin
      cycle_count <= '0;
    end else if (!count_done) begin
      cycle_count <= cycle_count + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Request flip-flop
  // --------------------------------------------------------------------------
  // A core reset must not withdraw a request that the chip has not answered,
  // so only the power-on reset clears this flop. In RECOVER it falls once the
  // acknowledge is high, which keeps the four-phase order.
  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      request <= 1'b0;
    end else if (state == POWER_OFF && state_next == POWER_UP_WAIT) begin
      request <= 1'b1;
    end else if (state == POWER_DRAIN && state_next == POWER_DOWN_WAIT) begin
      request <= 1'b0;
    end else if (state == POWER_RECOVER && acknowledge) begin
      request <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Registered controls of the partition
  // --------------------------------------------------------------------------
  logic clamp_closed;
  logic reset_released;
  logic clock_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_closed   <= 1'b1;
      reset_released <= 1'b0;
      clock_running  <= 1'b0;
    end else begin
      clamp_closed   <= state_next != POWER_ON && state_next != POWER_DRAIN;
      reset_released <= state_next == POWER_ON || state_next == POWER_DRAIN;
      clock_running  <= state_next == POWER_RESET || state_next == POWER_ON || state_next == POWER_DRAIN;
    end
  end

  // --------------------------------------------------------------------------
  // Test mode overrides
  // --------------------------------------------------------------------------
  assign pf_power_req           = request || test_mode;
  assign clamp_enable           = clamp_closed && !test_mode;
  assign partition_rst_n        = reset_released || test_mode;
  assign partition_clock_enable = clock_running || test_mode;
  assign power_state            = state;

endmodule
