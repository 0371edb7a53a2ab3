// ----------------------------------------------------------------------------
// xfp_ingress.sv: ingress register and tag-close pacing
// ----------------------------------------------------------------------------
module xfp_ingress
  import xfp_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
)
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic [BYTE_LANES*8-1:0] s_axis_tdata,
  input  logic [BYTE_LANES-1:0]   s_axis_tkeep,
  input  logic                    s_axis_tlast,
  input  logic [FLOW_BITS-1:0]    s_axis_tuser,

  input  logic [7:1]              pacing_at_least,
  input  logic [2:0]              resolved_slots,
  input  logic                    queue_write,
  input  logic [3:0]              queue_entries,
  input  logic                    queue_release,
  input  logic                    issue_now,

  output logic                    beat_valid,
  output logic [BYTE_LANES*8-1:0] beat_data,
  output logic                    beat_last,
  output logic [FLOW_BITS-1:0]    beat_flow
);

  // --------------------------------------------------------------------------
  // Latency budget
  // --------------------------------------------------------------------------
  // A verdict must leave within 19 cycles of its last beat. The fixed path
  // is 5 cycles to the registered event record and 5 more to m_axis_tvalid,
  // and a last beat can add five events after its first, which leaves
  // 19 - 5 - 10 = 4 issue slots that earlier events may hold ahead of it.
  localparam int LATENCY_LIMIT = 19;
  localparam int EXTRA_CLOSES  = 5;
  localparam int FRONT_CYCLES  = 5;
  localparam int BACK_CYCLES   = 5;
  localparam int FIXED_LATENCY = FRONT_CYCLES + BACK_CYCLES;
  localparam int BACKLOG_LIMIT = LATENCY_LIMIT - EXTRA_CLOSES - FIXED_LATENCY;

  // A beat handshaken at edge T issues its first event at T+3 at the
  // earliest, the name stage and the record register taking the last two
  // cycles. The ready decision for T is made in the cycle before, so the
  // resolved backlog can drain at T, T+1 and T+2, the beat in the ingress
  // register from T+1, and the beat at the port from T+2.
  localparam int ISSUE_DELAY    = FRONT_CYCLES - 2;
  localparam int RESOLVED_LIMIT = BACKLOG_LIMIT + ISSUE_DELAY;
  localparam int WAITING_LIMIT  = BACKLOG_LIMIT + ISSUE_DELAY - 1;
  localparam int ARRIVING_LIMIT = BACKLOG_LIMIT + ISSUE_DELAY - 2;

  // --------------------------------------------------------------------------
  // Raw tag-close count at the port
  // --------------------------------------------------------------------------
  logic [BYTE_LANES-1:0] port_close;
  logic [BYTE_LANES-1:0] port_open;
  logic [8:0]            port_raw;
  logic                  port_trailing;
  logic [8:1]            port_at_least;
  logic                  ready;
  logic                  accept;

  // A '<' in the top lane, or with no kept byte after it, opens nothing
  // that could fail within the beat
  for (genvar lane = 0; lane < BYTE_LANES; lane++) begin : g_port_close
    assign port_close[lane] = s_axis_tkeep[lane] && s_axis_tdata[lane*8 +: 8] == 8'h3E;
    if (lane < BYTE_LANES - 1) begin : g_open
      assign port_open[lane] = s_axis_tkeep[lane + 1] && s_axis_tdata[lane*8 +: 8] == 8'h3C;
    end else begin : g_open_last
      assign port_open[lane] = 1'b0;
    end
  end

  assign accept = s_axis_tvalid && ready && rst_n;

  // The port data arrives late in the cycle, so the slot count is kept as a
  // thermometer built from four-lane groups, which is shallower than a
  // binary sum. Bit k is set when the beat holds at least k slots.
  always_comb begin
    logic [4:0] group [4];
    logic [8:0] half  [2];
    for (int g = 0; g < 4; g++) begin
      logic [3:0] lanes;
      lanes    = port_close[g*4 +: 4];
      group[g] = {&lanes,
                  lanes[0] & lanes[1] & lanes[2] | lanes[0] & lanes[1] & lanes[3]
                | lanes[0] & lanes[2] & lanes[3] | lanes[1] & lanes[2] & lanes[3],
                  lanes[0] & lanes[1] | lanes[0] & lanes[2] | lanes[0] & lanes[3]
                | lanes[1] & lanes[2] | lanes[1] & lanes[3] | lanes[2] & lanes[3],
                  |lanes,
                  1'b1};
    end
    for (int h = 0; h < 2; h++) begin
      half[h] = '0;
      for (int i = 0; i <= 4; i++) begin
        for (int j = 0; j <= 4; j++) begin
          half[h][i + j] = half[h][i + j] | (group[2*h][i] & group[2*h + 1][j]);
        end
      end
    end
    port_raw = '0;
    for (int i = 0; i <= 8; i++) begin
      for (int j = 0; j <= 8 - i; j++) begin
        port_raw[i + j] = port_raw[i + j] | (half[0][i] & half[1][j]);
      end
    end
  end

  // A last beat needs a slot beyond its closes when it has none, or when a
  // byte error follows its last close. After a close the lexer is in text,
  // where only '<' leads on, so the second case needs a '<' between every
  // two '>' and a '<' with a byte after it behind the last '>'. Runs of
  // lanes are summarised in a tree to keep the port path short.
  localparam int RUN_CLOSE = 3;
  localparam int RUN_HEAD  = 2;
  localparam int RUN_TAIL  = 1;
  localparam int RUN_APART = 0;

  // Any '>', a '<' ahead of the first '>', a '<' behind the last '>', and a
  // '<' between every two '>'
  function automatic logic [3:0] join_runs(input logic [3:0] left, input logic [3:0] right);
    logic [3:0] run;
    run[RUN_CLOSE] = left[RUN_CLOSE] | right[RUN_CLOSE];
    run[RUN_HEAD]  = left[RUN_CLOSE] ? left[RUN_HEAD] : left[RUN_HEAD] | right[RUN_HEAD];
    run[RUN_TAIL]  = right[RUN_CLOSE] ? right[RUN_TAIL] : left[RUN_TAIL] | right[RUN_TAIL];
    run[RUN_APART] = left[RUN_APART] & right[RUN_APART]
                   & (!(left[RUN_CLOSE] & right[RUN_CLOSE]) | left[RUN_TAIL] | right[RUN_HEAD]);
    return run;
  endfunction

  always_comb begin
    logic [3:0] lanes  [BYTE_LANES];
    logic [3:0] pairs  [BYTE_LANES/2];
    logic [3:0] groups [BYTE_LANES/4];
    logic [3:0] halves [2];
    logic [3:0] whole;
    for (int lane = 0; lane < BYTE_LANES; lane++) begin
      lanes[lane] = {port_close[lane], port_open[lane], port_open[lane], 1'b1};
    end
    for (int i = 0; i < BYTE_LANES/2; i++) begin
      pairs[i] = join_runs(lanes[2*i], lanes[2*i + 1]);
    end
    for (int i = 0; i < BYTE_LANES/4; i++) begin
      groups[i] = join_runs(pairs[2*i], pairs[2*i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = join_runs(groups[2*i], groups[2*i + 1]);
    end
    whole         = join_runs(halves[0], halves[1]);
    port_trailing = s_axis_tlast && whole[RUN_CLOSE] && whole[RUN_TAIL] && whole[RUN_APART];
  end

  assign port_at_least = {port_raw[8:2] | port_raw[7:1] & {7{port_trailing}},
                          port_raw[1] | s_axis_tlast};

  // --------------------------------------------------------------------------
  // Ingress register
  // --------------------------------------------------------------------------
  logic [8:1] beat_at_least;
  logic [3:0] beat_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data     <= s_axis_tdata;
    beat_last     <= s_axis_tlast;
    beat_flow     <= s_axis_tuser;
    beat_at_least <= port_at_least[8:1];
  end

  // Slot count saturated at eight, which already exceeds every limit
  assign beat_slots = {beat_at_least[8],
                       beat_at_least[4] & ~beat_at_least[8],
                       beat_at_least[2] & ~beat_at_least[4] | beat_at_least[6] & ~beat_at_least[8],
                       beat_at_least[1] & ~beat_at_least[2] | beat_at_least[3] & ~beat_at_least[4]
                     | beat_at_least[5] & ~beat_at_least[6] | beat_at_least[7] & ~beat_at_least[8]};

  // --------------------------------------------------------------------------
  // Backlog and ready
  // --------------------------------------------------------------------------
  logic [4:0]        queued_slots;
  logic [3:0]        mapped_slots;
  logic [3:0]        waiting;
  logic signed [7:0] resolved_room;
  logic signed [7:0] waiting_room;
  logic [6:0]        allow;
  logic [4:0]        entries_bound;
  logic              room_without_port;
  logic              room_with_port;
  logic              port_over;

  // Slots of queued beats not yet issued. The beat in the resolved register
  // joins them at this edge, and an issue may take a slot of either.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_slots <= '0;
    end else begin
      queued_slots <= queued_slots + 5'(resolved_slots) - 5'(issue_now);
    end
  end

  // Raw slots of the beat in the map register, for the queue bound
  always_ff @(posedge clk) begin
    mapped_slots <= beat_valid ? beat_slots : 4'd0;
  end

  // Unresolved beats count every kept '>' byte as a close. The beat that
  // the classifier resolves in this cycle and the beat at the port both
  // arrive late, so allow[j] is formed first from the registered terms and
  // the exact count, and says whether the port beat may hold j slots.
  assign waiting       = beat_valid ? beat_slots : 4'd0;
  assign resolved_room = 8'(RESOLVED_LIMIT) + $signed({7'd0, issue_now})
                       - $signed({3'd0, queued_slots}) - $signed({5'd0, resolved_slots})
                       - $signed({4'd0, waiting});
  assign waiting_room  = 8'(WAITING_LIMIT) - $signed({4'd0, waiting});

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      logic signed [7:0] spare;
      spare = resolved_room - 8'(j);
      if (spare < 0) begin
        allow[j] = 1'b0;
      end else if (spare >= 7) begin
        allow[j] = 1'b1;
      end else begin
        allow[j] = !pacing_at_least[spare[2:0] + 3'd1];
      end
      if (waiting_room < 8'(j) || ARRIVING_LIMIT < j) begin
        allow[j] = 1'b0;
      end
    end
  end

  // Queue places for every beat that may still need one, frees ignored.
  // The port beat adds at most one place, so it is left out of the sum.
  assign entries_bound = 5'(queue_entries)
                       - 5'(queue_release)
                       + 5'(queue_write)
                       + 5'(mapped_slots != '0)
                       + 5'(waiting != '0)
                       + 5'd1;

  assign room_without_port = allow[0] && entries_bound <= 5'(QUEUE_DEPTH);
  assign room_with_port    = allow[0] && entries_bound < 5'(QUEUE_DEPTH);

  // The port beat fails when it holds more slots than allowed
  assign port_over = (port_at_least[6:1] & ~allow[6:1]) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (accept) begin
      ready <= !port_over && (port_at_least[1] ? room_with_port : room_without_port);
    end else begin
      ready <= room_without_port;
    end
  end

  // The reset is synchronous, so the register would still offer ready in
  // the first cycle of a core reset. The gate keeps the port closed then.
  assign s_axis_tready = ready && rst_n;

endmodule
