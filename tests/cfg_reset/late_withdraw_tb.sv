// Testbench of a register access withdrawn at a cfg reset in the cycle before its acknowledge.
module late_withdraw_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import csi_engine_tb_pkg::*;

  // DESIGN PORTS
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         est_valid = 1'b0;
  logic [127:0] est_data = '0;
  logic         est_kind = 1'b0;
  logic [7:0]   est_group = '0;
  logic         est_last = 1'b0;
  logic         est_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic         rpt_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic         cfg_error;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  csi_engine dut (
    .core_clk  (core_clk),
    .cfg_clk   (cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .est_valid (est_valid),
    .est_data  (est_data),
    .est_kind  (est_kind),
    .est_group (est_group),
    .est_last  (est_last),
    .est_ready (est_ready),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_last  (rpt_last),
    .rpt_ready (rpt_ready),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_error (cfg_error),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  string        scenario = "";
  bit           core_held = 1'b0;             // core_rst_n low, every access refused
  bit           write_scenario = 1'b0;
  real          core_period_ns = 0.941;
  real          core_high_ns = 0.470;
  real          core_low_ns = 0.471;
  longint       core_period_ps = 941;
  longint       core_low_ps = 471;
  bit           clocks_running = 1'b0;

  localparam real CFG_PERIOD_NS  = 4.0;
  localparam real RESET_LOW_NS   = 8.05;      // two cfg_clk cycles and 50 ps
  localparam real SAMPLE_NS      = 0.05;      // monitor sample after each edge
  localparam real ACT_NS         = 0.2;       // requester moves this long after an edge
  localparam real FIRST_FALL_NS  = 0.01;
  localparam real LAST_FALL_NS   = 3.4;
  localparam int  FALL_STEPS     = 16;        // 226 ps apart
  localparam int  ACK_TIMEOUT    = 100;       // cfg_clk cycles
  localparam int  QUIET_EDGES    = 16;        // cfg_ack low before a timed access, so the core clock has stopped
  localparam int  SETTLE_EDGES   = 24;        // after cfg_rst_n rises
  localparam int  CORE_WAKE_EDGES = 32;       // after core_rst_n rises at the end of a core_reset run

  function automatic real fall_offset_ns(input int index);
    return FIRST_FALL_NS + (LAST_FALL_NS - FIRST_FALL_NS) * real'(index) / real'(FALL_STEPS - 1);
  endfunction

  function automatic logic [31:0] scratch_known(input int index);
    return 32'h5C00_0011 | (32'(index) << 8);
  endfunction

  function automatic logic [31:0] scratch_written(input int index);
    return 32'hA7E0_0000 | 32'(index);
  endfunction

  // CHECK TALLY
  int           checks_passed = 0;
  int           checks_failed = 0;
  string        phase_label = "start";
  bit           phase_failed = 1'b0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      checks_passed++;
      return;
    end
    checks_failed++;
    phase_failed = 1'b1;
    if (checks_failed <= 60) begin
      $display("FAILED %s, %s at %0.3f ns: %s", scenario, phase_label, $realtime, message);
    end
  endfunction

  // CLOCKS
  initial begin : core_clock_source
    longint high_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_period_ps = longint'(core_period_ns * 1000.0);
    high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - high_ps;
    core_high_ns = real'(high_ps) / 1000.0;
    core_low_ns = real'(core_low_ps) / 1000.0;
    clocks_running = 1'b1;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin : cfg_clock_source
    #1.37;
    forever begin
      #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b0;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Position of a cfg_clk edge after the last core_clk rise at the pin. Both clocks are free-running
  // sources of this bench, so the position repeats exactly and a timed access can start at the same
  // one as the access that measured the acknowledge edge.
  function automatic longint core_position_ps(input longint time_ps);
    longint position;
    position = (time_ps - core_low_ps) % core_period_ps;
    if (position < 0) position += core_period_ps;
    return position;
  endfunction

  // CFG EDGE MONITOR
  // Sampled at each edge for cfg_req and SAMPLE_NS after it for the outputs. The values "at" an edge
  // are those of the cycle before it. The reset window runs from the 5th edge after cfg_rst_n falls
  // to the 19th after it rises, and the handshake's fall and hold rules are judged outside the edges
  // from the 4th after the fall to the 21st after the rise.
  longint       cfg_edge = 0;
  longint       edge_time_ps = 0;
  bit           request_at_edge = 1'b0;
  bit           request_before = 1'b0;        // sampled at the edge before
  bit           new_request = 1'b0;
  longint       request_first_edge = -1;
  longint       ack_rise_edge = -1;
  logic         ack_at_edge = 1'b0;
  logic         error_at_edge = 1'b0;
  logic [31:0]  rdata_at_edge = '0;
  logic         ack_now = 1'b0;
  logic         error_now = 1'b0;
  logic [31:0]  rdata_now = '0;
  int           ack_low_edges = 0;
  int           edges_since_fall = 0;
  int           edges_since_rise = 0;

  always @(negedge cfg_rst_n) begin
    edges_since_fall = 0;
    edges_since_rise = 0;
  end

  function automatic bit in_reset_window();
    return edges_since_fall >= 5 && (cfg_rst_n !== 1'b1 || edges_since_rise <= 19);
  endfunction

  function automatic bit near_reset();
    return edges_since_fall >= 4 && (cfg_rst_n !== 1'b1 || edges_since_rise <= 21);
  endfunction

  always @(posedge cfg_clk) begin : cfg_edge_monitor
    bit request_sampled;
    request_sampled = cfg_req;
    cfg_edge++;
    edge_time_ps = now_ps();
    if (edges_since_fall < 1000) edges_since_fall++;
    if (cfg_rst_n === 1'b1 && edges_since_rise < 1000) edges_since_rise++;
    request_before = request_at_edge;
    request_at_edge = request_sampled;
    new_request = request_at_edge && !request_before;
    if (new_request) request_first_edge = cfg_edge;
    ack_at_edge = ack_now;
    error_at_edge = error_now;
    rdata_at_edge = rdata_now;
    #(SAMPLE_NS);
    ack_now = cfg_ack;
    error_now = cfg_error;
    rdata_now = cfg_rdata;

    // Rise rules
    if (ack_now === 1'b1 && ack_at_edge !== 1'b1) begin
      ack_rise_edge = cfg_edge;
      check(request_at_edge, $sformatf("cfg_ack rose with cfg_rdata %h cfg_error %b at an edge that sampled cfg_req low",
                                       rdata_now, error_now));
      check(!new_request, "cfg_ack rose at the edge that first sampled a new request");
    end
    if (new_request) begin
      check(ack_at_edge !== 1'b1, $sformatf("cfg_ack high with cfg_rdata %h cfg_error %b at the edge that first sampled a new request",
                                            rdata_at_edge, error_at_edge));
    end

    // Reset window
    if (in_reset_window()) begin
      check(ack_now === 1'b0 && error_now === 1'b0 && rdata_now === 32'h0,
            $sformatf("cfg_ack %b cfg_error %b cfg_rdata %h in the reset window (edge %0d after the fall, %0d after the rise)",
                      ack_now, error_now, rdata_now, edges_since_fall, edges_since_rise));
    end else if (edges_since_fall > 4) begin
      check(!$isunknown({ack_now, error_now, rdata_now}), "cfg outputs unknown outside the reset");
    end

    // Fall and hold rules
    if (!near_reset() && edges_since_fall > 4) begin
      if (ack_at_edge === 1'b1 && ack_now === 1'b0) begin
        check(!request_before, "cfg_ack fell although the edge before sampled cfg_req high");
      end
      if (ack_at_edge === 1'b1 && !request_before && !request_at_edge) begin
        check(ack_now === 1'b0, "cfg_ack still high at the edge after the one that first sampled cfg_req low");
      end
      if (ack_at_edge === 1'b1 && ack_now === 1'b1) begin
        check(rdata_now === rdata_at_edge && error_now === error_at_edge,
              $sformatf("cfg_rdata %h cfg_error %b changed to %h %b while cfg_ack was high",
                        rdata_at_edge, error_at_edge, rdata_now, error_now));
      end
    end

    ack_low_edges = ack_now === 1'b0 ? ack_low_edges + 1 : 0;
  end

  // RUN END
  int           phases_run = 0;
  int           phases_failed = 0;
  int           phase_count = 0;
  int           ack_edge_measured = -1;
  longint       aligned_position_ps = -1;
  string        failed_phases[$];

  task automatic print_summary();
    $display("LATE_WITHDRAW %s: %0d phases run, %0d failed, acknowledge edge of an undisturbed access %0d",
             scenario, phases_run, phases_failed, ack_edge_measured);
    foreach (failed_phases[index]) begin
      if (index < 20) $display("LATE_WITHDRAW %s: failed phase %s", scenario, failed_phases[index]);
    end
    $display("LATE_WITHDRAW %s: %0d checks passed, %0d failed", scenario, checks_passed, checks_failed);
  endtask

  task automatic finish_run();
    phase_label = "end";
    check(phases_run > 0, "no phase ran");
    check(phases_run == FALL_STEPS, $sformatf("%0d of %0d phases ran", phases_run, FALL_STEPS));
    print_summary();
    if (checks_failed == 0 && checks_passed > 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL %s: %0d checks failed in %0d phases", scenario, checks_failed, phases_failed);
      $fatal(1, "%0d checks failed", checks_failed);
    end
  endtask

  task automatic hang(input string what);
    print_summary();
    $display("BENCH FAIL watchdog: %s, %s, %s", scenario, phase_label, what);
    $fatal(1, "watchdog");
  endtask

  // A timed access waits for one core_clk position, up to one cfg_clk edge per picosecond of the period.
  initial begin : watchdog
    wait (phase_count > 0);
    #(real'(phase_count) * 20000.0 + 50000.0);
    hang("the run did not end in time");
  end

  // HANDSHAKE
  // The requester acts ACT_NS after a cfg_clk edge and reads what the monitor saw at that edge.
  task automatic next_edge();
    @(posedge cfg_clk);
    #(ACT_NS);
  endtask

  task automatic raise_request(input bit write, input logic [15:0] address, input logic [31:0] data);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
  endtask

  // A new access starts only after a whole cycle with cfg_ack low and with the cfg side out of reset.
  task automatic wait_quiet(input int low_edges);
    int waited;
    waited = 0;
    while (!(ack_low_edges >= low_edges && cfg_rst_n === 1'b1 && edges_since_rise >= SETTLE_EDGES)) begin
      next_edge();
      waited++;
      if (waited > 4 * ACK_TIMEOUT) hang("cfg_ack or the cfg reset never settled before an access");
    end
  endtask

  // Taken at the first edge that samples cfg_ack high with the request high, as a requester on
  // cfg_clk does. The edge count starts at 0 with the edge that first samples the request.
  task automatic await_acknowledge(input string what, output logic [31:0] rdata, output logic error,
                                   output int ack_edge);
    int waited;
    waited = 0;
    while (1) begin
      next_edge();
      waited++;
      if (ack_at_edge === 1'b1 && request_at_edge) break;
      if (waited > ACK_TIMEOUT) hang($sformatf("%s not acknowledged within %0d cfg_clk cycles", what, ACK_TIMEOUT));
    end
    rdata = rdata_at_edge;
    error = error_at_edge;
    ack_edge = int'(ack_rise_edge - request_first_edge);
  endtask

  task automatic release_request(input string what);
    int waited;
    bit judged;
    judged = !near_reset();
    cfg_req = 1'b0;
    waited = 0;
    while (1) begin
      next_edge();
      waited++;
      if (ack_now === 1'b0) break;
      if (waited > ACK_TIMEOUT) hang($sformatf("cfg_ack still high %0d cycles after %s ended", waited, what));
    end
    if (judged && !near_reset()) begin
      check(waited == 2, $sformatf("cfg_ack fell %0d edges after %s lowered cfg_req, expected 2", waited, what));
    end
  endtask

  // The expected response of an access to a register that exists, by the core's state.
  task automatic expect_response(input string what, input bit write, input logic [31:0] read_value,
                                 input logic [31:0] rdata, input logic error);
    logic [31:0] expected;
    expected = write ? 32'h0 : read_value;
    if (core_held) begin
      check(error === 1'b1 && rdata === 32'h0,
            $sformatf("%s returned cfg_rdata %h cfg_error %b, expected 0 and 1 while the core is in reset%s",
                      what, rdata, error, rdata === ID_VALUE ? " (ID's value)" : ""));
    end else begin
      check(error === 1'b0 && rdata === expected,
            $sformatf("%s returned cfg_rdata %h cfg_error %b, expected %h and 0%s", what, rdata, error, expected,
                      rdata === ID_VALUE && expected !== ID_VALUE ? " (ID's value)" : ""));
    end
  endtask

  task automatic normal_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input logic [31:0] read_value, input string what);
    logic [31:0] rdata;
    logic        error;
    int          ack_edge;
    wait_quiet(2);
    raise_request(write, address, data);
    await_acknowledge(what, rdata, error, ack_edge);
    expect_response(what, write, read_value, rdata, error);
    if (!core_held) begin
      check(ack_edge >= 7 && ack_edge <= 9,
            $sformatf("%s acknowledged at edge %0d, expected 7 to 9", what, ack_edge));
    end
    release_request(what);
  endtask

  // The request is raised ACT_NS after an edge at the core_clk position of the measuring access.
  task automatic timed_raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    wait_quiet(QUIET_EDGES);
    next_edge();
    if (aligned_position_ps < 0) aligned_position_ps = core_position_ps(edge_time_ps);
    waited = 0;
    while (core_position_ps(edge_time_ps) != aligned_position_ps) begin
      next_edge();
      waited++;
      if (waited > 4000) hang("no cfg_clk edge at the measured core_clk position");
    end
    check(ack_now === 1'b0 && ack_low_edges >= QUIET_EDGES && cfg_rst_n === 1'b1,
          "cfg_ack or cfg_rst_n moved while waiting for the core_clk position");
    raise_request(write, address, data);
  endtask

  task automatic timed_access(input string what, output int ack_edge);
    logic [31:0] rdata;
    logic        error;
    timed_raise(1'b0, ADDR_ID, '0);
    await_acknowledge(what, rdata, error, ack_edge);
    expect_response(what, 1'b0, ID_VALUE, rdata, error);
    release_request(what);
  endtask

  // RESETS
  task automatic start_of_run_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    if (!core_held) begin
      @(posedge core_clk);
      #(core_high_ns * 0.4);
      core_rst_n = 1'b1;
    end
    wait_quiet(2);
  endtask

  // PHASE
  // A1 reads ID and is withdrawn at the fall of cfg_rst_n, offset_ns after its edge ack_edge - 1.
  // A2 reads or writes SCRATCH, raised ACT_NS after edge ack_edge, which samples the withdrawal,
  // and held until its cfg_ack.
  task automatic run_phase(input int index);
    real         offset_ns;
    logic [31:0] known;
    logic [31:0] written;
    logic [31:0] rdata;
    logic        error;
    int          probe_edge;
    int          a2_edge;
    longint      a1_first_edge;
    longint      rise_edge;
    longint      a2_rise_edge;
    bit          a2_in_reset;
    string       outcome;

    offset_ns = fall_offset_ns(index);
    known = scratch_known(index);
    written = scratch_written(index);
    phase_label = $sformatf("fall %0.3f ns after edge %0d", offset_ns, ack_edge_measured - 1);
    phase_failed = 1'b0;

    // KNOWN STATE
    if (core_held) begin
      normal_access(1'b0, ADDR_SCRATCH, '0, '0, "read of SCRATCH before A1");
    end else begin
      normal_access(1'b1, ADDR_SCRATCH, known, '0, "write of SCRATCH's phase value");
      normal_access(1'b0, ADDR_SCRATCH, '0, known, "read of SCRATCH's phase value");
    end
    timed_access("undisturbed read of ID", probe_edge);
    check(probe_edge == ack_edge_measured,
          $sformatf("undisturbed read of ID acknowledged at edge %0d, the first measured %0d", probe_edge, ack_edge_measured));

    // A1 AND THE FALL
    timed_raise(1'b0, ADDR_ID, '0);
    repeat (ack_edge_measured) @(posedge cfg_clk);
    #(offset_ns);
    a1_first_edge = request_first_edge;
    check(a1_first_edge == cfg_edge - longint'(ack_edge_measured) + 1, "A1 not first sampled at the expected edge");
    check(cfg_ack === 1'b0, $sformatf("A1 acknowledged before the fall with cfg_rdata %h cfg_error %b", cfg_rdata, cfg_error));
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    rise_edge = -1;
    fork
      begin
        #(RESET_LOW_NS);
        cfg_rst_n = 1'b1;
        rise_edge = cfg_edge;
      end
    join_none

    // A2
    next_edge();
    check(!request_at_edge, "the edge after the fall sampled A1's request high");
    check(ack_now === 1'b0, $sformatf("A1's cfg_ack rose with cfg_rdata %h cfg_error %b at edge %0d, which sampled the withdrawal",
                                      cfg_rdata, cfg_error, cfg_edge - a1_first_edge));
    a2_in_reset = cfg_rst_n === 1'b0;
    check(a2_in_reset, "cfg_rst_n already high when A2 was raised");
    raise_request(write_scenario, ADDR_SCRATCH, written);
    await_acknowledge("A2", rdata, error, a2_edge);
    a2_rise_edge = ack_rise_edge;
    if (core_held) begin
      expect_response("A2", write_scenario, '0, rdata, error);
    end else if (write_scenario) begin
      expect_response($sformatf("A2, a write of %h to SCRATCH,", written), 1'b1, '0, rdata, error);
    end else begin
      expect_response("A2, a read of SCRATCH,", 1'b0, known, rdata, error);
    end
    release_request("A2");

    // AFTER THE RESET
    wait_quiet(2);
    if (core_held) begin
      normal_access(1'b0, ADDR_SCRATCH, '0, '0, "read of SCRATCH after A2");
    end else if (write_scenario) begin
      normal_access(1'b0, ADDR_SCRATCH, '0, written, "read of SCRATCH after A2's write");
    end else begin
      normal_access(1'b0, ADDR_SCRATCH, '0, known, "read of SCRATCH after A2");
    end

    outcome = phase_failed ? "FAILED" : "passed";
    $display("LATE_WITHDRAW %s: fall %0.3f ns after edge %0d, A2 raised after edge %0d, its cfg_ack at edge %0d (%0d after cfg_rst_n rose) with cfg_rdata %h cfg_error %b, %s",
             scenario, offset_ns, ack_edge_measured - 1, ack_edge_measured, a2_rise_edge - a1_first_edge,
             a2_rise_edge - rise_edge, rdata, error, outcome);
    phases_run++;
    if (phase_failed) begin
      phases_failed++;
      failed_phases.push_back(phase_label);
    end
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("scenario=%s", scenario));
    wait (clocks_running);
    if (scenario != "read" && scenario != "write" && scenario != "core_reset_read" && scenario != "core_reset_write") begin
      $display("BENCH FAIL unknown scenario '%s', expected +scenario=read, write, core_reset_read or core_reset_write", scenario);
      $fatal(1, "unknown scenario");
    end
    core_held = scenario == "core_reset_read" || scenario == "core_reset_write";
    write_scenario = scenario == "write" || scenario == "core_reset_write";
    phase_count = FALL_STEPS;
    $display("LATE_WITHDRAW %s: core_clk %0.3f ns, cfg_clk %0.1f ns, cfg_rst_n low for %0.2f ns, %0d phases%s",
             scenario, core_period_ns, CFG_PERIOD_NS, RESET_LOW_NS, phase_count,
             core_held ? ", core_rst_n low throughout" : "");

    start_of_run_reset();
    if (!core_held) begin
      normal_access(1'b1, ADDR_SCRATCH, 32'h5C2A_7E11, '0, "write of SCRATCH's first value");
      normal_access(1'b0, ADDR_SCRATCH, '0, 32'h5C2A_7E11, "read of SCRATCH's first value");
    end

    // ACKNOWLEDGE EDGE
    phase_label = "measure";
    timed_access("first undisturbed read of ID", ack_edge_measured);
    $display("LATE_WITHDRAW %s: undisturbed read of ID acknowledged at edge %0d, cfg_clk edge %0d ps after core_clk",
             scenario, ack_edge_measured, aligned_position_ps);
    if (core_held) begin
      check(ack_edge_measured >= 1 && ack_edge_measured <= 6,
            $sformatf("acknowledge edge %0d while the core is in reset, expected 1 to 6", ack_edge_measured));
    end else begin
      check(ack_edge_measured >= 7 && ack_edge_measured <= 9,
            $sformatf("acknowledge edge %0d, expected 7 to 9", ack_edge_measured));
    end

    // SWEEP
    if (ack_edge_measured >= 1) begin
      for (int index = 0; index < FALL_STEPS; index++) run_phase(index);
    end

    // CORE OUT OF RESET
    phase_label = "end";
    if (core_held) begin
      wait_quiet(2);
      core_rst_n = 1'b1;
      repeat (CORE_WAKE_EDGES) next_edge();
      core_held = 1'b0;
      normal_access(1'b0, ADDR_ID, '0, ID_VALUE, "read of ID after the core reset");
      normal_access(1'b0, ADDR_SCRATCH, '0, '0, "read of SCRATCH after the core reset");
    end
    finish_run();
  end

endmodule
