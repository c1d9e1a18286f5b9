// Testbench of cfg resets of two cycles that withdraw a register access just before its acknowledge.

// Set by tests/cfg_reset/withdrawn_monitor.sv where make binds it into the register port. Sign-off's
// runs build the design flat for their mutants, where no name inside it can be read, so they leave
// the monitor out and the bench takes no tally of the port's states.
package short_cfg_reset_probe;
  bit present    = 1'b0;
  bit in_request = 1'b0;  // withdrawn in REQUEST while the port saw the core reset, in this phase
  bit in_confirm = 1'b0;
endpackage

module short_cfg_reset_tb;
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
  real          core_period_ns = 0.941;
  real          core_high_ns = 0.470;
  real          core_low_ns = 0.471;
  bit           clocks_running = 1'b0;

  localparam real CFG_PERIOD_NS = 4.0;
  localparam real RESET_LOW_NS  = 8.05;       // two cfg_clk cycles and 50 ps
  localparam real LATE_NS       = 3.6;        // A2 after the edge, once the latest rise has passed
  localparam real SAMPLE_NS     = 0.05;       // monitor sample after each edge
  localparam int  FALL_EDGES    = 9;          // edges 0 to 8 of A1
  localparam int  FALL_OFFSETS  = 6;
  localparam int  RAISE_CYCLES  = 3;
  localparam int  ACK_TIMEOUT   = 100;        // cfg_clk cycles
  localparam int  SETTLE_EDGES  = 24;         // after the rise, before the settling access
  localparam int  CORE_LEADS    = 8;          // core_rst_n falls before cfg_rst_n, both_resets only
  localparam int  CORE_SETTLE_EDGES = 12;     // after core_rst_n rises, before the settling access
  localparam int  LEAD_CYCLES   = 5;          // before A1, in which the core pin can fall
  localparam logic [31:0] SCRATCH_RESET = 32'h0;  // the register map's reset value

  // Leads of 0 to 4 cfg_clk cycles, three of them off the cycle.
  function automatic real core_lead_ns(input int index);
    case (index)
      0:       return 0.0;
      1:       return 2.0;
      2:       return 4.0;
      3:       return 5.3;
      4:       return 8.0;
      5:       return 10.7;
      6:       return 12.0;
      default: return 16.0;
    endcase
  endfunction

  // The core pin moves at least 100 ps away from every core_clk edge, earlier where it is close.
  function automatic realtime off_core_edge(input realtime target);
    longint target_ps;
    longint period_ps;
    longint position_ps;
    target_ps = longint'(target * 1000.0);
    period_ps = longint'((core_high_ns + core_low_ns) * 1000.0);
    position_ps = target_ps % period_ps;
    if (position_ps < 100 || period_ps - position_ps < 100 ||
        (position_ps > longint'(core_low_ns * 1000.0) - 100 && position_ps < longint'(core_low_ns * 1000.0) + 100)) begin
      target_ps -= 200;
    end
    return real'(target_ps) / 1000.0;
  endfunction

  // Offsets 0.1 and 3.9 ns put the fall or the rise within 100 ps of an edge.
  function automatic real fall_offset_ns(input int index);
    case (index)
      0:       return 0.1;
      1:       return 0.5;
      2:       return 1.5;
      3:       return 2.5;
      4:       return 3.5;
      default: return 3.9;
    endcase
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
    longint period_ps;
    longint high_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = longint'(core_period_ns * 1000.0);
    high_ps = period_ps / 2;
    core_high_ns = real'(high_ps) / 1000.0;
    core_low_ns = real'(period_ps - high_ps) / 1000.0;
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

  // REQUESTER STATE
  bit           request_open = 1'b0;          // raised, neither acknowledged nor withdrawn
  longint       request_raise_edge = 0;       // edges before the raise
  longint       withdraw_edge = -10;          // edges before the withdrawal
  int           withdrawn_pulses = 0;
  string        pulse_phases[$];

  // CFG EDGE MONITOR
  // Sampled just after each edge. The reset window runs from the 5th edge after the pin falls to the
  // 19th after it rises, and the handshake rules are judged outside the edges from the 4th after the
  // fall to the 21st after the rise, where the reset may or may not have reached the port.
  longint       cfg_edge = 0;
  int           edges_since_fall = 0;
  int           edges_since_rise = 0;
  int           ack_low_edges = 0;
  bit           request_at_edge = 1'b0;
  bit           previous_request = 1'b0;
  logic         previous_ack = 1'b0;
  logic         previous_error = 1'b0;
  logic [31:0]  previous_rdata = '0;

  always @(negedge cfg_rst_n) begin
    edges_since_fall = 0;
    edges_since_rise = 0;
  end

  // WITHDRAWN ACCESS IN THE CORE RESET
  // The port's own state is read here for the tally alone, and every check stays at the pins.
  int           edges_since_core_rise = 1000;

  always @(core_rst_n) edges_since_core_rise = 0;

  function automatic bit in_reset_window();
    return edges_since_fall >= 5 && (cfg_rst_n !== 1'b1 || edges_since_rise <= 19);
  endfunction

  function automatic bit near_reset();
    return edges_since_fall >= 4 && (cfg_rst_n !== 1'b1 || edges_since_rise <= 21);
  endfunction

  always @(posedge cfg_clk) begin : cfg_edge_monitor
    request_at_edge = cfg_req;
    cfg_edge++;
    if (edges_since_fall < 1000) edges_since_fall++;
    if (cfg_rst_n === 1'b1 && edges_since_rise < 1000) edges_since_rise++;
    if (core_rst_n === 1'b1 && edges_since_core_rise < 1000) edges_since_core_rise++;
    #(SAMPLE_NS);

    if (in_reset_window()) begin
      check(cfg_ack === 1'b0 && cfg_error === 1'b0 && cfg_rdata === 32'h0,
            $sformatf("cfg_ack %b cfg_error %b cfg_rdata %h in the reset window (edge %0d after the fall, %0d after the rise)",
                      cfg_ack, cfg_error, cfg_rdata, edges_since_fall, edges_since_rise));
    end

    // The port samples cfg_req at the edge at which it may raise cfg_ack, so an access withdrawn in
    // the cycle before its acknowledge can show cfg_ack for one cycle, with A1's response or, where
    // the port has just seen the core reset, with cfg_error. That case is counted and printed, and
    // the requester waits for a whole cycle with cfg_ack low before its next request.
    if (cfg_ack === 1'b1 && previous_ack === 1'b0 && !(request_open && cfg_edge - request_raise_edge >= 2)) begin
      if (!request_open && cfg_edge == withdraw_edge + 1) begin
        withdrawn_pulses++;
        pulse_phases.push_back(phase_label);
        check((cfg_rdata === ID_VALUE && cfg_error === 1'b0) || (cfg_rdata === 32'h0 && cfg_error === 1'b1 && scenario == "both_resets"),
              $sformatf("cfg_ack after the withdrawal with cfg_rdata %h cfg_error %b, not A1's response", cfg_rdata, cfg_error));
      end else begin
        check(1'b0, $sformatf("cfg_ack rose with cfg_rdata %h cfg_error %b, no request open since the edge before (%0d edges after the fall)",
                              cfg_rdata, cfg_error, edges_since_fall));
      end
    end

    if (!near_reset() && edges_since_fall > 0) begin
      if (cfg_ack === 1'b0 && previous_ack === 1'b1) begin
        check(!previous_request, "cfg_ack fell although the edge before sampled cfg_req high");
      end
      if (cfg_ack === 1'b1 && previous_ack === 1'b1) begin
        check(cfg_rdata === previous_rdata && cfg_error === previous_error,
              $sformatf("cfg_rdata %h cfg_error %b changed to %h %b while cfg_ack was high",
                        previous_rdata, previous_error, cfg_rdata, cfg_error));
      end
    end
    if (edges_since_fall > 4 && !in_reset_window()) begin
      check(!$isunknown({cfg_ack, cfg_error, cfg_rdata}), "cfg outputs unknown after the reset");
    end

    ack_low_edges = cfg_ack === 1'b0 ? ack_low_edges + 1 : 0;
    previous_request = request_at_edge;
    previous_ack = cfg_ack;
    previous_error = cfg_error;
    previous_rdata = cfg_rdata;
  end

  // RUN END
  int           phases_run = 0;
  int           phases_caught = 0;
  int           phases_acknowledged = 0;
  int           phases_failed = 0;
  int           raises_postponed = 0;
  int           raises_in_reset = 0;          // A2 raised while cfg_rst_n was low
  int           caught_by_edge[FALL_EDGES];
  int           failed_by_edge[FALL_EDGES];
  int           pulses_by_edge[FALL_EDGES];
  int           a2_edges_min = 1000;
  int           a2_edges_max = 0;
  int           a2_refused = 0;               // A2 ended with cfg_error while the port saw the core reset
  int           phases_request_withdrawn = 0;
  int           phases_confirm_withdrawn = 0;
  int           phase_count = 0;
  int           phases_per_edge = 0;
  string        failed_phases[$];

  task automatic print_summary();
    $display("CFG_RESET %s: %0d phases run, %0d caught A1 in flight, %0d found cfg_ack already high at the fall",
             scenario, phases_run, phases_caught, phases_acknowledged);
    $display("CFG_RESET %s: A2 raised %0d times while cfg_rst_n was low, %0d raises postponed while cfg_ack was high",
             scenario, raises_in_reset, raises_postponed);
    $display("CFG_RESET %s: A2 acknowledged %0d to %0d cfg_clk edges after cfg_rst_n rose", scenario, a2_edges_min,
             a2_edges_max);
    $display("CFG_RESET %s: %0d one-cycle acknowledges at the first edge after a withdrawal, carrying A1's response",
             scenario, withdrawn_pulses);
    if (scenario == "both_resets" && short_cfg_reset_probe::present) begin
      $display("CFG_RESET %s: core reset seen with the request withdrawn in %0d phases in REQUEST, %0d in CONFIRM",
               scenario, phases_request_withdrawn, phases_confirm_withdrawn);
    end else if (scenario == "both_resets") begin
      $display("CFG_RESET %s: the register port's states are not watched in this run", scenario);
    end
    if (scenario == "both_resets") begin
      $display("CFG_RESET %s: A2 ended with cfg_error in %0d phases", scenario, a2_refused);
    end
    for (int edge_index = 0; edge_index < FALL_EDGES; edge_index++) begin
      $display("CFG_RESET %s: fall after edge %0d: %0d of %0d caught, %0d withdrawal acknowledges, %0d failed",
               scenario, edge_index, caught_by_edge[edge_index], phases_per_edge,
               pulses_by_edge[edge_index], failed_by_edge[edge_index]);
    end
    foreach (failed_phases[index]) begin
      if (index < 40) $display("CFG_RESET %s: failed phase %s", scenario, failed_phases[index]);
    end
    $display("CFG_RESET %s: %0d checks passed, %0d failed, %0d phases failed", scenario, checks_passed,
             checks_failed, phases_failed);
  endtask

  task automatic finish_run();
    check(phases_caught > 0, "no phase caught A1 in flight");
    if (scenario == "early_request") check(raises_in_reset > 0, "no A2 raised while cfg_rst_n was low");
    if (scenario == "both_resets" && short_cfg_reset_probe::present) begin
      check(phases_request_withdrawn > 0, "no phase let the port see the core reset in REQUEST with the request withdrawn");
      check(phases_confirm_withdrawn > 0, "no phase let the port see the core reset in CONFIRM with the request withdrawn");
    end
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

  initial begin : watchdog
    wait (phase_count > 0);
    #(phase_count * 1000.0 + 20000.0);
    hang("the run did not end in time");
  end

  // HANDSHAKE
  task automatic raise_request(input bit write, input logic [15:0] address, input logic [31:0] data);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    request_raise_edge = cfg_edge;
    request_open = 1'b1;
  endtask

  // Polled at falling edges. The edge count starts at 0 with the first edge that samples the request.
  task automatic await_acknowledge(input string what, output logic [31:0] rdata, output logic error,
                                   output int ack_edge);
    int waited;
    waited = 0;
    while (1) begin
      @(negedge cfg_clk);
      waited++;
      if (cfg_ack === 1'b1 && cfg_edge > request_raise_edge) break;
      if (waited > ACK_TIMEOUT) hang($sformatf("%s not acknowledged within %0d cfg_clk cycles", what, ACK_TIMEOUT));
    end
    rdata = cfg_rdata;
    error = cfg_error;
    ack_edge = int'(cfg_edge - request_raise_edge) - 1;
    request_open = 1'b0;
  endtask

  task automatic release_request(input string what);
    int waited;
    cfg_req = 1'b0;
    waited = 0;
    while (1) begin
      @(negedge cfg_clk);
      waited++;
      if (cfg_ack === 1'b0) break;
      if (waited > ACK_TIMEOUT) hang($sformatf("cfg_ack still high %0d cycles after %s ended", waited, what));
    end
    check(waited == 2, $sformatf("cfg_ack fell %0d edges after %s lowered cfg_req, expected 2", waited, what));
  endtask

  // The next access starts only after a whole cycle with cfg_ack low.
  task automatic wait_ack_low();
    int waited;
    waited = 0;
    while (cfg_ack !== 1'b0 || ack_low_edges < 2) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_TIMEOUT) hang("cfg_ack high before an access");
    end
  endtask

  task automatic normal_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic        error;
    int          ack_edge;
    wait_ack_low();
    @(negedge cfg_clk);
    raise_request(write, address, data);
    await_acknowledge(what, rdata, error, ack_edge);
    check(error === 1'b0 && rdata === expected,
          $sformatf("%s returned cfg_rdata %h cfg_error %b, expected %h and 0", what, rdata, error, expected));
    check(ack_edge >= 7 && ack_edge <= 9,
          $sformatf("%s acknowledged at edge %0d after the request was sampled, expected 7 to 9", what, ack_edge));
    release_request(what);
  endtask

  // RESETS
  task automatic start_of_run_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_high_ns * 0.4);
    core_rst_n = 1'b1;
    wait (edges_since_rise >= SETTLE_EDGES);
  endtask

  // PHASE
  // A1 reads ID. cfg_rst_n falls at offset_ns after A1's edge fall_edge and the requester withdraws
  // A1 at the fall. A2 reads or writes SCRATCH in the raise_cycle-th cycle in which cfg_rst_n is high
  // and cfg_ack low, or for early_request raise_cycle cycles after the fall, while the pin is low.
  // For both_resets, core_rst_n also falls lead_ns before cfg_rst_n, and A2 reads SCRATCH.
  logic [31:0]  scratch_value;

  // The long pulse keeps the core reset on until the port leaves the cfg reset, so A2 can meet it.
  function automatic real core_low_ns_of(input int index);
    case (index % 4)
      0:       return 20.0;
      1:       return 30.0;
      2:       return 40.0;
      default: return 80.0;
    endcase
  endfunction

  task automatic run_phase(input int fall_edge, input int offset_index, input int raise_cycle, input int lead_index);
    real         offset_ns;
    real         lead_ns;
    real         core_pulse_ns;
    realtime     core_fall_time;
    realtime     fall_time;
    longint      rise_edge;
    bit          caught;
    bit          write;
    bit          both;
    logic [31:0] written;
    logic [31:0] rdata;
    logic        error;
    int          ack_edge;

    offset_ns = fall_offset_ns(offset_index);
    both = scenario == "both_resets";
    lead_ns = core_lead_ns(lead_index);
    core_pulse_ns = core_low_ns_of(lead_index + offset_index);
    phase_label = $sformatf("fall %0.1f ns after A1's edge %0d, A2 in cycle %0d", offset_ns, fall_edge, raise_cycle);
    if (both) begin
      phase_label = {phase_label, $sformatf(", core_rst_n low %0.1f ns earlier for %0.0f ns", lead_ns, core_pulse_ns)};
    end
    phase_failed = 1'b0;
    short_cfg_reset_probe::in_request = 1'b0;
    short_cfg_reset_probe::in_confirm = 1'b0;
    write = scenario == "write";
    written = 32'hA7E0_0000 | 32'(phases_run);

    // A1 AND THE FALL
    wait_ack_low();
    @(negedge cfg_clk);

    // A1 starts LEAD_CYCLES later, so that the core pin can fall before A1 is raised.
    if (both) begin
      core_fall_time = off_core_edge($realtime + CFG_PERIOD_NS * (LEAD_CYCLES + fall_edge + 0.5) + offset_ns - lead_ns);
      fork
        begin
          #(core_fall_time - $realtime);
          core_rst_n = 1'b0;
          #(off_core_edge(core_fall_time + core_pulse_ns) - $realtime);
          core_rst_n = 1'b1;
        end
      join_none
      repeat (LEAD_CYCLES) @(negedge cfg_clk);
    end
    raise_request(1'b0, ADDR_ID, '0);
    @(posedge cfg_clk);
    repeat (fall_edge) @(posedge cfg_clk);
    #(offset_ns);
    fall_time = $realtime;
    caught = cfg_ack !== 1'b1;
    if (!caught) begin
      check((cfg_rdata === ID_VALUE && cfg_error === 1'b0) || (both && cfg_rdata === 32'h0 && cfg_error === 1'b1),
            $sformatf("A1 acknowledged before the fall with cfg_rdata %h cfg_error %b", cfg_rdata, cfg_error));
    end
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    request_open = 1'b0;
    withdraw_edge = cfg_edge;

    // PULSE AND A2
    fork
      begin
        #(RESET_LOW_NS);
        cfg_rst_n = 1'b1;
        rise_edge = cfg_edge;
      end
      if (!caught) begin
        repeat (2) @(posedge cfg_clk);
        #(SAMPLE_NS);
        check(cfg_ack === 1'b0, "A1's cfg_ack still high at the 2nd edge after cfg_req fell");
      end
      if (scenario == "early_request") begin
        #(fall_time + CFG_PERIOD_NS * raise_cycle - $realtime);
        while (cfg_ack !== 1'b0 || ack_low_edges < 2) begin
          raises_postponed++;
          #(CFG_PERIOD_NS);
        end
        if (cfg_rst_n !== 1'b1) raises_in_reset++;
        raise_request(1'b0, ADDR_SCRATCH, '0);
      end else begin
        int cycles;
        int waited;
        cycles = 0;
        waited = 0;
        while (cycles < raise_cycle) begin
          @(posedge cfg_clk);
          #(LATE_NS);
          waited++;
          if (cfg_rst_n === 1'b1 && cfg_ack === 1'b0 && ack_low_edges >= 2) cycles++;
          if (waited > ACK_TIMEOUT) hang("cfg_ack never low after the reset");
        end
        raise_request(write, ADDR_SCRATCH, written);
      end
    join

    await_acknowledge("A2", rdata, error, ack_edge);
    if (write) begin
      check(error === 1'b0 && rdata === 32'h0,
            $sformatf("A2, a write of %h to SCRATCH, returned cfg_rdata %h cfg_error %b at its edge %0d, expected 0 and 0",
                      written, rdata, error, ack_edge));
    end else if (both) begin
      // The core reset has cleared SCRATCH before A2 is raised.
      check((error === 1'b0 && rdata === SCRATCH_RESET) || (error === 1'b1 && rdata === 32'h0),
            $sformatf("A2, a read of SCRATCH, returned cfg_rdata %h cfg_error %b at its edge %0d, expected %h and 0, or 0 and 1%s",
                      rdata, error, ack_edge, SCRATCH_RESET,
                      rdata === ID_VALUE ? " (ID's value)" : rdata === scratch_value ? " (the value before the reset)" : ""));
      if (error === 1'b1) a2_refused++;
    end else begin
      check(error === 1'b0 && rdata === scratch_value,
            $sformatf("A2, a read of SCRATCH, returned cfg_rdata %h cfg_error %b at its edge %0d, expected %h and 0%s",
                      rdata, error, ack_edge, scratch_value, rdata === ID_VALUE ? " (ID's value)" : ""));
    end
    // The cfg side runs from the 20th edge after the rise, so no earlier acknowledge can be A2's.
    check(cfg_edge - rise_edge >= 20,
          $sformatf("A2 acknowledged %0d edges after cfg_rst_n rose, before the cfg side left the reset",
                    cfg_edge - rise_edge));
    if (cfg_edge - rise_edge < a2_edges_min) a2_edges_min = int'(cfg_edge - rise_edge);
    if (cfg_edge - rise_edge > a2_edges_max) a2_edges_max = int'(cfg_edge - rise_edge);
    release_request("A2");

    // SETTLE
    wait (edges_since_rise >= SETTLE_EDGES && (!both || (core_rst_n === 1'b1 && edges_since_core_rise >= CORE_SETTLE_EDGES)));
    if (write) begin
      normal_access(1'b0, ADDR_SCRATCH, '0, written, "read of SCRATCH after A2's write");
      scratch_value = written;
    end else if (both) begin
      normal_access(1'b0, ADDR_SCRATCH, '0, SCRATCH_RESET, "read of SCRATCH after both resets");
      scratch_value = 32'hB07E_0000 | 32'(phases_run);
      normal_access(1'b1, ADDR_SCRATCH, scratch_value, 32'h0, "write of SCRATCH after both resets");
    end else begin
      normal_access(1'b0, ADDR_ID, '0, ID_VALUE, "read of ID after A2");
    end
    repeat (3) @(negedge cfg_clk);

    // TALLY
    phases_run++;
    if (caught) begin
      phases_caught++;
      caught_by_edge[fall_edge]++;
    end else begin
      phases_acknowledged++;
    end
    if (pulse_phases.size() > 0 && pulse_phases[$] == phase_label) pulses_by_edge[fall_edge]++;
    if (short_cfg_reset_probe::in_request) phases_request_withdrawn++;
    if (short_cfg_reset_probe::in_confirm) phases_confirm_withdrawn++;
    if (phase_failed) begin
      phases_failed++;
      failed_by_edge[fall_edge]++;
      failed_phases.push_back(phase_label);
    end
  endtask

  // MAIN
  initial begin : main
    int leads;
    int raise_cycles;
    void'($value$plusargs("scenario=%s", scenario));
    wait (clocks_running);

    // Both resets sweep the core pin's lead in place of A2's cycle, which is always the first.
    leads = scenario == "both_resets" ? CORE_LEADS : 1;
    raise_cycles = scenario == "both_resets" ? 1 : RAISE_CYCLES;
    phases_per_edge = FALL_OFFSETS * raise_cycles * leads;
    phase_count = FALL_EDGES * phases_per_edge;
    $display("CFG_RESET %s: core_clk %0.3f ns, cfg_clk %0.1f ns, cfg_rst_n low for %0.2f ns, %0d phases",
             scenario, core_high_ns + core_low_ns, CFG_PERIOD_NS, RESET_LOW_NS, phase_count);
    if (scenario != "read" && scenario != "write" && scenario != "early_request" && scenario != "both_resets") begin
      $display("BENCH FAIL unknown scenario '%s', expected +scenario=read, write, early_request or both_resets", scenario);
      $fatal(1, "unknown scenario");
    end

    start_of_run_reset();
    scratch_value = 32'h5C2A_7E11;
    normal_access(1'b1, ADDR_SCRATCH, scratch_value, 32'h0, "write of SCRATCH's known value");
    normal_access(1'b0, ADDR_SCRATCH, '0, scratch_value, "read of SCRATCH's known value");

    phase_label = "sweep";
    for (int raise_cycle = 1; raise_cycle <= raise_cycles; raise_cycle++) begin
      for (int fall_edge = 0; fall_edge < FALL_EDGES; fall_edge++) begin
        for (int offset_index = 0; offset_index < FALL_OFFSETS; offset_index++) begin
          for (int lead_index = 0; lead_index < leads; lead_index++) begin
            run_phase(fall_edge, offset_index, raise_cycle, lead_index);
          end
        end
      end
    end

    phase_label = "end";
    normal_access(1'b0, ADDR_SCRATCH, '0, scratch_value, "read of SCRATCH at the end");
    foreach (pulse_phases[index]) begin
      if (index < 12) $display("CFG_RESET %s: acknowledge after the withdrawal in phase %s", scenario, pulse_phases[index]);
    end
    finish_run();
  end

endmodule
