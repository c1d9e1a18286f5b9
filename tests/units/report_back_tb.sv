// Self-checking testbench of the back end cluster with the metric store.
module report_back_tb;

  localparam int MAX_RESULTS = 8192;

  // DESIGN SIGNALS
  logic         clk = 1'b0;
  logic         reset;
  logic         enable;
  logic         report_begin;
  logic         groups_known;
  logic [8:0]   num_groups;
  logic         input_done;
  logic [3:0]   input_error_code;
  logic         factor_clamp;
  logic         hypothesis_clamp;
  logic         hypothesis_busy;
  logic         input_allowed;
  logic         abort;
  logic         result_valid;
  logic         result_ready;
  logic [7:0]   result_group;
  logic [4:0]   result_hyp;
  logic [39:0]  result_sinr;
  logic         metric_a_req;
  logic [1:0]   metric_a_write;
  logic         metric_a_req_next;
  logic [1:0]   metric_a_write_next;
  logic [7:0]   metric_a_addr;
  logic [127:0] metric_a_wdata;
  logic         metric_a_grant;
  logic         metric_a_rvalid;
  logic         metric_b_req;
  logic         metric_b_req_next;
  logic [7:0]   metric_b_addr;
  logic         metric_b_grant;
  logic         metric_b_rvalid;
  logic [127:0] metric_rdata;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic         rpt_ready;
  logic         report_sent;
  logic [63:0]  report_beat0;
  logic [63:0]  report_beat1;
  logic         busy;

  // BENCH STATE
  logic [39:0]  sinr [MAX_RESULTS];
  logic [15:0]  metric [16][32][4];
  logic [64:0]  expected_beats [$];      // {last, data} with the sequence field still zero
  int           order [$];
  int           cycle;
  int           failures;
  int           checks;
  int           reports_expected;
  int           reports_seen;
  int           beats_seen;
  int           abort_count;
  int           ready_mode;              // 0 held high, 1 random, 2 long stalls
  int           valid_mode;              // 0 every cycle, 1 random gaps
  int           last_result_cycle;
  int           end_cycles [$];
  logic [63:0]  sent_beat0;
  bit           engines_stopping;

  report_back u_dut (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .enable             (enable),
    .report_begin       (report_begin),
    .groups_known       (groups_known),
    .num_groups         (num_groups),
    .input_done         (input_done),
    .input_error_code   (input_error_code),
    .factor_clamp       (factor_clamp),
    .hypothesis_clamp   (hypothesis_clamp),
    .front_busy         (1'b0),
    .hypothesis_busy    (hypothesis_busy),
    .input_allowed      (input_allowed),
    .abort              (abort),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_group       (result_group),
    .result_hyp         (result_hyp),
    .result_sinr        (result_sinr),
    .metric_a_req       (metric_a_req),
    .metric_a_write     (metric_a_write),
    .metric_a_req_next  (metric_a_req_next),
    .metric_a_write_next(metric_a_write_next),
    .metric_a_addr      (metric_a_addr),
    .metric_a_wdata     (metric_a_wdata),
    .metric_a_grant     (metric_a_grant),
    .metric_a_rvalid    (metric_a_rvalid),
    .metric_b_req       (metric_b_req),
    .metric_b_req_next  (metric_b_req_next),
    .metric_b_addr      (metric_b_addr),
    .metric_b_grant     (metric_b_grant),
    .metric_b_rvalid    (metric_b_rvalid),
    .metric_rdata       (metric_rdata),
    .rpt_valid          (rpt_valid),
    .rpt_data           (rpt_data),
    .rpt_last           (rpt_last),
    .rpt_ready          (rpt_ready),
    .report_sent        (report_sent),
    .report_beat0       (report_beat0),
    .report_beat1       (report_beat1),
    .busy               (busy)
  );

  sram_pair #(
    .HALF_BITS(64)
  ) u_store (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .a_req       (metric_a_req),
    .a_write     (metric_a_write),
    .a_addr      (metric_a_addr),
    .a_wdata     (metric_a_wdata),
    .a_grant     (metric_a_grant),
    .a_rvalid    (metric_a_rvalid),
    .b_req       (metric_b_req),
    .b_write     (2'b00),
    .b_addr      (metric_b_addr),
    .b_wdata     (128'd0),
    .b_grant     (metric_b_grant),
    .b_rvalid    (metric_b_rvalid),
    .rdata       (metric_rdata),
    .a_req_next  (metric_a_req_next),
    .a_write_next(metric_a_write_next),
    .b_req_next  (metric_b_req_next),
    .b_write_next(2'b00)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // REFERENCE
  localparam int THETA [16] = '{0, 39, 97, 225, 378, 490, 616, 699, 851, 999, 1158, 1309, 1422, 1594, 1770, 1896};

  function automatic int layer_mi(int u);
    int segment = u / 32;
    int fraction = u % 32;
    return int'(mi_table_pkg::MI_B[segment]) + (int'(mi_table_pkg::MI_M[segment]) * fraction + 16) / 32;
  endfunction

  function automatic int cqi(longint total, int groups, int rank);
    int level = 0;
    if (groups == 0) begin
      return 0;
    end
    for (int c = 1; c < 16; c++) begin
      if (total >= longint'(groups) * rank * THETA[c]) begin
        level = c;
      end
    end
    return level;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // Metric sums, best hypothesis and both beats of a report over the words in sinr[].
  task automatic expect_report(int groups, bit clamp);
    longint total [32];
    longint best_sum;
    int     best;
    int     rank;
    logic [63:0] first;
    logic [63:0] second;
    for (int b = 0; b < 16; b++) begin
      for (int h = 0; h < 32; h++) begin
        for (int k = 0; k < 4; k++) begin
          metric[b][h][k] = 16'd0;
        end
      end
    end
    for (int g = 0; g < groups; g++) begin
      for (int h = 0; h < 32; h++) begin
        for (int k = 0; k < 4; k++) begin
          metric[g / 16][h][k] += 16'(layer_mi(int'(sinr[32*g + h][10*k +: 10])));
        end
      end
    end
    best = 0;
    best_sum = -1;
    for (int h = 0; h < 32; h++) begin
      total[h] = 0;
      for (int b = 0; b < 16; b++) begin
        for (int k = 0; k < 4; k++) begin
          total[h] += metric[b][h][k];
        end
      end
      if (total[h] > best_sum) begin
        best_sum = total[h];
        best = h;
      end
    end
    rank = best / 8 + 1;
    first = 64'd0;
    first[3:0] = 4'(cqi(best_sum, groups, rank));
    first[5:4] = 2'(rank - 1);
    first[8:6] = 3'(best % 8);
    first[16:9] = 8'(groups - 1);
    first[40:17] = 24'(best_sum);
    first[41] = clamp;
    first[63:56] = 8'hc5;
    second = 64'd0;
    for (int b = 0; b < 16; b++) begin
      int members = groups - 16 * b;
      if (members > 16) begin
        members = 16;
      end
      if (members < 0) begin
        members = 0;
      end
      second[4*b +: 4] = 4'(cqi(total_of(b, best), members, rank));
    end
    expected_beats.push_back({1'b0, first});
    expected_beats.push_back({1'b1, second});
    reports_expected++;
  endtask

  function automatic longint total_of(int b, int h);
    longint sum = 0;
    for (int k = 0; k < 4; k++) begin
      sum += metric[b][h][k];
    end
    return sum;
  endfunction

  // CASE FILES
  function automatic int read_sinr(string name);
    int file;
    int count;
    logic [39:0] word;
    file = $fopen({"tests/cases/", name, ".sinr.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "missing tests/cases/%s.sinr.hex", name);
    end
    count = 0;
    while ($fscanf(file, "%h", word) == 1) begin
      sinr[count] = word;
      count++;
    end
    $fclose(file);
    if (count == 0 || count % 32 != 0) begin
      $fatal(1, "%s.sinr.hex has %0d lines", name, count);
    end
    return count / 32;
  endfunction

  // Beats of one report, taken from line first_line of NAME.out.hex.
  task automatic file_report(string name, int first_line, output logic [64:0] beats [2]);
    int file;
    int line;
    logic [67:0] word;
    file = $fopen({"tests/cases/", name, ".out.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "missing tests/cases/%s.out.hex", name);
    end
    line = 0;
    while ($fscanf(file, "%h", word) == 1) begin
      if (line == first_line || line == first_line + 1) begin
        if (!word[65]) begin
          $fatal(1, "%s.out.hex line %0d is not a beat", name, line);
        end
        beats[line - first_line] = word[64:0];
      end
      line++;
    end
    $fclose(file);
    if (line < first_line + 2) begin
      $fatal(1, "%s.out.hex has %0d lines", name, line);
    end
  endtask

  task automatic check_metric_file(string name);
    int file;
    int line;
    logic [63:0] word;
    logic [63:0] stored;
    file = $fopen({"tests/cases/", name, ".metric.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "missing tests/cases/%s.metric.hex", name);
    end
    line = 0;
    while ($fscanf(file, "%h", word) == 1) begin
      stored = store_word(line / 32, line % 32);
      checks++;
      if (stored !== word) begin
        fail($sformatf("%s metric (b %0d, h %0d): store %h, file %h", name, line / 32, line % 32, stored, word));
      end
      line++;
    end
    $fclose(file);
    if (line != 512) begin
      fail($sformatf("%s.metric.hex has %0d lines", name, line));
    end
  endtask

  function automatic logic [63:0] store_word(int b, int h);
    if (h % 2 == 0) begin
      return u_store.g_narrow.u_macro_0.memory[16*b + h/2];
    end else begin
      return u_store.g_narrow.u_macro_1.memory[16*b + h/2];
    end
  endfunction

  task automatic check_metric_reference(string name);
    for (int b = 0; b < 16; b++) begin
      for (int h = 0; h < 32; h++) begin
        logic [63:0] word = {metric[b][h][3], metric[b][h][2], metric[b][h][1], metric[b][h][0]};
        checks++;
        if (store_word(b, h) !== word) begin
          fail($sformatf("%s metric (b %0d, h %0d): store %h, reference %h", name, b, h, store_word(b, h), word));
        end
      end
    end
  endtask

  // RESULT ORDER
  // Entry order sends the groups of one (subband, hypothesis) back to back, so every update
  // but the first of an entry meets the one before it in the read-modify-write.
  task automatic make_order(int groups, bit by_entry);
    int entries [$];
    order.delete();
    if (by_entry) begin
      for (int e = 0; e < 512; e++) begin
        entries.push_back(e);
      end
      entries.shuffle();
      foreach (entries[i]) begin
        int members [$];
        int b = entries[i] / 32;
        int h = entries[i] % 32;
        for (int g = 16 * b; g < 16 * b + 16 && g < groups; g++) begin
          members.push_back(32 * g + h);
        end
        members.shuffle();
        foreach (members[j]) begin
          order.push_back(members[j]);
        end
      end
    end else begin
      for (int i = 0; i < 32 * groups; i++) begin
        order.push_back(i);
      end
      order.shuffle();
    end
  endtask

  // DRIVERS
  task automatic wait_allowed();
    while (!input_allowed) begin
      @(negedge clk);
    end
  endtask

  task automatic pulse_begin();
    wait_allowed();
    report_begin = 1'b1;
    hypothesis_busy = 1'b1;
    @(negedge clk);
    report_begin = 1'b0;
  endtask

  task automatic pulse_groups(int groups);
    num_groups = 9'(groups);
    groups_known = 1'b1;
    @(negedge clk);
    groups_known = 1'b0;
  endtask

  task automatic pulse_done(int code);
    input_done = 1'b1;
    input_error_code = 4'(code);
    @(negedge clk);
    input_done = 1'b0;
    input_error_code = 4'd0;
  endtask

  // Clamp pulses are random except where a case file fixes the report's clamp bit.
  bit random_clamps = 1'b1;

  // Sends the results in order[], with input_done after done_after of them.
  task automatic send_results(int done_after, int code);
    int index = 0;
    int first_cycle = 0;
    while (index < order.size()) begin
      if (index == done_after) begin
        input_done = 1'b1;
        input_error_code = 4'(code);
      end
      if (valid_mode == 0 || $urandom_range(3) != 0) begin
        result_valid = 1'b1;
        result_group = 8'(order[index] / 32);
        result_hyp = 5'(order[index] % 32);
        result_sinr = sinr[order[index]];
        if (random_clamps && $urandom_range(63) == 0) begin
          hypothesis_clamp = 1'b1;
        end
      end
      @(posedge clk);
      if (result_valid && result_ready) begin
        if (index == 0) begin
          first_cycle = cycle;
        end
        index++;
        last_result_cycle = cycle;
      end
      @(negedge clk);
      result_valid = 1'b0;
      result_group = 8'hxx;
      result_hyp = 5'hxx;
      result_sinr = 40'hxx;
      input_done = 1'b0;
      input_error_code = 4'd0;
      hypothesis_clamp = 1'b0;
    end
    if (done_after >= order.size()) begin
      pulse_done(code);
    end

    // One result every two cycles once the store is clear, after at most one cycle to meet a read slot
    checks++;
    if (valid_mode == 0 && order.size() > 1 && last_result_cycle - first_cycle > 2 * (order.size() - 1) + 1) begin
      fail($sformatf("%0d results took %0d cycles", order.size(), last_result_cycle - first_cycle + 1));
    end
  endtask

  // CLAMP SEEN IN THE REPORT
  bit clamp_in_report;

  always @(posedge clk) begin
    if (report_begin) begin
      clamp_in_report = factor_clamp | hypothesis_clamp;
    end else if (factor_clamp || hypothesis_clamp) begin
      clamp_in_report = 1'b1;
    end
  end

  // NORMAL REPORT
  task automatic normal_report(string name, int groups, bit by_entry, bit from_file);
    logic [64:0] beats [2];
    int done_after;
    bit inject_clamp;
    make_order(groups, by_entry);
    if (from_file) begin
      file_report(name, 0, beats);
      inject_clamp = beats[0][41];
    end else begin
      inject_clamp = 1'($urandom_range(1));
    end
    random_clamps = !from_file;
    pulse_begin();
    repeat ($urandom_range(20)) @(negedge clk);
    if (inject_clamp) begin
      factor_clamp = 1'b1;
      @(negedge clk);
      factor_clamp = 1'b0;
    end
    pulse_groups(groups);
    done_after = $urandom_range(order.size() > 40 ? 40 : order.size());
    send_results(done_after, 0);
    hypothesis_busy = 1'b0;

    // Metric store, before the next report clears it
    while (!input_allowed) begin
      @(negedge clk);
    end
    expect_report(groups, clamp_in_report);
    check_metric_reference(name);
    if (from_file) begin
      check_metric_file(name);
      file_report(name, 0, beats);
      checks++;
      if (beats[0] !== expected_beats[$-1] || beats[1] !== expected_beats[$]) begin
        fail($sformatf("%s: bench reference %h %h, file %h %h", name, expected_beats[$-1], expected_beats[$],
                       beats[0], beats[1]));
      end
    end
  endtask

  // ERROR REPORT
  // num_groups counts the complete residual groups until groups_known fixes N.
  task automatic error_report(string name, int code, int complete, bit known, int stray_results);
    logic [64:0] beats [2];
    int aborts = abort_count;
    pulse_begin();
    repeat ($urandom_range(20)) @(negedge clk);
    if (known) begin
      pulse_groups(complete);
    end else begin
      num_groups = 9'(complete);
    end
    for (int i = 0; i < 32; i++) begin
      sinr[i] = {$urandom(), 8'($urandom())};
    end
    make_order(1, 1'b0);
    while (order.size() > stray_results) begin
      void'(order.pop_back());
    end
    send_results(stray_results, code);
    repeat (3) @(negedge clk);
    checks++;
    if (abort_count != aborts + 1) begin
      fail($sformatf("%s: %0d abort pulses", name, abort_count - aborts));
    end
    engines_stopping = 1'b1;
    repeat ($urandom_range(4, 12)) @(negedge clk);
    engines_stopping = 1'b0;
    hypothesis_busy = 1'b0;
    file_report(name, 0, beats);
    expected_beats.push_back(beats[0]);
    expected_beats.push_back(beats[1]);
    reports_expected++;
  endtask

  // MONITORS
  // No error report leaves while the engines are still stopping.
  always @(posedge clk) begin
    if (!reset && engines_stopping && rpt_valid && !rpt_last && rpt_data[45:42] != 4'd0) begin
      fail("error report before hypothesis_busy fell");
    end
  end

  always @(posedge clk) begin
    if (!reset && abort) begin
      abort_count++;
    end
  end

  // The last line of each report carries the cycles from its last result.
  always @(posedge clk) begin
    if (!reset && rpt_valid && rpt_ready) begin
      logic [64:0] expected;
      beats_seen++;
      checks++;
      if (expected_beats.size() == 0) begin
        fail($sformatf("unexpected beat %h", rpt_data));
      end else begin
        expected = expected_beats.pop_front();
        if (!expected[64]) begin
          expected[55:48] = 8'(reports_seen);
        end
        if ({rpt_last, rpt_data} !== expected) begin
          fail($sformatf("report %0d beat: got %b %h, expected %b %h", reports_seen, rpt_last, rpt_data,
                         expected[64], expected[63:0]));
        end
      end
      if (rpt_last) begin
        reports_seen++;
        end_cycles.push_back(cycle - last_result_cycle);
      end else begin
        sent_beat0 = rpt_data;
      end
    end
  end

  // report_sent follows beat 1 by one cycle, with both beats.
  logic last_transfer;

  always @(posedge clk) begin
    if (reset) begin
      last_transfer <= 1'b0;
    end else begin
      last_transfer <= rpt_valid & rpt_ready & rpt_last;
      if (report_sent !== last_transfer) begin
        fail("report_sent does not follow beat 1");
      end
      if (report_sent && (report_beat0 !== sent_beat0)) begin
        fail($sformatf("report_beat0 %h, beat sent %h", report_beat0, sent_beat0));
      end
    end
  end

  // With rpt_ready held high, beat 1 leaves in the cycle after beat 0.
  logic first_transfer;

  always @(posedge clk) begin
    if (reset) begin
      first_transfer <= 1'b0;
    end else begin
      first_transfer <= rpt_valid & rpt_ready & ~rpt_last;
      if (first_transfer && ready_mode == 0 && !(rpt_valid && rpt_last)) begin
        fail("beat 1 does not follow beat 0 with rpt_ready high");
      end
      if (metric_a_req && ($isunknown(metric_a_write) || $isunknown(metric_a_addr) || $isunknown(metric_a_wdata))) begin
        fail("metric port A request with an unknown address or data");
      end
      if (metric_b_req && $isunknown(metric_b_addr)) begin
        fail("metric port B request with an unknown address");
      end
      if (rpt_valid === 1'bx || busy === 1'bx || input_allowed === 1'bx || result_ready === 1'bx
          || abort === 1'bx || metric_a_req === 1'bx || metric_b_req === 1'bx) begin
        fail("control output unknown");
      end
    end
  end

  // A held beat does not change until it transfers.
  logic        held;
  logic [64:0] held_beat;

  always @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else begin
      if (held && (!rpt_valid || {rpt_last, rpt_data} !== held_beat)) begin
        fail("held beat changed before it transferred");
      end
      held <= rpt_valid & ~rpt_ready;
      held_beat <= {rpt_last, rpt_data};
    end
  end

  // input_allowed is low from input_done until the metric store has been read.
  always @(posedge clk) begin
    if (!reset && input_done && input_allowed) begin
      fail("input_allowed high with input_done");
    end
  end

  // READY PATTERNS
  int stall;
  bit link_open;

  always @(negedge clk) begin
    case (ready_mode)
      0: rpt_ready = 1'b1;
      1: rpt_ready = $urandom_range(1);
      3: rpt_ready = link_open & ($urandom_range(1) == 1);
      default: begin
        if (stall > 0) begin
          stall--;
          rpt_ready = 1'b0;
        end else if ($urandom_range(40) == 0) begin
          stall = $urandom_range(600);
          rpt_ready = 1'b0;
        end else begin
          rpt_ready = $urandom_range(1);
        end
      end
    endcase
  end

  task automatic drain_reports();
    int wait_cycles = 0;
    while ((reports_seen < reports_expected || busy) && wait_cycles < 20000) begin
      @(negedge clk);
      wait_cycles++;
    end
    checks++;
    if (reports_seen != reports_expected || expected_beats.size() != 0) begin
      fail($sformatf("%0d of %0d reports seen", reports_seen, reports_expected));
    end
  endtask

  task automatic random_sinr(int groups);
    for (int g = 0; g < groups; g++) begin
      for (int h = 0; h < 32; h++) begin
        logic [39:0] word = 40'd0;
        for (int k = 0; k < h / 8 + 1; k++) begin
          word[10*k +: 10] = ($urandom_range(3) == 0) ? 10'($urandom()) : 10'($urandom_range(700));
        end
        sinr[32*g + h] = word;
      end
    end
  endtask

  task automatic apply_reset();
    reset = 1'b1;
    repeat (16) @(negedge clk);
    reset = 1'b0;
  endtask

  // TESTS
  initial begin
    string test;
    int    groups;
    string names [4];
    static int sizes [8] = '{1, 15, 17, 37, 100, 129, 255, 256};

    reset = 1'b1;
    enable = 1'b1;
    report_begin = 1'b0;
    groups_known = 1'b0;
    num_groups = 9'd0;
    input_done = 1'b0;
    input_error_code = 4'd0;
    factor_clamp = 1'b0;
    hypothesis_clamp = 1'b0;
    hypothesis_busy = 1'b0;
    result_valid = 1'b0;
    rpt_ready = 1'b0;
    cycle = 0;
    stall = 0;
    ready_mode = 0;
    valid_mode = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "cases";
    end
    apply_reset();

    case (test)
      // Four model cases with rpt_ready held high, in random and entry order
      "cases": begin
        ready_mode = 0;
        names = '{"workload", "zero", "rank1", "random_1"};
        foreach (names[i]) begin
          groups = read_sinr(names[i]);
          valid_mode = i % 2;
          normal_report(names[i], groups, i % 2 == 1, 1'b1);
          drain_reports();
        end
      end

      // The same cases under random backpressure, overlapping the next report's results
      "backpressure": begin
        names = '{"random_1", "zero", "rank1", "workload"};
        foreach (names[i]) begin
          groups = read_sinr(names[i]);
          ready_mode = 1 + i % 2;
          valid_mode = 1 - i % 2;
          normal_report(names[i], groups, i % 2 == 0, 1'b1);
        end
        drain_reports();
      end

      // Random results over group counts that end inside a subband, with long stalls
      "random": begin
        foreach (sizes[i]) begin
          groups = sizes[i];
          ready_mode = i % 3;
          valid_mode = i % 2;
          random_sinr(groups);
          normal_report("random", groups, i % 2 == 0, 1'b0);
        end
        drain_reports();
      end

      // Error reports, each followed by a normal report
      "errors": begin
        ready_mode = 1;
        error_report("error_last", 3, 5, 1'b1, 20);
        random_sinr(4);
        normal_report("random", 4, 1'b0, 1'b0);
        error_report("error_group", 1, 3, 1'b0, 0);
        random_sinr(4);
        normal_report("random", 4, 1'b1, 1'b0);
        error_report("error_kind", 2, 5, 1'b0, 0);
        random_sinr(4);
        normal_report("random", 4, 1'b0, 1'b0);
        drain_reports();
      end

      // Ties between hypotheses and sums exactly on a CQI threshold
      "corners": begin
        ready_mode = 1;
        random_sinr(1);
        foreach (sinr[i]) begin
          sinr[i] = 40'd0;
        end
        normal_report("zero sums", 1, 1'b0, 1'b0);
        sinr[0] = 40'd10;
        normal_report("threshold", 1, 1'b1, 1'b0);
        for (int g = 0; g < 3; g++) begin
          for (int h = 0; h < 32; h++) begin
            sinr[32*g + h] = 40'(300 + g);
          end
        end
        normal_report("equal totals", 3, 1'b0, 1'b0);
        for (int g = 0; g < 17; g++) begin
          for (int h = 0; h < 32; h++) begin
            sinr[32*g + h] = (h == 6 || h == 7) ? 40'd900 : 40'(h * 20);
          end
        end
        normal_report("tie in a pair", 17, 1'b1, 1'b0);
        drain_reports();
      end

      // The next report completes while the link is closed
      "overlap": begin
        ready_mode = 3;
        link_open = 1'b0;
        random_sinr(5);
        normal_report("random", 5, 1'b0, 1'b0);
        fork
          begin
            random_sinr(2);
            normal_report("random", 2, 1'b1, 1'b0);
          end
          begin
            repeat (1500) @(negedge clk);
            checks++;
            if (beats_seen != 0 || input_allowed) begin
              fail("selection did not wait for the closed link");
            end
            link_open = 1'b1;
          end
        join
        random_sinr(1);
        normal_report("random", 1, 1'b1, 1'b0);
        drain_reports();
      end

      // Reset with a report on the link, then a report from a clean state
      "reset": begin
        ready_mode = 2;
        random_sinr(20);
        normal_report("random", 20, 1'b0, 1'b0);
        while (!rpt_valid) begin
          @(negedge clk);
        end
        reset = 1'b1;
        @(posedge clk);
        #1;
        checks++;
        if (rpt_valid !== 1'b0) begin
          fail("rpt_valid high after the first edge of reset");
        end
        repeat (15) @(negedge clk);
        reset = 1'b0;
        expected_beats.delete();
        reports_expected = 0;
        reports_seen = 0;
        ready_mode = 0;
        random_sinr(3);
        normal_report("random", 3, 1'b1, 1'b0);
        drain_reports();
      end

      default: begin
        $fatal(1, "unknown test %s", test);
      end
    endcase

    foreach (end_cycles[i]) begin
      $display("report %0d: %0d cycles from the last result to the last beat", i, end_cycles[i]);
    end
    if (failures == 0 && checks > 0) begin
      $display("PASS %s: %0d checks, %0d reports", test, checks, reports_seen);
    end else begin
      $error("FAIL %s: %0d of %0d checks failed", test, failures, checks);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
