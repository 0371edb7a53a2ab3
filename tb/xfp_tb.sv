// ----------------------------------------------------------------------------
// xfp_tb.sv: self-checking top-level testbench of xfp
// ----------------------------------------------------------------------------
module xfp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Case records
  // --------------------------------------------------------------------------
  localparam int STREAM_WORDS   = 16384;
  localparam int REGISTER_WORDS = 4096;
  localparam int VERDICT_WORDS  = 4096;

  localparam logic [7:0] STREAM_END         = 8'h00;
  localparam logic [7:0] STREAM_BEAT        = 8'h01;
  localparam logic [7:0] STREAM_POWER_ON    = 8'h02;
  localparam logic [7:0] STREAM_CORE_RESET  = 8'h03;
  localparam logic [7:0] STREAM_DRAIN       = 8'h04;
  localparam logic [7:0] STREAM_SIGNAL      = 8'h05;
  localparam logic [7:0] STREAM_WAIT        = 8'h06;
  localparam logic [7:0] STREAM_READY       = 8'h07;
  localparam logic [7:0] STREAM_IDLE        = 8'h08;
  localparam logic [7:0] STREAM_POWER_DELAY = 8'h09;
  localparam logic [7:0] STREAM_WINDOW      = 8'h0A;
  localparam logic [7:0] STREAM_POR_RESET   = 8'h0B;

  localparam logic [7:0] REGISTER_END    = 8'h00;
  localparam logic [7:0] REGISTER_WRITE  = 8'h01;
  localparam logic [7:0] REGISTER_READ   = 8'h02;
  localparam logic [7:0] REGISTER_POLL   = 8'h03;
  localparam logic [7:0] REGISTER_SIGNAL = 8'h04;
  localparam logic [7:0] REGISTER_WAIT   = 8'h05;
  localparam logic [7:0] REGISTER_RESET  = 8'h06;
  localparam logic [7:0] REGISTER_IDLE   = 8'h07;
  localparam logic [7:0] REGISTER_CORE   = 8'h08;
  localparam logic [7:0] REGISTER_PHASE  = 8'h09;

  localparam logic [7:0] VERDICT_END    = 8'h00;
  localparam logic [7:0] VERDICT_EXACT  = 8'h01;
  localparam logic [7:0] VERDICT_EITHER = 8'h02;

  localparam logic [15:0] FLOW_WRITE_ADDRESS = 16'h0120;
  localparam logic [15:0] CONTROL_ADDRESS    = 16'h0008;

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------
  localparam int     LATENCY_LIMIT  = 19;
  localparam int     READY_SHADOW   = 64;
  localparam int     ACCESS_LIMIT   = 12;
  localparam int     RESET_SETTLE   = 3;
  localparam int     PORT_RESET     = 4;
  localparam int     DRAIN_CYCLES   = 16;
  localparam int     ACK_SYNC       = 2;
  localparam longint CYCLE_LIMIT    = 2000000;
  localparam longint PROGRESS_LIMIT = 40000;
  localparam longint DRAIN_LIMIT    = 5000;
  localparam longint ACK_LIMIT      = 4000;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         por_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [5:0]   s_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         pf_power_req;
  logic         pf_power_ack;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  xfp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .por_n         (por_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .pf_power_req  (pf_power_req),
    .pf_power_ack  (pf_power_ack),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  // Flags that other processes wait on start defined, because gate-level
  // runs fill every uninitialised bench variable at random
  bit           cases_loaded  = 1'b0;
  bit           por_done      = 1'b0;
  bit           register_done = 1'b0;
  bit           finished      = 1'b0;
  bit           por_pending   = 1'b0;
  bit           pulse_pending = 1'b0;

  string        test_name;
  real          period_ns;

  logic [191:0] stream_memory   [STREAM_WORDS];
  logic [111:0] register_memory [REGISTER_WORDS];
  logic [279:0] verdict_memory  [VERDICT_WORDS];

  longint       cycle;
  longint       reg_cycle;
  longint       last_progress;
  int           errors;
  int           error_limit;
  bit           stream_marks   [256];
  bit           register_marks [256];

  // Resets as seen on each clock
  logic [63:0]  por_argument;
  int           core_reset_edges;
  int           core_reset_reg_edges;
  int           port_reset_edges;
  bit           reg_ack_seen;
  bit           reg_req_seen;
  longint       port_reset_end;

  // Core reset pulses timed against a register access
  bit           pulse_from_ack;
  int           pulse_delay;
  int           pulse_length;
  realtime      request_time;
  realtime      reset_time;
  int           ack_rises;
  logic [31:0]  read_data_seen;
  real          reg_clk_delay;

  // Ingress accounting
  longint       beats_accepted;
  longint       stall_cycles;
  longint       stall_base;
  longint       stall_allowance;
  bit           pacing;
  int           paced_beats;
  int           window_state;
  longint       window_start;
  longint       window_end;
  longint       window_bytes;
  longint       window_events;
  logic [7:0]   offered_flags;
  logic [7:0]   offered_allowance;
  logic [7:0]   offered_closes;

  // Verdict accounting
  longint       message_end_cycle [$];
  int           verdict_count;
  int           verdict_index;
  int           latency_max;
  int           latency_checked;
  longint       ready_low_cycle;
  bit           offer_pending;
  longint       offer_cycle;
  logic [127:0] offer_data;
  int           ready_hold;
  bit           ready_random;
  logic [15:0]  ready_lfsr;

  // Flow context writes, numbered from 1, and the core cycle of each reg_ack
  int           flow_write_count;
  longint       flow_write_ack [256];
  int           old_rows;
  int           new_rows;

  // Power controller model
  int           power_delay;
  int           power_count;
  logic [7:0]   power_ack_mark;
  logic         power_request_seen;
  logic         power_ack_seen;
  logic         test_mode_seen;
  bit           power_requested;
  longint       power_down_cycle;
  longint       ack_change_cycle;
  bit           power_recovering;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A phase record stretches one low phase, so that reg_clk meets clk at
  // another phase from then on
  initial begin
    reg_clk       = 1'b0;
    reg_clk_delay = 0.0;
    forever begin
      #5.0 reg_clk = ~reg_clk;
      if (!reg_clk && reg_clk_delay != 0.0) begin
        #(reg_clk_delay);
        reg_clk_delay = 0.0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic string verdict_text(input logic [127:0] verdict);
    return $sformatf("flow %0d filtered %0d well_formed %0d error %0d tag %04h match %024h",
                     verdict[101:96], verdict[102], verdict[103], verdict[107:104],
                     verdict[127:112], verdict[95:0]);
  endfunction

  function automatic void finish_run(input bit complete);
    real cycles;
    if (finished)
      return;
    finished = 1'b1;
    $display("run %s: %0d beats, %0d of %0d verdicts, %0d latency checks, latency max %0d cycles",
             test_name, beats_accepted, verdict_index, verdict_count, latency_checked, latency_max);
    $display("run %s: %0d ready stalls, %0d paced beats, %0d verdicts with an old and %0d with a new context row",
             test_name, stall_cycles, paced_beats, old_rows, new_rows);
    $display("FIGURE cycles %0d", cycle);
    if (window_state == 3 && window_end > window_start) begin
      cycles = real'(window_end - window_start);
      $display("FIGURE bytes_per_cycle %0.3f", real'(window_bytes) / cycles);
      $display("FIGURE events_per_cycle %0.3f", real'(window_events) / cycles);
      $display("FIGURE verdict_latency_cycles %0d", latency_max);
    end
    if (complete && errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_error(input string text);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= error_limit)
      finish_run(1'b0);
  endfunction

  // --------------------------------------------------------------------------
  // Initial drive and case files
  // --------------------------------------------------------------------------
  initial begin
    rst_n         = 1'b0;
    por_n         = 1'b0;
    reg_rst_n     = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
    m_axis_tready = 1'b1;
    reg_req       = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    pf_power_ack  = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    cycle                = 0;
    reg_cycle            = 0;
    last_progress        = 0;
    errors               = 0;
    core_reset_edges     = 0;
    core_reset_reg_edges = 0;
    port_reset_edges     = 0;
    reg_ack_seen         = 1'b0;
    reg_req_seen         = 1'b0;
    port_reset_end       = 0;
    pulse_from_ack       = 1'b0;
    pulse_delay          = 0;
    pulse_length         = 0;
    request_time         = 0;
    reset_time           = 0;
    ack_rises            = 0;
    read_data_seen       = '0;
    power_requested      = 1'b0;
    beats_accepted       = 0;
    stall_cycles         = 0;
    stall_base           = 0;
    stall_allowance      = 0;
    pacing               = 1'b0;
    paced_beats          = 0;
    old_rows             = 0;
    new_rows             = 0;
    window_state         = 0;
    window_start         = 0;
    window_end           = 0;
    window_bytes         = 0;
    window_events        = 0;
    offered_flags        = '0;
    offered_allowance    = '0;
    offered_closes       = '0;
    verdict_index        = 0;
    latency_max          = 0;
    latency_checked      = 0;
    ready_low_cycle      = -1000;
    offer_pending        = 1'b0;
    offer_cycle          = 0;
    offer_data           = '0;
    ready_hold           = 0;
    ready_random         = 1'b0;
    ready_lfsr           = 16'hACE1;
    flow_write_count     = 0;
    power_delay          = 24;
    power_count          = 0;
    power_ack_mark       = 8'h00;
    power_request_seen   = 1'b0;
    power_ack_seen       = 1'b0;
    test_mode_seen       = 1'b0;
    power_down_cycle     = -1;
    ack_change_cycle     = -1000;
    power_recovering     = 1'b0;
    for (int i = 0; i < 256; i++) begin
      stream_marks[i]   = 1'b0;
      register_marks[i] = 1'b0;
      flow_write_ack[i] = 0;
    end

    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 20;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      report_error("no +test= given");
      finish_run(1'b0);
    end
    for (int i = 0; i < STREAM_WORDS; i++)
      stream_memory[i] = '0;
    for (int i = 0; i < REGISTER_WORDS; i++)
      register_memory[i] = '0;
    for (int i = 0; i < VERDICT_WORDS; i++)
      verdict_memory[i] = '0;
    $readmemh({"tests/cases/", test_name, "/stream.hex"}, stream_memory);
    $readmemh({"tests/cases/", test_name, "/registers.hex"}, register_memory);
    $readmemh({"tests/cases/", test_name, "/verdicts.hex"}, verdict_memory);
    verdict_count = 0;
    while (verdict_count < VERDICT_WORDS && verdict_memory[verdict_count][279:272] != VERDICT_END)
      verdict_count = verdict_count + 1;
    if (stream_memory[0][191:184] == STREAM_END) begin
      report_error($sformatf("no case files for test %s", test_name));
      finish_run(1'b0);
    end
    cases_loaded = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Cycle count and watchdog
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      report_error("watchdog: cycle limit reached");
      finish_run(1'b0);
    end
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      report_error("watchdog: no beat, verdict or register access for too long");
      finish_run(1'b0);
    end
  end

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // --------------------------------------------------------------------------
  // Power controller model and the four-phase rule
  // --------------------------------------------------------------------------
  // The acknowledge follows the request after power_delay core cycles. A
  // change of the request is judged against the acknowledge on both sides
  // of the edge that moved it. A mark armed by the power delay record is
  // raised at the edge that raises the acknowledge.
  //
  // The request is also held to the power sequence's waits, in clk edges.
  // A state that waits for the acknowledge leaves two edges after the edge
  // that moved it at the earliest, and DRAIN is entered no sooner than the
  // first clk edge after reg_clk sees the power-down write. After a core
  // reset or in test mode the request is left to RECOVER.
  always @(posedge clk) begin
    if (por_done) begin
      if (pf_power_req !== pf_power_ack && power_count >= power_delay) begin
        pf_power_ack     <= pf_power_req;
        power_count      <= 0;
        ack_change_cycle  = cycle + 1;
        if (pf_power_req === 1'b1 && power_ack_mark != 8'h00) begin
          stream_marks[power_ack_mark] = 1'b1;
          power_ack_mark               = 8'h00;
        end
      end else if (pf_power_req !== pf_power_ack) begin
        power_count <= power_count + 1;
      end else begin
        power_count <= 0;
      end

      if (pf_power_req !== 1'b0 && pf_power_req !== 1'b1)
        report_error("pf_power_req unknown");
      if (pf_power_req === 1'b1 && power_request_seen === 1'b0
          && (pf_power_ack !== 1'b0 || power_ack_seen !== 1'b0))
        report_error("pf_power_req rose while pf_power_ack was high");
      if (pf_power_req === 1'b1 && power_request_seen === 1'b0
          && !test_mode && !test_mode_seen && !power_requested)
        report_error("pf_power_req rose with no write of POWER_REQUEST since the core reset");
      if (pf_power_req === 1'b0 && power_request_seen === 1'b1
          && (pf_power_ack !== 1'b1 || power_ack_seen !== 1'b1))
        report_error("pf_power_req fell while pf_power_ack was low");

      // Waits of the power sequence
      if (pf_power_req === 1'b1 && power_request_seen === 1'b0
          && cycle - ack_change_cycle < ACK_SYNC + 1)
        report_error($sformatf("pf_power_req rose %0d cycles after pf_power_ack fell",
                               cycle - ack_change_cycle));
      if (pf_power_req === 1'b0 && power_request_seen === 1'b1) begin
        if (cycle - ack_change_cycle < ACK_SYNC)
          report_error($sformatf("pf_power_req fell %0d cycles after pf_power_ack rose",
                                 cycle - ack_change_cycle));
        if (!power_recovering && power_down_cycle < 0)
          report_error("pf_power_req fell with no write clearing POWER_REQUEST since it rose");
        else if (!power_recovering && cycle - power_down_cycle < DRAIN_CYCLES + 1)
          report_error($sformatf("pf_power_req fell %0d cycles after reg_clk saw the write clearing POWER_REQUEST",
                                 cycle - power_down_cycle));
      end
      if (pf_power_req === 1'b0) begin
        power_down_cycle = -1;
        power_recovering = 1'b0;
      end
      if (!rst_n || test_mode)
        power_recovering = 1'b1;
    end
    if (test_mode && test_mode_seen && pf_power_req !== 1'b1)
      report_error("pf_power_req not held high in test mode");
    power_request_seen <= pf_power_req;
    power_ack_seen     <= pf_power_ack;
    test_mode_seen     <= test_mode;
  end

  // --------------------------------------------------------------------------
  // Core reset and ingress checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;

    if (por_done && core_reset_edges >= RESET_SETTLE) begin
      if (s_axis_tready !== 1'b0)
        report_error("s_axis_tready not low during core reset");
      if (m_axis_tvalid !== 1'b0)
        report_error("m_axis_tvalid not low during core reset");
    end

    if (por_done && rst_n && core_reset_edges == 0) begin
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
        report_error("s_axis_tready unknown");
      if (s_axis_tvalid && s_axis_tready !== 1'b1)
        stall_cycles <= stall_cycles + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict checks
  // --------------------------------------------------------------------------
  // The offer starts at the edge that raises m_axis_tvalid, one edge before
  // the testbench first samples it high
  task automatic check_verdict(input longint finished_cycle, input longint offered_cycle);
    logic [279:0] expected;
    int           latency;
    int           reference;
    bit           matched;

    latency = int'(offered_cycle - 1 - finished_cycle);
    if (ready_low_cycle < finished_cycle - READY_SHADOW) begin
      latency_checked = latency_checked + 1;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT)
        report_error($sformatf("verdict %0d offered %0d cycles after its last beat: %s",
                               verdict_index, latency, verdict_text(m_axis_tdata)));
    end

    if (verdict_index >= verdict_count) begin
      report_error($sformatf("unexpected verdict %0d: %s", verdict_index, verdict_text(m_axis_tdata)));
      return;
    end
    expected = verdict_memory[verdict_index];
    if (expected[279:272] != VERDICT_EXACT && expected[279:272] != VERDICT_EITHER)
      report_error($sformatf("verdict record %0d has unknown kind %02h", verdict_index, expected[279:272]));
    reference = int'(expected[271:256]);
    matched   = (m_axis_tdata === expected[255:128]);

    // Either flow context row, until the write's reg_ack was seen
    if (expected[279:272] == VERDICT_EITHER && matched)
      new_rows = new_rows + 1;
    if (expected[279:272] == VERDICT_EITHER && m_axis_tdata === expected[127:0]) begin
      old_rows = old_rows + 1;
      if (reference <= flow_write_count && flow_write_ack[reference] + 1 < finished_cycle)
        report_error($sformatf("verdict %0d used the old flow context row after reg_ack of its write",
                               verdict_index));
      else
        matched = 1'b1;
    end

    if (!matched) begin
      report_error($sformatf("verdict %0d, last beat accepted at cycle %0d, differs from the model",
                             verdict_index, finished_cycle));
      $display("  expected %s", verdict_text(expected[255:128]));
      if (expected[279:272] == VERDICT_EITHER)
        $display("  or       %s", verdict_text(expected[127:0]));
      $display("  seen     %s", verdict_text(m_axis_tdata));
    end
  endtask

  always @(posedge clk) begin
    if (ready_hold > 0) begin
      m_axis_tready <= 1'b0;
      ready_hold    <= ready_hold - 1;
    end else if (ready_random) begin
      m_axis_tready <= ready_lfsr[1:0] != 2'b00;
    end else begin
      m_axis_tready <= 1'b1;
    end
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};

    if (m_axis_tready !== 1'b1)
      ready_low_cycle = cycle;

    if (!por_done || !rst_n || core_reset_edges != 0) begin
      offer_pending = 1'b0;
    end else begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        report_error("m_axis_tvalid unknown");
      if (offer_pending && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== offer_data))
        report_error("offered verdict withdrawn or changed before it was accepted");
      if (m_axis_tvalid === 1'b1 && m_axis_tlast !== 1'b1)
        report_error("m_axis_tlast low with m_axis_tvalid");

      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        last_progress = cycle;
        if (message_end_cycle.size() == 0)
          report_error($sformatf("verdict with no message end pending: %s", verdict_text(m_axis_tdata)));
        else
          check_verdict(message_end_cycle.pop_front(), offer_pending ? offer_cycle : cycle);
        verdict_index = verdict_index + 1;
      end
      if (m_axis_tvalid === 1'b1 && !offer_pending)
        offer_cycle = cycle;
      offer_pending = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      offer_data    = m_axis_tdata;
    end
  end

  // --------------------------------------------------------------------------
  // Register port checks
  // --------------------------------------------------------------------------
  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      port_reset_edges <= port_reset_edges + 1;
    else
      port_reset_edges <= 0;
    if (!rst_n)
      core_reset_reg_edges <= core_reset_reg_edges + 1;
    else
      core_reset_reg_edges <= 0;

    if (por_done) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        report_error("reg_ack unknown");
      if (port_reset_edges >= RESET_SETTLE && reg_ack !== 1'b0)
        report_error("reg_ack high during a register port reset");
      if (reg_rst_n && port_reset_edges == 0 && reg_cycle > port_reset_end + RESET_SETTLE) begin
        if (reg_ack === 1'b1 && !reg_ack_seen && !reg_req_seen)
          report_error("reg_ack rose with no request");
        if (reg_ack === 1'b0 && reg_ack_seen && reg_req_seen)
          report_error("reg_ack fell while reg_req was high");
      end
      // An access that the core carried out before the reset began may be
      // acknowledged during it, so only a request raised in the reset is held
      // to an acknowledge after it
      if (reg_ack === 1'b1 && !reg_ack_seen && core_reset_reg_edges > RESET_SETTLE
          && request_time >= reset_time)
        report_error("reg_ack rose during a core reset for a request raised in it");
      if (reg_ack === 1'b1 && !reg_ack_seen)
        last_progress = cycle;

      // One acknowledge per request, with read data held while it is high
      if (reg_req === 1'b1 && !reg_req_seen)
        ack_rises = 0;
      if (reg_ack === 1'b1 && !reg_ack_seen) begin
        ack_rises = ack_rises + 1;
        if (ack_rises > 1)
          report_error($sformatf("reg_ack rose %0d times for one request to %04h", ack_rises, reg_addr));
      end
      if (reg_ack === 1'b1 && reg_ack_seen && reg_we === 1'b0 && reg_rdata !== read_data_seen)
        report_error($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high",
                               read_data_seen, reg_rdata));

      // Power-down write, for the DRAIN wait
      if (reg_req === 1'b1 && !reg_req_seen && pf_power_req === 1'b1 && power_down_cycle < 0
          && power_write(1'b0))
        power_down_cycle = cycle;
    end
    reg_ack_seen   <= reg_ack === 1'b1;
    reg_req_seen   <= reg_req === 1'b1;
    read_data_seen <= reg_rdata;
  end

  // A core reset clears CONTROL, unless the write of POWER_REQUEST is still
  // waiting for its acknowledge and so may be carried out after the reset
  always @(negedge rst_n) begin
    reset_time = $realtime;
    if (!(reg_req === 1'b1 && reg_ack !== 1'b1 && power_write(1'b1)))
      power_requested = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Register program
  // --------------------------------------------------------------------------
  // Both programs drive on the falling edge and sample on the rising edge.
  // A flop simulated by Verilator sees, at the same edge, a value that an
  // initial block assigns right after resuming on that edge, so driving on
  // the rising edge would shift every input by a cycle against the handshakes.
  bit register_drive_point;

  task automatic register_edge();
    if (!register_drive_point)
      @(negedge reg_clk);
    register_drive_point = 1'b0;
  endtask

  function automatic bit power_write(input logic power_request);
    return reg_we === 1'b1 && reg_addr[15:2] == CONTROL_ADDRESS[15:2] && reg_wdata[1] === power_request;
  endfunction

  function automatic void request_raised();
    request_time = $realtime;
    if (power_write(1'b1))
      power_requested = 1'b1;
  endfunction

  // A write of CONTROL that clears both POWER_REQUEST and FILTER_ENABLE is
  // never refused
  function automatic void access_done(input logic write, input logic [15:0] address,
                                      input logic [31:0] data);
    if (write && address == FLOW_WRITE_ADDRESS) begin
      flow_write_count = flow_write_count + 1;
      flow_write_ack[flow_write_count] = cycle;
    end
    if (write && address[15:2] == CONTROL_ADDRESS[15:2] && data[1:0] == 2'b00)
      power_requested = 1'b0;
  endfunction

  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] value);
    longint start;
    bit     timed;
    register_edge();
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    start     = reg_cycle;
    timed     = rst_n;
    value     = '0;
    request_raised();

    do begin
      @(posedge reg_clk);
      if (!rst_n)
        timed = 1'b0;
      if (reg_cycle - start > ACK_LIMIT) begin
        report_error($sformatf("no reg_ack for address %04h", address));
        finish_run(1'b0);
      end
    end while (reg_ack !== 1'b1);

    // Seen one reg_clk edge after it rose
    value = reg_rdata;
    if (timed && reg_cycle - start - 1 > ACCESS_LIMIT)
      report_error($sformatf("access to %04h took %0d reg_clk cycles", address, reg_cycle - start - 1));
    access_done(write, address, data);

    @(negedge reg_clk);
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      if (reg_cycle - start > ACK_LIMIT) begin
        report_error($sformatf("reg_ack stuck high after the access to %04h", address));
        finish_run(1'b0);
      end
    end while (reg_ack !== 1'b0);
  endtask

  // One access with a core reset pulse timed from reg_req or reg_ack rising,
  // and reg_req held for hold cycles after reg_ack
  task automatic register_core_reset(input logic write, input logic [15:0] address,
                                     input logic [31:0] data, input bit from_ack,
                                     input int delay, input int length, input int hold,
                                     output logic [31:0] value);
    longint start;
    register_edge();
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    start     = reg_cycle;
    value     = '0;
    request_raised();

    pulse_from_ack = from_ack;
    pulse_delay    = delay;
    pulse_length   = length;
    pulse_pending  = 1'b1;

    do begin
      @(posedge reg_clk);
      if (reg_cycle - start > ACK_LIMIT) begin
        report_error($sformatf("no reg_ack for address %04h met by a core reset", address));
        finish_run(1'b0);
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    access_done(write, address, data);

    repeat (hold) @(negedge reg_clk);
    @(negedge reg_clk);
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      if (reg_cycle - start > ACK_LIMIT) begin
        report_error($sformatf("reg_ack stuck high after the access to %04h", address));
        finish_run(1'b0);
      end
    end while (reg_ack !== 1'b0 || pulse_pending);
  endtask

  initial begin : register_program
    logic [111:0] record;
    logic [7:0]   operation;
    logic [7:0]   flags;
    logic [15:0]  count;
    logic [15:0]  address;
    logic [31:0]  mask;
    logic [31:0]  data;
    logic [31:0]  value;
    int           index;
    int           reads;

    register_drive_point = 1'b0;
    wait (por_done);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (RESET_SETTLE) @(posedge reg_clk);

    index = 0;
    forever begin
      record    = register_memory[index];
      operation = record[111:104];
      flags     = record[103:96];
      count     = record[95:80];
      address   = record[79:64];
      mask      = record[63:32];
      data      = record[31:0];
      index     = index + 1;
      if (operation == REGISTER_END || index >= REGISTER_WORDS)
        break;

      case (operation)
        REGISTER_WRITE:
          register_access(1'b1, address, data, value);

        REGISTER_READ: begin
          register_access(1'b0, address, 32'h0, value);
          if ((value & mask) !== (data & mask))
            report_error($sformatf("read %04h: expected %08h under mask %08h, seen %08h",
                                   address, data, mask, value));
        end

        REGISTER_POLL: begin
          reads = 0;
          do begin
            register_access(1'b0, address, 32'h0, value);
            reads = reads + 1;
          end while ((value & mask) !== (data & mask) && reads < int'(count));
          if ((value & mask) !== (data & mask))
            report_error($sformatf("poll %04h: %08h under mask %08h not seen in %0d reads, last %08h",
                                   address, data, mask, reads, value));
        end

        REGISTER_SIGNAL:
          register_marks[data[7:0]] = 1'b1;

        // With flags bit 0 the mark is watched on every falling clk edge, which
        // never meets a rising reg_clk edge, and the next access drives at
        // that edge, so that it starts in the first reg_clk cycle after the
        // mark
        REGISTER_WAIT: begin
          if (flags[0]) begin
            do
              @(negedge clk);
            while (!stream_marks[data[7:0]]);
            register_drive_point = 1'b1;
          end else begin
            while (!stream_marks[data[7:0]])
              @(posedge reg_clk);
          end
        end

        // The access is abandoned by a reset of the port alone, and the next
        // record drives in the first reg_clk cycle after the reset ends
        REGISTER_RESET: begin
          register_edge();
          if (flags[0] && count != 0) begin
            reg_req   = 1'b1;
            reg_we    = flags[1];
            reg_addr  = address;
            reg_wdata = data;
            request_raised();
            repeat (int'(count)) @(negedge reg_clk);
          end
          reg_rst_n = 1'b0;
          reg_req   = 1'b0;
          repeat (PORT_RESET) @(negedge reg_clk);
          reg_rst_n            = 1'b1;
          port_reset_end       = reg_cycle;
          register_drive_point = 1'b1;
        end

        REGISTER_IDLE:
          repeat (int'(count)) @(posedge reg_clk);

        REGISTER_CORE: begin
          register_core_reset(flags[0], address, data, flags[1], int'(count[7:0]),
                              int'(count[15:8]), int'(flags[7:2]), value);
          if (!flags[0] && (value & mask) !== (data & mask))
            report_error($sformatf("read %04h, core reset %0d cycles after %s: expected %08h under mask %08h, seen %08h",
                                   address, count[7:0], flags[1] ? "reg_ack" : "reg_req",
                                   data, mask, value));
        end

        REGISTER_PHASE: begin
          reg_clk_delay = real'(data) / 1000.0;
          repeat (2) @(posedge reg_clk);
        end

        default: begin
          report_error($sformatf("register record %0d has unknown operation %02h", index - 1, operation));
          finish_run(1'b0);
        end
      endcase
    end
    register_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Power-on reset alone
  // --------------------------------------------------------------------------
  initial begin : power_on_reset_pulse
    forever begin
      wait (por_pending);
      @(negedge clk);
      por_n = 1'b0;
      if (por_argument[31:24] != 0)
        stream_marks[por_argument[31:24]] = 1'b1;
      repeat (int'(por_argument[15:0])) @(negedge clk);
      por_n = 1'b1;
      if (por_argument[39:32] != 0)
        stream_marks[por_argument[39:32]] = 1'b1;
      por_pending   = 1'b0;
      last_progress = cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Core reset against a register access
  // --------------------------------------------------------------------------
  // Driven on falling clk edges, or at once for a delay of 0, from the rise of
  // reg_req or of reg_ack
  initial begin : access_reset_pulse
    forever begin
      wait (pulse_pending);
      if (pulse_from_ack)
        @(posedge reg_ack);
      repeat (pulse_delay) @(negedge clk);
      rst_n = 1'b0;
      repeat (pulse_length) @(negedge clk);
      rst_n         = 1'b1;
      pulse_pending = 1'b0;
      last_progress = cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Beat stream
  // --------------------------------------------------------------------------
  bit stream_drive_point;

  task automatic stream_edge();
    if (!stream_drive_point)
      @(negedge clk);
    stream_drive_point = 1'b0;
  endtask

  // Takes the ingress back after an accepted beat, at the next falling edge
  task automatic stream_release();
    if (s_axis_tvalid) begin
      stream_edge();
      s_axis_tvalid = 1'b0;
    end
  endtask

  function automatic int kept_bytes(input logic [15:0] keep);
    int total;
    total = 0;
    for (int i = 0; i < 16; i++)
      total = total + int'(keep[i]);
    return total;
  endfunction

  // Called at the edge that accepts the offered beat
  function automatic void beat_accepted();
    last_progress  = cycle;
    beats_accepted = beats_accepted + 1;

    if (s_axis_tlast)
      message_end_cycle.push_back(cycle);

    // Stalls since the first of a run of paced beats, against the allowances
    // of the paced beats accepted before this one
    if (offered_flags[1])
      paced_beats = paced_beats + 1;
    if (offered_flags[1] && pacing) begin
      if (stall_cycles - stall_base > stall_allowance)
        report_error($sformatf("s_axis_tready low %0d cycles where %0d were allowed, at a beat of flow %0d",
                               stall_cycles - stall_base, stall_allowance, s_axis_tuser));
      stall_allowance = stall_allowance + longint'(offered_allowance);
    end else begin
      stall_base      = stall_cycles;
      stall_allowance = longint'(offered_allowance);
    end
    pacing = offered_flags[1];

    if (window_state == 1) begin
      window_state = 2;
      window_start = cycle;
      window_end   = cycle;
    end else if (window_state == 2) begin
      window_end    = cycle;
      window_bytes  = window_bytes + longint'(kept_bytes(s_axis_tkeep));
      window_events = window_events + longint'(offered_closes);
    end
  endfunction

  task automatic send_beat(input logic [191:0] record);
    logic [7:0] flags;
    flags = record[151:144];

    stream_edge();
    if (record[183:176] != 0) begin
      s_axis_tvalid = 1'b0;
      repeat (int'(record[183:176])) @(negedge clk);
    end
    s_axis_tvalid     = 1'b1;
    s_axis_tuser      = record[173:168];
    s_axis_tkeep      = record[167:152];
    s_axis_tlast      = flags[0];
    s_axis_tdata      = record[127:0];
    offered_flags     = flags;
    offered_allowance = record[143:136];
    offered_closes    = record[135:128];

    // An abandoned beat stays offered into the core reset that follows
    if (flags[2]) begin
      stream_drive_point = 1'b1;
      return;
    end

    do
      @(posedge clk);
    while (s_axis_tready !== 1'b1 || !rst_n);
    beat_accepted();
  endtask

  task automatic drain_verdicts(input int expected);
    longint start;
    start = cycle;
    while (verdict_index < expected && cycle - start < DRAIN_LIMIT)
      @(posedge clk);
    if (verdict_index < expected)
      report_error($sformatf("%0d verdicts missing after %0d cycles", expected - verdict_index, DRAIN_LIMIT));
  endtask

  initial begin : stream_program
    logic [191:0] record;
    logic [7:0]   operation;
    logic [63:0]  argument;
    int           index;

    stream_drive_point = 1'b0;
    wait (cases_loaded);
    index = 0;
    forever begin
      record    = stream_memory[index];
      operation = record[191:184];
      argument  = record[63:0];
      index     = index + 1;
      if (operation == STREAM_END || index >= STREAM_WORDS)
        break;

      case (operation)
        STREAM_BEAT:
          send_beat(record);

        STREAM_POWER_ON: begin
          if (int'(argument[47:32]) != xfp_pkg::FILTER_COUNT) begin
            report_error($sformatf("case %s was made for FILTER_COUNT %0d, the package has %0d; run tests/gen_cases.py",
                                   test_name, argument[47:32], xfp_pkg::FILTER_COUNT));
            finish_run(1'b0);
          end
          test_mode = argument[16];
          rst_n     = 1'b0;
          por_n     = 1'b0;
          repeat (int'(argument[15:0])) @(negedge clk);
          rst_n = 1'b1;
          por_n = 1'b1;
          @(posedge clk);
          por_done = 1'b1;
        end

        // In-flight messages are dropped, so none may have its last beat in.
        // The record after it drives in the first cycle after the reset.
        STREAM_CORE_RESET: begin
          if (message_end_cycle.size() != 0)
            report_error("core reset with verdicts outstanding; the case must drain first");
          stream_edge();
          rst_n = 1'b0;
          if (argument[31:24] != 0)
            stream_marks[argument[31:24]] = 1'b1;
          repeat (2) @(negedge clk);
          s_axis_tvalid = 1'b0;
          test_mode     = argument[16];
          repeat (int'(argument[15:0])) @(negedge clk);
          rst_n = 1'b1;
          if (argument[39:32] != 0)
            stream_marks[argument[39:32]] = 1'b1;
          stream_drive_point = 1'b1;
          last_progress      = cycle;
        end

        // The pulse runs beside the stream, so that beats go on through it
        STREAM_POR_RESET: begin
          if (por_pending)
            report_error("power-on reset asked for while the previous one runs");
          por_argument = argument;
          por_pending  = 1'b1;
        end

        STREAM_DRAIN: begin
          stream_release();
          drain_verdicts(verdict_index + message_end_cycle.size());
        end

        STREAM_SIGNAL: begin
          stream_release();
          stream_marks[argument[7:0]] = 1'b1;
        end

        STREAM_WAIT: begin
          stream_release();
          while (!register_marks[argument[7:0]])
            @(posedge clk);
        end

        STREAM_READY: begin
          ready_random = argument[24];
          if (argument[23:0] != 0)
            ready_hold = int'(argument[23:0]);
        end

        STREAM_IDLE: begin
          stream_release();
          repeat (int'(argument[15:0])) @(posedge clk);
        end

        STREAM_POWER_DELAY: begin
          power_delay    = int'(argument[15:0]);
          power_ack_mark = argument[31:24];
        end

        STREAM_WINDOW:
          window_state = argument[0] ? 1 : 3;

        default: begin
          report_error($sformatf("stream record %0d has unknown operation %02h", index - 1, operation));
          finish_run(1'b0);
        end
      endcase
    end
    stream_release();

    // End of run
    while (!register_done || por_pending)
      @(posedge clk);
    ready_random = 1'b0;
    ready_hold   = 0;
    drain_verdicts(verdict_count);
    repeat (64) @(posedge clk);
    if (verdict_index != verdict_count)
      report_error($sformatf("%0d verdicts expected, %0d seen", verdict_count, verdict_index));
    if (message_end_cycle.size() != 0)
      report_error($sformatf("%0d message ends without a verdict", message_end_cycle.size()));
    finish_run(1'b1);
  end

endmodule
