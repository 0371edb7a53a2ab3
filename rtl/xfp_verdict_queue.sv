// ----------------------------------------------------------------------------
// xfp_verdict_queue.sv: eight-entry verdict queue with a registered head
// ----------------------------------------------------------------------------
module xfp_verdict_queue #(
  parameter int WIDTH = 92
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  // The head register drives the port directly, and the seven entries behind
  // it are a ring buffer. A push into an empty queue lands in the head at once.
  // Nothing checks for overflow, because the credits of xfp_verdict never
  // admit more than eight verdicts.
  localparam int BUFFER_DEPTH = 7;

  // --------------------------------------------------------------------------
  // Buffer occupancy
  // --------------------------------------------------------------------------
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] buffer_count;
  logic       buffer_empty;
  logic       head_free;
  logic       buffer_push;
  logic       buffer_pop;

  assign buffer_empty = buffer_count == '0;
  assign head_free    = !head_valid || pop;
  assign buffer_pop   = head_free && !buffer_empty;
  assign buffer_push  = push && !(head_free && buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end else begin
      if (buffer_push) begin
        write_pointer <= (write_pointer == 3'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 3'd1;
      end
      if (buffer_pop) begin
        read_pointer <= (read_pointer == 3'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 3'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer entries
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] entry [BUFFER_DEPTH];

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : buffer_entry
    logic entry_clk;

    xfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_push && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data  <= '0;
    end else if (head_free) begin
      head_valid <= push || !buffer_empty;
      if (!buffer_empty) begin
        head_data <= entry[read_pointer];
      end else if (push) begin
        head_data <= push_data;
      end
    end
  end

endmodule
