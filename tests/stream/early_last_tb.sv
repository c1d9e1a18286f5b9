// Testbench of inputs ended by est_last on the 4th beat of a channel group before the last one.
module early_last_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import csi_engine_tb_pkg::*;

  localparam int     INPUT_LINES  = 1024;
  localparam int     OUTPUT_LINES = 64;
  localparam int     MAX_INPUTS   = 32;
  localparam longint STALL_CYCLES = 10000;
  localparam longint RUN_CYCLES   = 400000;
  localparam int     CFG_EDGES    = 64;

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
  string        test_name = "paced";
  int           only_case = -1;
  real          core_period_ns = 0.941;
  bit           clocks_running = 1'b0;
  bit           backpressure = 1'b0;

  // CASES
  // Input 2k is the early-last input of case k and input 2k + 1 the valid input after it.
  logic [139:0] input_lines [0:INPUT_LINES-1];
  logic [67:0]  output_lines [0:OUTPUT_LINES-1];
  int           input_beats = 0;
  int           output_beats = 0;
  int           input_count = 0;
  int           input_end [0:MAX_INPUTS-1];   // one past the input's est_last beat
  int           case_count = 0;
  int           first_case = 0;
  int           last_case = 0;

  // LINK STATE
  bit           streaming = 1'b0;
  int           stream_position = 0;
  int           stream_limit = 0;
  int           inputs_taken = 0;           // inputs whose est_last beat has transferred
  int           report_base = 0;            // first report of the run in the case file
  int           beats_seen = 0;             // report beats of the run so far
  int           reports_seen = 0;
  longint       core_cycle = 0;
  longint       last_progress = 0;
  bit           hold_pending = 1'b0;
  logic [63:0]  hold_data;
  logic         hold_last;
  logic [31:0]  ready_state = 32'h2545f491;
  int           ready_low_left = 0;
  logic [63:0]  sent_beat0 = '0;
  logic [63:0]  sent_beat1 = '0;
  int           held_cycles = 0;            // cycles with a report beat held by rpt_ready
  longint       longest_wait = 0;           // core cycles without a transfer while one was owed

  // CHECK TALLY
  int           checks_passed = 0;
  int           failures = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      checks_passed++;
      return;
    end
    failures++;
    if (failures <= 30) begin
      $display("%0.3f ns FAILED %s", $realtime, message);
    end
  endfunction

  function automatic int input_start(input int index);
    return index == 0 ? 0 : input_end[index - 1];
  endfunction

  function automatic string case_label(input int index);
    int channel_beats;
    int groups;
    channel_beats = 0;
    for (int line = input_start(2 * index); line < input_end[2 * index]; line++) begin
      if (input_lines[line][136]) channel_beats++;
    end
    groups = int'(output_lines[4 * index][16:9]) + 1;
    return $sformatf("case %0d (N = %0d, est_last on channel group %0d)", index, groups, channel_beats / 4 - 1);
  endfunction

  function automatic string input_label(input int index);
    if (index % 2 == 0) return {case_label(index / 2), ", early-last input"};
    return {case_label(index / 2), ", valid input"};
  endfunction

  // CLOCKS
  initial begin : core_clock_source
    longint period_ps;
    longint high_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = longint'(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clocks_running = 1'b1;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) core_clk = 1'b1;
      #(real'(high_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin : cfg_clock_source
    #1.37;
    forever begin
      #2.0 cfg_clk = 1'b1;
      #2.0 cfg_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // REPORT LINK
  // Low stretches of up to 255 cycles, else high one cycle in two.
  function automatic bit ready_draw();
    ready_state = xorshift(ready_state);
    if (ready_low_left > 0) begin
      ready_low_left--;
      return 1'b0;
    end
    if (ready_state[7:0] < 8'd12) begin
      ready_low_left = int'(ready_state[15:8]);
      return 1'b0;
    end
    return ready_state[16];
  endfunction

  function automatic void take_report_beat();
    logic [67:0] line;
    logic [63:0] expected_data;
    bit          expected_last;
    int          report;
    int          beat;

    report = beats_seen / 2;
    beat = beats_seen % 2;
    last_progress = core_cycle;
    if (report_base + beats_seen >= output_beats) begin
      check(1'b0, $sformatf("report beat %h (rpt_last %b) beyond the %0d expected", rpt_data, rpt_last,
                            output_beats - report_base));
      beats_seen++;
      return;
    end
    check(report < inputs_taken, $sformatf("report %0d beat %0d seen before its input's est_last transferred",
                                           report, beat));

    line = output_lines[report_base + beats_seen];
    expected_data = line[63:0];
    expected_last = line[64];
    if (beat == 0) expected_data[55:48] = 8'(report);
    check(rpt_data === expected_data && rpt_last === expected_last,
          $sformatf("%s, report %0d beat %0d: expected %h last %b, seen %h last %b (expected/seen:%s)",
                    input_label(first_case * 2 + report), report, beat, expected_data, expected_last, rpt_data,
                    rpt_last, field_difference(expected_data, rpt_data, beat == 0)));
    if (beat == 0) begin
      sent_beat0 = rpt_data;
    end else begin
      sent_beat1 = rpt_data;
      $display("%s: report %0d %s", input_label(first_case * 2 + report), report,
               describe_report(sent_beat0, sent_beat1));
      reports_seen++;
    end
    beats_seen++;
  endfunction

  // LINK STEP
  // Both links are driven at the falling edge. est_ready, rpt_valid and the report beat are registers,
  // so what they hold here decides the transfer at the next rising edge.
  always @(negedge core_clk) begin : link_step
    if (streaming) begin
      rpt_ready = backpressure ? ready_draw() : 1'b1;

      check(!$isunknown(rpt_valid) && !$isunknown(est_ready), "rpt_valid or est_ready unknown after reset");
      if (hold_pending) begin
        check(rpt_valid === 1'b1 && rpt_data === hold_data && rpt_last === hold_last,
              $sformatf("report beat %h last %b not held while rpt_ready was low: seen valid %b %h last %b",
                        hold_data, hold_last, rpt_valid, rpt_data, rpt_last));
      end
      if (rpt_valid === 1'b1 && rpt_ready) begin
        take_report_beat();
      end
      hold_pending = rpt_valid === 1'b1 && !rpt_ready;
      if (hold_pending) held_cycles++;
      hold_data = rpt_data;
      hold_last = rpt_last;

      // Stream
      est_valid = stream_position < stream_limit;
      if (est_valid) begin
        est_last  = input_lines[stream_position][137];
        est_kind  = input_lines[stream_position][136];
        est_group = input_lines[stream_position][135:128];
        est_data  = input_lines[stream_position][127:0];
        if (est_ready === 1'b1) begin
          if (est_last) inputs_taken++;
          stream_position++;
          last_progress = core_cycle;
        end
      end else begin
        est_last = 1'b0;
      end
    end
  end

  // REGISTER PORT
  // One access at a time. Pins change on the falling edge of cfg_clk.
  bit           cfg_busy = 1'b0;

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    string access;
    access = write ? $sformatf("write of %h", address) : $sformatf("read of %h", address);
    rdata = 'x;
    done = 1'b0;
    wait (!cfg_busy);
    cfg_busy = 1'b1;

    waited = 0;
    while (cfg_ack !== 1'b0 && waited < CFG_EDGES) begin
      @(negedge cfg_clk);
      waited++;
    end
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_EDGES);
    if (cfg_ack !== 1'b1) begin
      check(1'b0, $sformatf("%s not acknowledged in %0d cfg_clk cycles", access, CFG_EDGES));
      cfg_req = 1'b0;
      cfg_busy = 1'b0;
      return;
    end
    rdata = cfg_rdata;
    check(cfg_error === 1'b0, $sformatf("%s: expected cfg_error 0, seen %b", access, cfg_error));
    if (write) check(cfg_rdata === 32'h0, $sformatf("%s: expected cfg_rdata 0, seen %h", access, cfg_rdata));
    cfg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < CFG_EDGES);
    check(cfg_ack === 1'b0, $sformatf("%s: cfg_ack still high %0d cycles after cfg_req fell", access, CFG_EDGES));
    cfg_busy = 1'b0;
    done = 1'b1;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit done;
    cfg_access(1'b0, address, '0, value, done);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit done;
    cfg_access(1'b1, address, value, rdata, done);
  endtask

  function automatic int errors_through(input int reports);
    int count;
    count = 0;
    for (int report = 0; report < reports; report++) begin
      if (output_lines[report_base + 2 * report][45:42] != 4'd0) count++;
    end
    return count;
  endfunction

  // REGISTER CHECKS
  // After an error report: input_error with code 3 and the count of error inputs. In the stream runs
  // later inputs may have ended by the time ERROR_COUNT is read, so the count may reach every error
  // input whose est_last has transferred by the acknowledge.
  task automatic check_error_registers(input int report, input bit later_inputs);
    logic [31:0] status;
    logic [31:0] errors;
    int          lowest;
    int          highest;
    string       label;
    label = $sformatf("%s, after report %0d", input_label(first_case * 2 + report), report);
    lowest = errors_through(report + 1);

    read_register(ADDR_STATUS, status);
    read_register(ADDR_ERROR_COUNT, errors);
    highest = later_inputs ? (inputs_taken + 1) / 2 : lowest;
    $display("%s: STATUS %h ERROR_COUNT %0d", label, status, errors);
    check(status[3] === 1'b1 && status[7:4] === 4'd3 && status[31:8] === '0,
          $sformatf("%s: expected STATUS.input_error 1 and error_code 3, seen STATUS %h", label, status));
    check(!$isunknown(errors) && errors >= 32'(lowest) && errors <= 32'(highest),
          $sformatf("%s: expected ERROR_COUNT %0d to %0d, seen %0d", label, lowest, highest, errors));
  endtask

  // Once the engine is idle after a report: every count and the last report. STATUS holds
  // input_error with code 3 and nothing else, since no case clamps a pivot.
  task automatic check_idle_registers(input int reports);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected_status;
    logic [63:0] beat0;
    logic [63:0] beat1;
    string       label;
    label = $sformatf("%s, idle after report %0d", input_label(first_case * 2 + reports - 1), reports - 1);
    beat0 = output_lines[report_base + 2 * reports - 2][63:0];
    beat0[55:48] = 8'(reports - 1);
    beat1 = output_lines[report_base + 2 * reports - 1][63:0];
    expected_status = 32'h0000_0038;

    read_register(ADDR_STATUS, status);
    check(status === expected_status, $sformatf("%s: expected STATUS %h, seen %h", label, expected_status, status));
    read_register(ADDR_ERROR_COUNT, value);
    check(value === 32'(errors_through(reports)),
          $sformatf("%s: expected ERROR_COUNT %0d, seen %0d", label, errors_through(reports), value));
    read_register(ADDR_REPORT_COUNT, value);
    check(value === 32'(reports), $sformatf("%s: expected REPORT_COUNT %0d, seen %0d", label, reports, value));
    read_register(ADDR_LAST_REPORT_0, value);
    check(value === beat0[31:0], $sformatf("%s: expected LAST_REPORT_0 %h, seen %h", label, beat0[31:0], value));
    read_register(ADDR_LAST_REPORT_1, value);
    check(value === beat0[63:32], $sformatf("%s: expected LAST_REPORT_1 %h, seen %h", label, beat0[63:32], value));
    read_register(ADDR_LAST_REPORT_2, value);
    check(value === beat1[31:0], $sformatf("%s: expected LAST_REPORT_2 %h, seen %h", label, beat1[31:0], value));
    read_register(ADDR_LAST_REPORT_3, value);
    check(value === beat1[63:32], $sformatf("%s: expected LAST_REPORT_3 %h, seen %h", label, beat1[63:32], value));
    $display("%s: STATUS %h, registers checked", label, status);
  endtask

  task automatic clear_status(input int reports);
    logic [31:0] status;
    string       label;
    label = $sformatf("%s, after the STATUS clear", input_label(first_case * 2 + reports - 1));
    write_register(ADDR_STATUS, 32'h0000_000E);
    read_register(ADDR_STATUS, status);
    check(status === 32'h0, $sformatf("%s: expected STATUS 00000000, seen %h", label, status));
  endtask

  // WATCHDOG
  // A stopped link ends the run with the state of both links and the engine's counts.
  task automatic stop_on_hang(input string reason);
    logic [31:0] status;
    logic [31:0] reports;
    logic [31:0] errors;
    int          current;
    int          taken;
    streaming = 1'b0;

    // The input being taken, else the oldest input whose report is missing
    current = first_case * 2 + (inputs_taken < 2 * (last_case - first_case + 1) ? inputs_taken : reports_seen);
    if (current > 2 * last_case + 1) current = 2 * last_case + 1;
    taken = stream_position - input_start(current);
    if (taken > input_end[current] - input_start(current)) taken = input_end[current] - input_start(current);
    $display("%0.3f ns %s in %s: %0d of %0d beats of the input taken, est_ready %b, est_valid %b, rpt_valid %b",
             $realtime, reason, input_label(current), taken, input_end[current] - input_start(current), est_ready,
             est_valid, rpt_valid);
    $display("reports seen %0d, inputs ended by est_last %0d", reports_seen, inputs_taken);
    if (!cfg_busy) begin
      read_register(ADDR_STATUS, status);
      read_register(ADDR_REPORT_COUNT, reports);
      read_register(ADDR_ERROR_COUNT, errors);
      $display("seen STATUS %h REPORT_COUNT %0d ERROR_COUNT %0d", status, reports, errors);
    end
    $display("BENCH FAIL %s: %s, %0d of %0d reports seen", reason, input_label(current), reports_seen,
             2 * (last_case - first_case + 1));
    $fatal(1, "%s", reason);
  endtask

  initial begin : watchdog
    wait (streaming);
    forever begin
      @(posedge core_clk);
      if (streaming && (stream_position < stream_limit || reports_seen < inputs_taken)) begin
        if (core_cycle - last_progress > longest_wait) longest_wait = core_cycle - last_progress;
        if (core_cycle - last_progress > STALL_CYCLES) begin
          stop_on_hang($sformatf("hang: no beat on either link for %0d core cycles", STALL_CYCLES));
        end
      end
      if (core_cycle > RUN_CYCLES) begin
        stop_on_hang($sformatf("time-out: the run did not end in %0d core cycles", RUN_CYCLES));
      end
    end
  end

  // RUN END
  task automatic finish_run(input int reports);
    $display("summary: %s, cases %0d to %0d, %0d of %0d beats taken, %0d of %0d reports checked, %0d checks passed, %0d failed",
             test_name, first_case, last_case, stream_position - input_start(2 * first_case),
             input_end[2 * last_case + 1] - input_start(2 * first_case), reports_seen, reports, checks_passed,
             failures);
    $display("summary: %0d core cycles, %0d cycles with a report beat held, longest wait for a transfer %0d cycles",
             core_cycle, held_cycles, longest_wait);
    if (failures == 0 && reports_seen == reports && beats_seen == 2 * reports &&
        stream_position == input_end[2 * last_case + 1]) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL %0d failed checks, %0d of %0d reports", failures, reports_seen, reports);
      $fatal(1, "early-last bench failed");
    end
  endtask

  // MAIN
  initial begin : main
    int reports;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%d", only_case));
    foreach (input_lines[line]) input_lines[line] = '0;
    foreach (output_lines[line]) output_lines[line] = '0;
    $readmemh("tests/cases/early_last/early_last.in.hex", input_lines);
    $readmemh("tests/cases/early_last/early_last.out.hex", output_lines);
    while (input_beats < INPUT_LINES && input_lines[input_beats][138] === 1'b1) begin
      if (input_lines[input_beats][137] && input_count < MAX_INPUTS) begin
        input_end[input_count] = input_beats + 1;
        input_count++;
      end
      input_beats++;
    end
    while (output_beats < OUTPUT_LINES && output_lines[output_beats][65] === 1'b1) output_beats++;
    case_count = input_count / 2;
    if (case_count == 0 || input_count % 2 != 0 || output_beats != 2 * input_count ||
        input_end[input_count - 1] != input_beats) begin
      $display("BENCH FAIL case files: %0d input beats in %0d inputs, %0d report beats", input_beats, input_count,
               output_beats);
      $fatal(1, "case files not read");
    end
    if ((test_name != "paced" && test_name != "stream" && test_name != "backpressure") ||
        only_case >= case_count) begin
      $display("BENCH FAIL unknown run: +test=%s +case=%0d (%0d cases)", test_name, only_case, case_count);
      $fatal(1, "unknown run");
    end
    first_case = only_case < 0 ? 0 : only_case;
    last_case = only_case < 0 ? case_count - 1 : only_case;
    backpressure = test_name == "backpressure";
    report_base = 4 * first_case;
    reports = 2 * (last_case - first_case + 1);
    stream_position = input_start(2 * first_case);
    stream_limit = stream_position;

    wait (clocks_running);
    $display("%s: cases %0d to %0d of %0d, core_clk %0.3f ns", test_name, first_case, last_case, case_count,
             core_period_ns);

    // Reset
    repeat (6) @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (64) @(posedge core_clk);
    last_progress = core_cycle;
    streaming = 1'b1;

    if (test_name == "paced") begin
      // One case at a time, the registers checked after each report and STATUS cleared after each case
      for (int index = first_case; index <= last_case; index++) begin
        int earlier;
        earlier = 2 * (index - first_case);
        last_progress = core_cycle;
        stream_limit = input_end[2 * index + 1];
        wait (reports_seen >= earlier + 1);
        check_error_registers(earlier, 1'b0);
        wait (reports_seen >= earlier + 2);
        repeat (32) @(posedge core_clk);
        check_idle_registers(earlier + 2);
        clear_status(earlier + 2);
      end
    end else begin
      // Every input back to back, with est_valid held high throughout
      stream_limit = input_end[2 * last_case + 1];
      for (int report = 0; report < reports; report += 2) begin
        wait (reports_seen >= report + 1);
        check_error_registers(report, 1'b1);
      end
      wait (reports_seen >= reports);
      repeat (32) @(posedge core_clk);
      check_idle_registers(reports);
    end

    repeat (16) @(posedge core_clk);
    finish_run(reports);
  end

endmodule
