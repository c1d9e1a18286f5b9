// Testbench of the root clock gate while the engine is idle.
module idle_wake_tb;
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
  string        test_name = "";
  real          core_period_ns = 0.941;
  real          cfg_period_ns = 4.0;
  real          core_high_ns = 0.470;
  real          core_low_ns = 0.471;
  bit           clocks_running = 1'b0;
  longint       watchdog_cycles = 60000;

  // GATE FIGURES
  // An access on an idle core. The request level passes the request synchronizer (two edges) and
  // the enable register (one edge), both on the free clock, so the first gated edge is the fourth
  // core edge after the level rises. At gated edges 1 to 3 the register file decodes, executes and
  // raises the acknowledge. The register port sees it after up to one cfg_clk period and two
  // synchronizer stages and drops the request at its next edge, so the first core edge after the
  // fall is gated edge 3 + k, with 2 Tcfg < k Tcore <= 3 Tcfg + Tcore. The synchronized request is
  // low after the next edge, the register file returns to IDLE at the one after, and the hold-over
  // of 16 starts at the first edge without a wake term. An access alone thus gives k + 22 gated
  // edges, 31 to 35 at 941 ps and 4 ns.
  localparam int HOLD_CYCLES = 16;
  int           access_edges_min;
  int           access_edges_max;

  // The core reset ends at the 19th edge after core_rst_n rises (20th if the rise is close to an
  // edge), and the gate is forced open until then. The enable register, set by the reset, opens it
  // for the next edge. The hold-over, loaded while the reset is asserted, runs from the edge after,
  // so the last gated edge is the 37th (38th).
  localparam int RESET_END_EDGE = 19;
  localparam int STARTUP_EDGES_MIN = RESET_END_EDGE + 2 + HOLD_CYCLES;
  localparam int STARTUP_EDGES_MAX = STARTUP_EDGES_MIN + 1;

  // CHECK TALLY
  int           checks_passed = 0;
  int           checks_failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      checks_passed++;
      return;
    end
    checks_failed++;
    if (checks_failed <= 40) begin
      $display("IDLE_WAKE FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("IDLE_WAKE %s: %s", test_name, message);
  endfunction

  // ROOT GATE EDGES
  // Counted by the monitor bound into the gate's cell.
  int           root_gates_found = 0;
  string        root_gate_path = "";
  longint       root_edges = 0;
  longint       root_clock_edges = 0;
  longint       root_unknown = 0;
  bit           root_armed = 1'b0;

  function automatic void root_gate_found(input string path);
    root_gates_found++;
    root_gate_path = path;
  endfunction

  function automatic void root_gated_edge();
    root_edges++;
  endfunction

  function automatic void root_clock_edge();
    root_clock_edges++;
  endfunction

  function automatic void root_gate_unknown();
    if (root_armed) begin
      root_unknown++;
    end
  endfunction

  // CLOCKS
  initial begin : core_clock_source
    longint period_ps;
    longint high_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = longint'(core_period_ns * 1000.0 + 0.5);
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
      #(cfg_period_ns / 2.0) cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
    end
  end

  longint       core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
  end

  initial begin : watchdog
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      if (core_cycle > watchdog_cycles) begin
        check(1'b0, $sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  // CASES
  logic [139:0] input_lines [0:INPUT_LINES-1];
  logic [67:0]  output_lines [0:OUTPUT_LINES-1];
  string        case_names[$];

  input_beat_t    stream_queue[$];
  expected_beat_t expected_queue[$];

  task automatic load_case(input string name);
    int case_id;
    int beats;
    int report_beats;
    input_beat_t beat;
    expected_beat_t expected;
    case_id = case_names.size();
    case_names.push_back(name);

    foreach (input_lines[line]) input_lines[line] = '0;
    foreach (output_lines[line]) output_lines[line] = '0;
    $readmemh({"tests/cases/", name, ".in.hex"}, input_lines);
    $readmemh({"tests/cases/", name, ".out.hex"}, output_lines);

    beats = 0;
    for (int line = 0; line < INPUT_LINES; line++) begin
      if (input_lines[line][138] !== 1'b1) break;
      beat.last = input_lines[line][137];
      beat.kind = input_lines[line][136];
      beat.group = input_lines[line][135:128];
      beat.data = input_lines[line][127:0];
      beat.case_id = 16'(case_id);
      stream_queue.push_back(beat);
      beats++;
    end

    report_beats = 0;
    for (int line = 0; line < OUTPUT_LINES; line++) begin
      if (output_lines[line][65] !== 1'b1) break;
      expected.data = output_lines[line][63:0];
      expected.last = output_lines[line][64];
      expected.first = (line % 2 == 0);
      expected.case_id = 16'(case_id);
      expected.report = 16'(line / 2);
      expected_queue.push_back(expected);
      report_beats++;
    end

    check(beats > 0 && report_beats > 0 && report_beats % 2 == 0,
          $sformatf("case %s: %0d input beats and %0d report beats read", name, beats, report_beats));
  endtask

  // LINKS
  // Beats are driven and outputs read at the falling edge, so every transfer is decided before the
  // rising edge. rpt_ready stays high.
  bit             link_hold = 1'b0;                  // no offer, and report beats ignored, around a core reset
  bit             offer_at_close = 1'b0;             // hold the next input until the root gate stops
  bit             gate_was_open = 1'b0;
  longint         edges_at_last_step = 0;
  bit             est_presenting = 1'b0;
  input_beat_t    est_current;
  longint         beats_accepted = 0;
  int             sequence_count = 0;
  longint         reports_received = 0;
  logic [63:0]    pending_beat0 = '0;
  bit             beat0_matched = 1'b0;
  logic [63:0]    last_beat0 = '0;
  logic [63:0]    last_beat1 = '0;

  function automatic void take_report_beat();
    expected_beat_t expected;
    logic [63:0] expected_data;
    bit matched;
    if (expected_queue.size() == 0) begin
      check(1'b0, $sformatf("unexpected report beat %h (rpt_last %b)", rpt_data, rpt_last));
      return;
    end
    expected = expected_queue.pop_front();
    expected_data = expected.data;
    if (expected.first) begin
      expected_data[55:48] = 8'(sequence_count);
    end
    matched = rpt_data === expected_data && rpt_last === expected.last;
    check(matched, $sformatf("case %s report %0d beat %0d: expected %h last %b, seen %h last %b:%s",
                             case_names[expected.case_id], expected.report, expected.first ? 0 : 1, expected_data,
                             expected.last, rpt_data, rpt_last,
                             field_difference(expected_data, rpt_data, expected.first)));
    if (expected.first) begin
      pending_beat0 = rpt_data;
      beat0_matched = matched;
      return;
    end
    last_beat0 = pending_beat0;
    last_beat1 = rpt_data;
    note($sformatf("report %0d %s the model's, case %s: %s", reports_received,
                   beat0_matched && matched ? "equals" : "differs from", case_names[expected.case_id],
                   describe_report(pending_beat0, rpt_data)));
    sequence_count++;
    reports_received++;
  endfunction

  localparam int CLOSE_TIMEOUT = 5000;
  int             offer_waited = 0;

  always @(negedge core_clk) begin : link_step
    bit gated_now;

    gated_now = root_edges != edges_at_last_step;
    edges_at_last_step = root_edges;
    if (offer_at_close && gate_was_open && !gated_now) begin
      offer_at_close = 1'b0;
      note($sformatf("next input offered in the first cycle after the gate stopped (cycle %0d)", core_cycle));
    end else if (offer_at_close && offer_waited >= CLOSE_TIMEOUT) begin
      offer_at_close = 1'b0;
      check(1'b0, $sformatf("the gate did not stop within %0d cycles, next input offered anyway", CLOSE_TIMEOUT));
    end
    offer_waited = offer_at_close ? offer_waited + 1 : 0;
    gate_was_open = gated_now;

    if (rpt_valid === 1'b1 && !link_hold) begin
      take_report_beat();
    end

    if (link_hold || offer_at_close) begin
      est_presenting = 1'b0;
    end else if (!est_presenting && stream_queue.size() > 0) begin
      est_current = stream_queue.pop_front();
      est_presenting = 1'b1;
    end
    est_valid = est_presenting;
    if (est_presenting) begin
      est_data = est_current.data;
      est_kind = est_current.kind;
      est_group = est_current.group;
      est_last = est_current.last;
    end
    if (est_presenting && est_ready === 1'b1) begin
      est_presenting = 1'b0;
      beats_accepted++;
    end
  end

  function automatic bit link_idle();
    return stream_queue.size() == 0 && !est_presenting && expected_queue.size() == 0;
  endfunction

  task automatic wait_reports(input longint timeout_cycles, input string what);
    longint start;
    start = core_cycle;
    while (!link_idle() && core_cycle - start < timeout_cycles) begin
      @(negedge core_clk);
    end
    check(link_idle(), $sformatf("%s: %0d input beats and %0d report beats outstanding after %0d cycles",
                                 what, stream_queue.size() + int'(est_presenting), expected_queue.size(),
                                 timeout_cycles));
  endtask

  function automatic void clear_link_state();
    stream_queue.delete();
    expected_queue.delete();
    est_presenting = 1'b0;
    sequence_count = 0;
  endfunction

  // GATE WATCH
  // Edges are read at the falling edge of core_clk, after the rising edge that moved them.
  task automatic expect_closed(input int cycles, input string what);
    longint start_edges;
    longint clock_before;
    @(negedge core_clk);
    start_edges = root_edges;
    clock_before = root_clock_edges;
    repeat (cycles) @(negedge core_clk);
    check(root_edges == start_edges && root_clock_edges - clock_before == cycles,
          $sformatf("%s: %0d gated edges in %0d idle cycles, expected none", what, root_edges - start_edges, cycles));
  endtask

  // Waits for the gate to stay shut for longer than the hold-over, and gives the cycles up to its last
  // gated edge, or -1.
  task automatic wait_closed(input int timeout_cycles, input string what, output int open_cycles);
    int quiet;
    int waited;
    longint start_edges;
    quiet = 0;
    waited = 0;
    @(negedge core_clk);
    start_edges = root_edges;
    while (quiet < HOLD_CYCLES + 4 && waited < timeout_cycles) begin
      @(negedge core_clk);
      waited++;
      quiet = (root_edges == start_edges) ? quiet + 1 : 0;
      start_edges = root_edges;
    end
    open_cycles = quiet >= HOLD_CYCLES + 4 ? waited - quiet : -1;
    check(quiet >= HOLD_CYCLES + 4, $sformatf("%s: the root gate still clocks after %0d cycles", what, waited));
  endtask

  // Counts the gated edges from the rise of core_rst_n until the gate has stopped.
  task automatic expect_startup(input string what);
    longint start_edges;
    longint edges;
    @(negedge core_clk);
    start_edges = root_edges;
    repeat (STARTUP_EDGES_MAX + 40) @(negedge core_clk);
    edges = root_edges - start_edges;
    check(edges >= STARTUP_EDGES_MIN && edges <= STARTUP_EDGES_MAX,
          $sformatf("%s: %0d gated edges after core_rst_n rose, expected %0d to %0d (reset, first edge out of it and a hold-over of %0d)",
                    what, edges, STARTUP_EDGES_MIN, STARTUP_EDGES_MAX, HOLD_CYCLES));
    note($sformatf("%s: %0d gated edges after core_rst_n rose", what, edges));
  endtask

  // REGISTER ACCESS
  // A four-phase access with a time-out, so that a register file stuck in its start-up state is seen.
  localparam int ACK_TIMEOUT = 64;

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error, output bit completed);
    int waited;
    rdata = 'x;
    error = 1'bx;
    completed = 1'b0;

    @(negedge cfg_clk);
    check(cfg_ack === 1'b0, $sformatf("cfg_ack %b before an access to %h", cfg_ack, address));
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      check(1'b0, $sformatf("%s of %h not acknowledged within %0d cfg_clk cycles", write ? "write" : "read",
                            address, ACK_TIMEOUT));
      cfg_req = 1'b0;
      return;
    end
    rdata = cfg_rdata;
    error = cfg_error;
    cfg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    check(cfg_ack === 1'b0, $sformatf("cfg_ack still high %0d cycles after the access to %h", waited, address));
    completed = cfg_ack === 1'b0;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    logic error;
    bit completed;
    cfg_access(1'b0, address, '0, value, error, completed);
    check(completed && error === 1'b0 && !$isunknown(value),
          $sformatf("read of %h: completed %b cfg_error %b data %h", address, completed, error, value));
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    bit completed;
    cfg_access(1'b1, address, value, rdata, error, completed);
    check(completed && error === 1'b0 && rdata === 32'h0,
          $sformatf("write of %h to %h: completed %b cfg_error %b data %h", value, address, completed, error, rdata));
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    check(value === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // An access alone on an idle core, with the gated edges it causes.
  task automatic idle_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input logic [31:0] expected, input string what);
    longint start_edges;
    longint edges;
    logic [31:0] value;
    expect_closed(200, {what, ": idle before"});
    start_edges = root_edges;
    if (write) begin
      register_write(address, data);
    end else begin
      register_read(address, value);
      check(value === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
    repeat (HOLD_CYCLES + 24) @(negedge core_clk);
    edges = root_edges - start_edges;
    check(edges >= access_edges_min && edges <= access_edges_max,
          $sformatf("%s: %0d gated edges for the access, expected %0d to %0d", what, edges, access_edges_min,
                    access_edges_max));
    note($sformatf("%s woke the core for %0d gated edges (bound %0d to %0d)", what, edges, access_edges_min,
                   access_edges_max));
    expect_closed(300, {what, ": idle after the hold-over"});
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
    root_armed = 1'b1;
    expect_startup("start of run");
    repeat (8) @(posedge cfg_clk);
  endtask

  // core_rst_n falls inside the low phase, so that the reset reaches the registers at the 4th edge.
  task automatic core_reset_assert();
    @(negedge core_clk);
    #(core_low_ns * 0.4);
    core_rst_n = 1'b0;
    link_hold = 1'b1;
    repeat (5) @(posedge core_clk);
    clear_link_state();
    link_hold = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(core_high_ns * 0.4);
    core_rst_n = 1'b1;
  endtask

  // The first access after a core reset may end with cfg_error and no effect while the register port
  // still sees the reset, or normally with its effect. It never hangs and never returns stale data.
  task automatic first_access(input int kind, input logic [31:0] value, input logic [31:0] stale,
                              input string what);
    logic [31:0] rdata;
    logic error;
    bit completed;
    bit write;
    logic [15:0] address;
    write = kind == 0;
    address = kind == 2 ? ADDR_ID : ADDR_SCRATCH;
    cfg_access(write, address, value, rdata, error, completed);
    check(completed && !$isunknown(error),
          $sformatf("%s: first %s of %h completed %b cfg_error %b", what, write ? "write" : "read", address,
                    completed, error));
    if (!completed) begin
      return;
    end
    if (error === 1'b1 || write) begin
      check(rdata === 32'h0, $sformatf("%s: access with cfg_error %b returned %h", what, error, rdata));
    end else if (kind == 1) begin
      check(rdata === 32'h0, $sformatf("%s: SCRATCH reads %h after the reset, stale value %h", what, rdata, stale));
    end else begin
      check(rdata === ID_VALUE, $sformatf("%s: ID reads %h", what, rdata));
    end
    register_expect(ADDR_SCRATCH, (write && error === 1'b0) ? value : 32'h0,
                    $sformatf("%s: SCRATCH after a first access that ended with cfg_error %b", what, error));
    register_expect(ADDR_ID, ID_VALUE, {what, ": ID"});
  endtask

  // RUN END
  task automatic finish_run();
    check(root_gates_found == 1,
          $sformatf("%0d clock gate cells named after u_root_gate found, expected 1", root_gates_found));
    check(root_unknown == 0, $sformatf("root gated clock unknown at %0d edges after the first reset", root_unknown));
    note($sformatf("%0d checks passed, %0d failed, %0d gated and %0d free core_clk edges at %s",
                   checks_passed, checks_failed, root_edges, root_clock_edges, root_gate_path));
    if (checks_failed == 0 && checks_passed > 1) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", checks_failed);
    end
  endtask

  // TEST: ACCESSES WHILE IDLE
  localparam logic [31:0] CONFIG_VALUE = 32'd3;   // MAC_LANES of the release

  task automatic run_idle_access();
    longint start_edges;
    longint edges;
    int waited;
    logic [31:0] value;

    idle_access(1'b0, ADDR_ID, '0, ID_VALUE, "read of ID");
    idle_access(1'b1, ADDR_SCRATCH, 32'hC10C_6A7E, '0, "write of SCRATCH");
    idle_access(1'b0, ADDR_SCRATCH, '0, 32'hC10C_6A7E, "read of SCRATCH");
    idle_access(1'b1, ADDR_CONTROL, 32'h0, '0, "write of CONTROL");
    idle_access(1'b0, ADDR_CONTROL, '0, 32'h0, "read of CONTROL");
    idle_access(1'b1, ADDR_CONTROL, 32'h1, '0, "second write of CONTROL");
    idle_access(1'b0, ADDR_STATUS, '0, 32'h0, "read of STATUS");
    idle_access(1'b0, ADDR_CONFIG, '0, CONFIG_VALUE, "read of CONFIG");

    // BACK TO BACK
    // The register port's confirm cycles and the return of the handshake outlast the hold-over, so
    // each access of a quick sequence still wakes the core on its own.
    expect_closed(200, "idle before accesses back to back");
    start_edges = root_edges;
    register_write(ADDR_SCRATCH, 32'h5EC0_4D00);
    register_expect(ADDR_SCRATCH, 32'h5EC0_4D00, "SCRATCH read back to back");
    register_expect(ADDR_ID, ID_VALUE, "ID read back to back");
    wait_closed(200, "after accesses back to back", waited);
    edges = root_edges - start_edges;
    check(edges >= 3 * access_edges_min && edges <= 3 * access_edges_max,
          $sformatf("three accesses back to back: %0d gated edges, expected %0d to %0d", edges, 3 * access_edges_min,
                    3 * access_edges_max));
    note($sformatf("three accesses back to back woke the core for %0d gated edges", edges));
    expect_closed(300, "idle after accesses back to back");

    register_read(ADDR_SCRATCH, value);
    check(value === 32'h5EC0_4D00, $sformatf("SCRATCH reads %h at the end", value));
  endtask

  // TEST: SECOND INPUT AFTER AN IDLE STRETCH
  localparam int IDLE_STRETCH_CYCLES = 10000;

  task automatic run_second_input();
    int waited;

    expect_closed(500, "idle before the first input");
    load_case("random_4");
    wait_reports(100000, "first input");
    wait_closed(CLOSE_TIMEOUT, "after the first report", waited);
    if (waited >= 0) begin
      note($sformatf("last gated edge %0d cycles after the first report", waited));
    end

    expect_closed(IDLE_STRETCH_CYCLES, "idle stretch between the inputs");
    note($sformatf("idle stretch of %0d cycles (%0.1f ns) checked before the second input", IDLE_STRETCH_CYCLES,
                   IDLE_STRETCH_CYCLES * core_period_ns));
    load_case("rank1");
    wait_reports(100000, "second input");
    check(reports_received == 2, $sformatf("%0d reports after the second input", reports_received));

    // INPUT AS THE GATE STOPS
    offer_at_close = 1'b1;
    load_case("tiny");
    wait_reports(100000, "input offered as the gate stops");
    check(reports_received == 3, $sformatf("%0d reports after the third input", reports_received));
    wait_closed(CLOSE_TIMEOUT, "after the third report", waited);
    expect_closed(300, "idle after the third report");

    register_expect(ADDR_REPORT_COUNT, 32'd3, "REPORT_COUNT");
    register_expect(ADDR_LAST_REPORT_0, last_beat0[31:0], "LAST_REPORT_0");
    register_expect(ADDR_LAST_REPORT_1, last_beat0[63:32], "LAST_REPORT_1");
    register_expect(ADDR_LAST_REPORT_2, last_beat1[31:0], "LAST_REPORT_2");
    register_expect(ADDR_LAST_REPORT_3, last_beat1[63:32], "LAST_REPORT_3");
  endtask

  // TEST: RESET AND SCAN_EN WHILE IDLE
  localparam int RESET_HOLD_CYCLES = 40;
  localparam int SCAN_CYCLES = 40;

  task automatic run_reset_wake();
    longint start_edges;
    longint clock_before;
    int first_gated;
    int waited;

    register_write(ADDR_SCRATCH, 32'h0DD5_CA11);
    wait_closed(200, "after the write before the reset", waited);
    expect_closed(300, "idle before the core reset");

    // CORE RESET
    // The reset reaches the registers at the 4th edge after the fall, and the gate is open from then
    // until the pin rises.
    @(negedge core_clk);
    #(core_low_ns * 0.4);
    core_rst_n = 1'b0;
    first_gated = 0;
    start_edges = root_edges;
    for (int edge_index = 1; edge_index <= RESET_HOLD_CYCLES; edge_index++) begin
      @(negedge core_clk);
      if (root_edges != start_edges && first_gated == 0) begin
        first_gated = edge_index;
      end
      if (edge_index == 5) begin
        start_edges = root_edges;
        clock_before = root_clock_edges;
      end
    end
    check(first_gated == 4 || first_gated == 5,
          $sformatf("core reset while idle: first gated edge at edge %0d after core_rst_n fell, expected 4 or 5",
                    first_gated));
    check(root_edges - start_edges == RESET_HOLD_CYCLES - 5 && root_clock_edges - clock_before == RESET_HOLD_CYCLES - 5,
          $sformatf("core reset while idle: %0d gated edges in the %0d cycles after the reset took hold",
                    root_edges - start_edges, RESET_HOLD_CYCLES - 5));
    note($sformatf("core reset while idle: gate open from edge %0d after core_rst_n fell", first_gated));
    core_reset_release();
    expect_startup("core reset while idle");
    expect_closed(300, "idle after the core reset");
    register_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after the core reset");
    register_expect(ADDR_ID, ID_VALUE, "ID after the core reset");
    wait_closed(200, "after the reads", waited);

    // SCAN ENABLE
    // scan_en loads every gated register in the RTL, which has no scan multiplexers, so a core reset
    // follows it before the last checks.
    expect_closed(300, "idle before scan_en");
    @(negedge core_clk);
    scan_en = 1'b1;
    start_edges = root_edges;
    clock_before = root_clock_edges;
    repeat (SCAN_CYCLES) @(negedge core_clk);
    check(root_edges - start_edges == SCAN_CYCLES && root_clock_edges - clock_before == SCAN_CYCLES,
          $sformatf("scan_en while idle: %0d gated edges in %0d cycles, expected every edge", root_edges - start_edges,
                    SCAN_CYCLES));
    note($sformatf("scan_en while idle: %0d gated edges in %0d cycles", root_edges - start_edges, SCAN_CYCLES));
    scan_en = 1'b0;
    start_edges = root_edges;
    repeat (100) @(negedge core_clk);
    note($sformatf("scan_en fell: %0d gated edges in the next 100 cycles", root_edges - start_edges));

    core_reset_assert();
    repeat (10) @(posedge core_clk);
    core_reset_release();
    expect_startup("core reset after scan_en");
    expect_closed(300, "idle after the reset that follows scan_en");
    register_expect(ADDR_ID, ID_VALUE, "ID after scan_en and a core reset");
    register_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after scan_en and a core reset");
  endtask

  // TEST: FIRST ACCESS AFTER EACH CORE RESET
  localparam int FIRST_ACCESS_DELAYS = 20;

  task automatic run_first_access();
    logic [31:0] stale;
    logic [31:0] value;
    longint accepted_before;
    int waited;
    static int traffic_delays[4] = '{0, 4, 8, 12};

    // RESETS WHILE IDLE
    // The delay, in cfg_clk cycles after core_rst_n rises, walks the first access from the reset
    // through the hold-over into the idle core.
    for (int delay = 0; delay <= FIRST_ACCESS_DELAYS; delay++) begin
      stale = 32'h57A1_0000 | 32'(delay);
      value = 32'hF125_0000 | 32'(delay);
      register_write(ADDR_SCRATCH, stale);
      wait_closed(200, "before an idle reset", waited);
      core_reset_assert();
      repeat (10) @(posedge core_clk);
      core_reset_release();
      repeat (delay) @(negedge cfg_clk);
      first_access(delay % 3, value, stale, $sformatf("idle reset, access %0d cfg_clk cycles after", delay));
    end

    // One access long after the gate stopped.
    register_write(ADDR_SCRATCH, 32'h57A1_FFFF);
    core_reset_assert();
    repeat (10) @(posedge core_clk);
    core_reset_release();
    expect_startup("idle reset before a late access");
    expect_closed(500, "idle before the late access");
    first_access(1, 32'h0, 32'h57A1_FFFF, "idle reset, access after the gate stopped");

    // RESETS IN MID-TRAFFIC
    // Alternately in the middle of an input and after its last beat, while the engines work on it.
    foreach (traffic_delays[index]) begin
      stale = 32'h7AFF_0000 | 32'(index);
      register_write(ADDR_SCRATCH, stale);
      accepted_before = beats_accepted;
      load_case("random_1");
      if (index % 2 == 0) begin
        wait (beats_accepted - accepted_before >= 40);
      end else begin
        wait (stream_queue.size() == 0 && !est_presenting);
        repeat (200) @(posedge core_clk);
      end
      check(expected_queue.size() == 2, $sformatf("mid-traffic reset %0d: report already sent", index));
      core_reset_assert();
      repeat (10) @(posedge core_clk);
      core_reset_release();
      repeat (traffic_delays[index]) @(negedge cfg_clk);
      first_access(index % 3, 32'hF1F0_0000 | 32'(index), stale,
                   $sformatf("mid-traffic reset %0d, access %0d cfg_clk cycles after", index, traffic_delays[index]));
    end

    load_case("tiny");
    wait_reports(100000, "input after the resets in mid-traffic");
    check(reports_received == 1, $sformatf("%0d reports after the resets in mid-traffic", reports_received));
    register_expect(ADDR_REPORT_COUNT, 32'd1, "REPORT_COUNT after the resets in mid-traffic");
    wait_closed(CLOSE_TIMEOUT, "after the last report", waited);
    expect_closed(300, "idle at the end");
  endtask

  // MAIN
  initial begin : main
    int waited;
    void'($value$plusargs("test=%s", test_name));
    wait (clocks_running);
    access_edges_min = int'($floor(2.0 * cfg_period_ns / core_period_ns)) + 1 + 6 + HOLD_CYCLES;
    access_edges_max = int'($floor((3.0 * cfg_period_ns + core_period_ns) / core_period_ns)) + 6 + HOLD_CYCLES;
    note($sformatf("core_clk %0.3f ns, cfg_clk %0.1f ns, %0d to %0d gated edges for an access alone",
                   core_period_ns, cfg_period_ns, access_edges_min, access_edges_max));

    start_of_run_reset();
    wait_closed(200, "after the start of the run", waited);

    case (test_name)
      "idle_access":  run_idle_access();
      "second_input": run_second_input();
      "reset_wake":   run_reset_wake();
      "first_access": run_first_access();
      default:        check(1'b0, $sformatf("unknown test '%s'", test_name));
    endcase

    check(link_idle(), "beats still outstanding at the end of the run");
    finish_run();
  end

endmodule
