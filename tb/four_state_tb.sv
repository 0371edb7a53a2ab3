// ----------------------------------------------------------------------------
// four_state_tb.sv: reset and VDD_PF power cycle in four-state simulation
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

module four_state_tb #(
  parameter int RESET_CYCLES = 128,
  parameter int POWER_DELAY  = 40
);

  localparam real CORE_PERIOD     = 1.25;
  localparam real REGISTER_PERIOD = 10.0;
  localparam int  ACCESS_LIMIT    = 64;
  localparam int  READY_LIMIT     = 64;
  localparam int  VERDICT_LIMIT   = 512;

  // --------------------------------------------------------------------------
  // Clocks, resets and inputs
  // --------------------------------------------------------------------------
  logic         clk           = 1'b0;
  logic         reg_clk       = 1'b0;
  logic         rst_n         = 1'b0;
  logic         reg_rst_n     = 1'b0;
  logic         por_n         = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic [15:0]  s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic [5:0]   s_axis_tuser  = '0;
  logic         reg_req       = 1'b0;
  logic         reg_we        = 1'b0;
  logic [15:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic         pf_power_ack  = 1'b0;

  always #(CORE_PERIOD / 2)     clk     = ~clk;
  always #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire [127:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         pf_power_req;
  wire [15:0]  scan_out;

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
    .m_axis_tready (1'b1),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Flops, partition outputs and the tasks that remove and restore VDD_PF
  `include "four_state_probes.svh"

  wire [4:0]   controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack, pf_power_req};
  wire [175:0] outputs  = {m_axis_tdata, reg_rdata, scan_out};

  // --------------------------------------------------------------------------
  // Power sequence as the partition sees it
  // --------------------------------------------------------------------------
  // The partition clock is sampled in the high phase of clk, so a sample
  // shows the enable that the gate latched in the cycle before.
  logic partition_clock_seen = 1'b0;

  always @(posedge clk) begin
    #(CORE_PERIOD / 4);
    partition_clock_seen = partition_clock;
  end

  function automatic string clamp_state();
    if (clamp_release === '1) begin
      return "o";
    end else if (clamp_release === '0) begin
      return "c";
    end
    return "x";
  endfunction

  function automatic string power_sequence();
    return $sformatf("%b%b%s%b%b", pf_power_req, pf_power_ack, clamp_state(), partition_reset_n,
                     partition_clock_seen);
  endfunction

  // --------------------------------------------------------------------------
  // Trace
  // --------------------------------------------------------------------------
  string trace_file;
  string stimulus_file;
  string phase = "";
  int    trace;
  int    stimulus;
  int    cycle    = 0;
  int    verdicts = 0;

  // The always-on flops are written only when they change, and as "-"
  // otherwise, because a full line every cycle makes the trace about four
  // times larger.
  logic [$bits(always_on_flops)-1:0] flops_written;
  logic                              flops_first = 1'b1;

  always @(negedge clk) begin
    if (phase != "") begin
      if (flops_first || always_on_flops !== flops_written) begin
        $fdisplay(trace, "%s %0d %b %b %b %s %b", phase, cycle, controls, outputs,
                  partition_outputs, power_sequence(), always_on_flops);
        flops_written = always_on_flops;
        flops_first   = 1'b0;
      end else begin
        $fdisplay(trace, "%s %0d %b %b %b %s -", phase, cycle, controls, outputs, partition_outputs,
                  power_sequence());
      end
      cycle++;
    end
  end

  // m_axis_tready is held high, so every cycle with tvalid is one verdict
  always @(negedge clk) begin
    if (phase != "" && m_axis_tvalid === 1'b1) begin
      $fdisplay(trace, "verdict %s %h", phase, m_axis_tdata);
      verdicts++;
    end
  end

  // --------------------------------------------------------------------------
  // Chip power controller
  // --------------------------------------------------------------------------
  // VDD_PF is restored before the acknowledge rises and removed before it
  // falls, each after POWER_DELAY core cycles.
  initial begin
    forever begin
      @(negedge clk);
      if (phase != "" && phase != "reset" && pf_power_req === 1'b1 && pf_power_ack === 1'b0) begin
        repeat (POWER_DELAY) @(negedge clk);
        restore_partition();
        #(CORE_PERIOD / 8);
        $fdisplay(trace, "restored %s %b", phase, partition_flops);
        pf_power_ack = 1'b1;
        $fdisplay(trace, "power %s up %0d", phase, cycle);
      end else if (pf_power_req === 1'b0 && pf_power_ack === 1'b1) begin
        repeat (POWER_DELAY) @(negedge clk);
        hold_partition_unknown();
        pf_power_ack = 1'b0;
        $fdisplay(trace, "power %s down %0d", phase, cycle);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resets alone
  // --------------------------------------------------------------------------
  // Each pulse runs beside the stimulus, so that beats go on through it. The
  // operation after "released" drives at the edge that releases the reset,
  // so that the design sees it in the first cycle after the reset.
  int          core_pulse    = 0;
  int          por_pulse     = 0;
  int          port_pulse    = 0;
  int          port_hold     = 0;
  logic [15:0] port_address  = '0;
  bit          drive_at_once = 1'b0;

  initial begin
    forever begin
      wait (core_pulse != 0);
      @(negedge clk);
      rst_n = 1'b0;
      $fdisplay(trace, "alone %s rst_n asserted %0d", phase, cycle);
      repeat (core_pulse) @(negedge clk);
      rst_n = 1'b1;
      $fdisplay(trace, "alone %s rst_n released %0d", phase, cycle);
      core_pulse = 0;
    end
  end

  initial begin
    forever begin
      wait (por_pulse != 0);
      @(negedge clk);
      por_n = 1'b0;
      $fdisplay(trace, "alone %s por_n asserted %0d", phase, cycle);
      repeat (por_pulse) @(negedge clk);
      por_n = 1'b1;
      $fdisplay(trace, "alone %s por_n released %0d", phase, cycle);
      por_pulse = 0;
    end
  end

  // A read held for port_hold cycles is abandoned by the port reset
  initial begin
    forever begin
      wait (port_pulse != 0);
      @(negedge reg_clk);
      if (port_hold != 0) begin
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = port_address;
        repeat (port_hold) @(negedge reg_clk);
      end
      reg_rst_n = 1'b0;
      reg_req   = 1'b0;
      $fdisplay(trace, "alone %s reg_rst_n asserted %0d", phase, cycle);
      repeat (port_pulse) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      $fdisplay(trace, "alone %s reg_rst_n released %0d", phase, cycle);
      port_pulse = 0;
    end
  end

  task automatic drive_edge(input logic register_clock, input string kind);
    if (drive_at_once) begin
      drive_at_once = 1'b0;
      $fdisplay(trace, "first %s %s %0d", phase, kind, cycle);
    end else if (register_clock) begin
      @(negedge reg_clk);
    end else begin
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  task automatic wait_acknowledge(input logic level);
    int waited = 0;
    while (reg_ack !== level && waited < ACCESS_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== level) begin
      $fdisplay(trace, "timeout %s reg_ack %b at %h", phase, level, reg_addr);
    end
  endtask

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    drive_edge(1'b1, "access");
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    wait_acknowledge(1'b1);
    @(negedge reg_clk);
    read_data = reg_rdata;
    reg_req   = 1'b0;
    wait_acknowledge(1'b0);
  endtask

  task automatic poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int limit);
    logic [31:0] read_data;
    int          reads = 0;
    do begin
      register_access(1'b0, address, '0, read_data);
      reads++;
    end while ((read_data & mask) !== value && reads < limit);
    $fdisplay(trace, "poll %s %h %h %0d", phase, address, read_data, reads);
  endtask

  // --------------------------------------------------------------------------
  // Ingress and verdicts
  // --------------------------------------------------------------------------
  task automatic send_beat(input logic [5:0] flow, input logic [15:0] keep, input logic last,
                           input logic [127:0] data);
    int waited = 0;
    drive_edge(1'b0, "beat");
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = flow;
    s_axis_tkeep  = keep;
    s_axis_tlast  = last;
    s_axis_tdata  = data;

    // tready at a falling edge holds through the next rising edge
    #(CORE_PERIOD / 4);
    while (s_axis_tready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      #(CORE_PERIOD / 4);
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      $fdisplay(trace, "timeout %s s_axis_tready", phase);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic drain(input int total);
    int waited = 0;
    while (verdicts < total && waited < VERDICT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (verdicts < total) begin
      $fdisplay(trace, "timeout %s verdicts %0d of %0d", phase, verdicts, total);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // One operation a line: phase NAME, write ADDRESS DATA, read ADDRESS,
  // poll ADDRESS MASK VALUE LIMIT, beat FLOW KEEP LAST DATA, drain VERDICTS,
  // idle CYCLES, unpowered, snapshot, assert rst_n|por_n CYCLES,
  // assert reg_rst_n CYCLES HOLD ADDRESS, released NAME, end
  task automatic run_stimulus();
    string        operation;
    string        name;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [31:0]  read_data;
    logic [5:0]   flow;
    logic [15:0]  keep;
    logic         last;
    logic [127:0] beat_data;
    int           count;
    int           fields;

    forever begin
      fields = $fscanf(stimulus, "%s", operation);
      if (fields != 1) begin
        $fatal(1, "%s ends without an end line", stimulus_file);
      end

      if (operation == "end") begin
        break;
      end else if (operation == "phase") begin
        fields = $fscanf(stimulus, "%s", name);
        phase = name;
      end else if (operation == "write") begin
        fields = $fscanf(stimulus, "%h %h", address, data);
        register_access(1'b1, address, data, read_data);
      end else if (operation == "read") begin
        fields = $fscanf(stimulus, "%h", address);
        register_access(1'b0, address, '0, read_data);
        $fdisplay(trace, "read %s %h %h", phase, address, read_data);
      end else if (operation == "poll") begin
        fields = $fscanf(stimulus, "%h %h %h %d", address, mask, data, count);
        poll(address, mask, data, count);
      end else if (operation == "beat") begin
        fields = $fscanf(stimulus, "%h %h %h %h", flow, keep, last, beat_data);
        send_beat(flow, keep, last, beat_data);
      end else if (operation == "drain") begin
        fields = $fscanf(stimulus, "%d", count);
        drain(count);
      end else if (operation == "idle") begin
        fields = $fscanf(stimulus, "%d", count);
        repeat (count) @(negedge clk);
      end else if (operation == "unpowered") begin
        hold_partition_unknown();
      end else if (operation == "snapshot") begin
        $fdisplay(trace, "flops %s %b", phase, partition_flops);
      end else if (operation == "assert") begin
        fields = $fscanf(stimulus, "%s %d", name, count);
        if (name == "rst_n") begin
          core_pulse = count;
        end else if (name == "por_n") begin
          por_pulse = count;
        end else if (name == "reg_rst_n") begin
          fields = $fscanf(stimulus, "%d %h", port_hold, port_address);
          port_pulse = count;
        end else begin
          $fatal(1, "%s asserts an unknown reset %s", stimulus_file, name);
        end
      end else if (operation == "released") begin
        fields = $fscanf(stimulus, "%s", name);
        if (name == "rst_n") begin
          wait (core_pulse == 0);
        end else if (name == "por_n") begin
          wait (por_pulse == 0);
        end else begin
          wait (port_pulse == 0);
        end
        drive_at_once = 1'b1;
      end else begin
        $fatal(1, "%s has an unknown operation %s", stimulus_file, operation);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "+trace=FILE is required");
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "+stimulus=FILE is required");
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_file);
    end
    stimulus = $fopen(stimulus_file, "r");
    if (stimulus == 0) begin
      $fatal(1, "cannot read %s", stimulus_file);
    end

    // The partition's outputs are held low through reset and the idle phase,
    // so that the always-on flops that settle there owe nothing to it.
    hold_partition_low();
    phase = "reset";
    repeat (RESET_CYCLES) @(negedge clk);

    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    por_n     = 1'b1;
    run_stimulus();

    phase = "";
    $fdisplay(trace, "end");
    $fclose(trace);
    $finish;
  end

endmodule
