// Testbench of hypothesis_array in which an abort or a reset cuts a Gram read off, and the report that follows must run exactly as a report from idle.
module gram_stray_tb;

  parameter int LANES = 4;

  localparam int MAX_GROUPS = 256;
  localparam int RESULT_LIMIT = 20000;         // cycles a whole report may take

  typedef enum {CUT_NONE, CUT_ABORT, CUT_RESET, CUT_BEGIN} cut_t;

  logic         clk = 1'b0;
  logic         reset;
  logic         report_begin;
  logic         abort;
  logic         groups_known;
  logic [8:0]   num_groups;
  logic [8:0]   gram_count;
  logic [8:0]   gram_count_next;

  logic         write_req;
  logic [7:0]   write_addr;
  logic [255:0] write_data;
  logic         write_grant;
  logic         write_rvalid;
  logic         gram_rd_req;
  logic         gram_rd_req_next;
  logic [7:0]   gram_rd_addr;
  logic         gram_rd_grant;
  logic         gram_rvalid;
  logic [255:0] gram_rdata;

  logic         result_valid;
  logic         result_ready;
  logic [7:0]   result_group;
  logic [4:0]   result_hyp;
  logic [39:0]  result_sinr;
  logic         hypothesis_clamp;
  logic         busy;

  logic [255:0] gram_words [MAX_GROUPS];
  logic [39:0]  expected [MAX_GROUPS * 32];
  bit           seen [MAX_GROUPS * 32];
  string        case_name;
  string        case_folder;
  string        scenario;
  int           groups;
  int           cut_grant;
  int           cut_delay;                     // cycles from the grant to the cut, 0 or 1
  int           abort_too;
  int           reset_cycles;
  int           idle_cycles;
  int           cycle;
  int           received;
  int           failed;
  int           cuts;
  int           begin_cycle;
  int           last_cycle;

  // The store's gates are held open, as in the hypothesis array's own bench.
  sram_pair #(
    .HALF_BITS(128)
  ) u_gram_store (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .a_req       (write_req),
    .a_write     (2'b11),
    .a_addr      (write_addr),
    .a_wdata     (write_data),
    .a_grant     (write_grant),
    .a_rvalid    (write_rvalid),
    .b_req       (gram_rd_req),
    .b_write     (2'b00),
    .b_addr      (gram_rd_addr),
    .b_wdata     (256'd0),
    .b_grant     (gram_rd_grant),
    .b_rvalid    (gram_rvalid),
    .rdata       (gram_rdata),
    .a_req_next  (1'b1),
    .a_write_next(2'b11),
    .b_req_next  (1'b0),
    .b_write_next(2'b00)
  );

  hypothesis_array #(
    .MAC_LANES(LANES)
  ) u_dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .report_begin    (report_begin),
    .abort           (abort),
    .groups_known    (groups_known),
    .num_groups      (num_groups),
    .gram_count      (gram_count),
    .gram_count_next (gram_count_next),
    .gram_rd_req     (gram_rd_req),
    .gram_rd_req_next(gram_rd_req_next),
    .gram_rd_addr    (gram_rd_addr),
    .gram_rd_grant   (gram_rd_grant),
    .gram_rvalid     (gram_rvalid),
    .gram_rdata      (gram_rdata),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_group    (result_group),
    .result_hyp      (result_hyp),
    .result_sinr     (result_sinr),
    .hypothesis_clamp(hypothesis_clamp),
    .busy            (busy)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // GRAM COUNT
  always @(posedge clk) begin
    gram_count <= #1 gram_count_next;
  end

  assign gram_count_next = (reset || report_begin) ? '0 : gram_count + 9'(write_req && write_grant);

  // RESULTS
  always @(posedge clk) begin
    result_ready <= #1 1'b1;
    if (!reset && result_valid && result_ready) begin
      int index;
      index = 32 * int'(result_group) + int'(result_hyp);
      if (int'(result_group) >= groups) begin
        $error("result for group %0d beyond %0d groups at cycle %0d", result_group, groups, cycle);
        failed++;
      end else if (seen[index]) begin
        $error("second result for group %0d hypothesis %0d at cycle %0d", result_group, result_hyp, cycle);
        failed++;
      end else begin
        seen[index] = 1'b1;
        received++;
        last_cycle = cycle;
        if (result_sinr !== expected[index]) begin
          $error("group %0d hypothesis %0d at cycle %0d: sinr %010h, expected %010h", result_group, result_hyp,
                 cycle, result_sinr, expected[index]);
          failed++;
        end
      end
    end
  end

  // TRACES
  // Grants and bank loads of a report, in cycles after its report_begin. The report after the cut
  // must repeat the reference report's exactly, since a stray answer may neither delay a read nor
  // take its place. The edge that starts a trace is left out, since the bench sets begin_cycle there.
  int trace_kind;                              // 0 none, 1 reference, 2 report after the cut
  int reference_grants [$];
  int reference_loads [$];
  int final_grants [$];
  int final_loads [$];

  always @(posedge clk) begin
    if (!reset && trace_kind != 0 && cycle > begin_cycle) begin
      if (gram_rd_req && gram_rd_grant) begin
        if (trace_kind == 1) reference_grants.push_back(cycle - begin_cycle);
        else final_grants.push_back(cycle - begin_cycle);
      end
      if (u_dut.u_dispatch.gram_load) begin
        if (trace_kind == 1) reference_loads.push_back(cycle - begin_cycle);
        else final_loads.push_back(cycle - begin_cycle);
      end
    end
  end

  // MID-CYCLE SAMPLES
  // The grant, the wait and the predicted request of each cycle, taken at the falling edge and read
  // at the rising edge that ends the cycle. Read at the rising edge itself, they race the gated
  // clocks' registers in the simulator that sign-off runs.
  logic granted_in_cycle;
  logic waiting_in_cycle;
  logic request_next_in_cycle;

  always @(negedge clk) begin
    granted_in_cycle      <= gram_rd_req && gram_rd_grant;
    waiting_in_cycle      <= u_dut.u_dispatch.read_waiting && !gram_rvalid;
    request_next_in_cycle <= gram_rd_req_next;
  end

  function automatic void compare_traces(string what, int reference [$], int observed [$]);
    if (reference.size() != observed.size()) begin
      $error("%0d %s after the cut, %0d in the reference report", observed.size(), what, reference.size());
      failed++;
      return;
    end
    foreach (reference[index]) begin
      if (reference[index] != observed[index]) begin
        $error("%s %0d at cycle %0d after report_begin, cycle %0d in the reference report", what, index,
               observed[index], reference[index]);
        failed++;
        return;
      end
    end
  endfunction

  // REPORT
  // report_begin, then groups_known with the write of word 0, so that the first read can be granted
  // two cycles after report_begin. Writes give way to every predicted read, so each request is
  // granted in the cycle it is raised and a cut lands on a known grant. With cut set, the task returns
  // at the edge before the cycle of grant cut_at (counted from 1), or the cycle after it, and has
  // raised abort or reset for that cycle. CUT_BEGIN raises nothing, and the next report's
  // report_begin, with abort if asked, makes the cut.
  task automatic report(cut_t cut, int cut_at, int kind, bit begin_cuts = 1'b0, bit with_abort = 1'b0);
    int written;
    int granted;
    int waited;
    bit just_granted;

    foreach (seen[index]) seen[index] = 1'b0;
    received     = 0;
    abort        <= #1 with_abort;
    report_begin <= #1 1'b1;
    @(posedge clk);
    if (begin_cuts) begin
      check_cut(with_abort ? "report_begin with abort" : "report_begin");
    end
    begin_cycle  = cycle;
    trace_kind   = kind;
    abort        <= #1 1'b0;
    report_begin <= #1 1'b0;
    groups_known <= #1 1'b1;
    num_groups   <= #1 9'(groups);
    written = 0;
    granted = 0;
    waited  = 0;
    just_granted = 1'b0;
    forever begin
      if (cut != CUT_NONE && (cut_delay == 0 ? (request_next_in_cycle && granted == cut_at - 1)
                                             : (just_granted && granted == cut_at))) begin
        write_req <= #1 1'b0;
        if (cut == CUT_ABORT) abort <= #1 1'b1;
        if (cut == CUT_RESET) reset <= #1 1'b1;
        trace_kind = 0;
        return;
      end else if (request_next_in_cycle || written == groups) begin
        write_req <= #1 1'b0;
      end else begin
        write_req  <= #1 1'b1;
        write_addr <= #1 8'(written);
        write_data <= #1 gram_words[written];
      end
      @(posedge clk);
      groups_known <= #1 1'b0;
      just_granted = granted_in_cycle;
      if (write_req && write_grant) written++;
      if (just_granted) granted++;
      waited++;
      if (cut == CUT_NONE && received == groups * 32) begin
        write_req <= #1 1'b0;
        break;
      end
      if (waited == RESULT_LIMIT) begin
        $error("%0d of %0d results and %0d grants after %0d cycles", received, groups * 32, granted, waited);
        failed++;
        write_req <= #1 1'b0;
        break;
      end
    end
    repeat (20) @(posedge clk);
    trace_kind = 0;
    if (busy) begin
      $error("busy 20 cycles after the last result");
      failed++;
    end
  endtask

  // Called at the edge that ends the cut's cycle, which must hold the grant it cuts off, or with
  // cut_delay = 1 the wait for the word of the grant before it.
  function automatic void check_cut(string what);
    if (cut_delay == 0 && granted_in_cycle) begin
      cuts++;
      $display("%s at cycle %0d cuts off the read of word %0d granted in that cycle", what, cycle, gram_rd_addr);
    end else if (cut_delay == 1 && waiting_in_cycle) begin
      cuts++;
      $display("%s at cycle %0d cuts off the read granted in the cycle before", what, cycle);
    end else begin
      $error("%s at cycle %0d has no read to cut off", what, cycle);
      failed++;
    end
  endfunction

  task automatic hold_reset();
    repeat (reset_cycles - 1) @(posedge clk);
    reset <= #1 1'b0;
    repeat (3) @(posedge clk);
  endtask

  initial begin
    int file;
    int lines;
    int reference_cycles;
    logic [255:0] word;
    logic [39:0]  sinr;

    if (!$value$plusargs("case=%s", case_name)) case_name = "random_1";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "abort_begin";
    if (!$value$plusargs("cut=%d", cut_grant)) cut_grant = 2;
    if (!$value$plusargs("delay=%d", cut_delay)) cut_delay = 0;
    if (!$value$plusargs("abort_too=%d", abort_too)) abort_too = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 1;
    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 50;

    groups = 0;
    file = $fopen({case_folder, "/", case_name, ".gram.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "no Gram dump for case %s", case_name);
    end
    while ($fscanf(file, "%h", word) == 1) begin
      gram_words[groups] = word;
      groups++;
    end
    $fclose(file);
    lines = 0;
    file = $fopen({case_folder, "/", case_name, ".sinr.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "no SINR dump for case %s", case_name);
    end
    while ($fscanf(file, "%h", sinr) == 1) begin
      expected[lines] = sinr;
      lines++;
    end
    $fclose(file);
    if (groups < cut_grant || lines != groups * 32) begin
      $fatal(1, "case %s: %0d Gram words and %0d SINR lines, cut at grant %0d", case_name, groups, lines, cut_grant);
    end

    reset        = 1'b1;
    report_begin = 1'b0;
    abort        = 1'b0;
    groups_known = 1'b0;
    num_groups   = '0;
    write_req    = 1'b0;
    write_addr   = '0;
    write_data   = '0;
    cycle        = 0;
    received     = 0;
    failed       = 0;
    cuts         = 0;
    trace_kind   = 0;
    repeat (20) @(posedge clk);
    reset <= #1 1'b0;
    repeat (3) @(posedge clk);

    // REFERENCE REPORT
    report(CUT_NONE, 0, 1);
    reference_cycles = last_cycle - begin_cycle;
    $display("reference report: %0d grants, %0d loads, last result %0d cycles after report_begin",
             reference_grants.size(), reference_loads.size(), reference_cycles);
    repeat (10) @(posedge clk);

    // CUT
    case (scenario)
      // report_begin in the cycle after the abort
      "abort_begin": begin
        report(CUT_ABORT, cut_grant, 0);
        @(posedge clk);
        check_cut("abort");
      end
      // report_begin alone, or with abort if abort_too is set, cuts the read off
      "begin_cut": begin
        report(CUT_BEGIN, cut_grant, 0);
      end
      // a second abort on the first read of the report that the first one restarts
      "double": begin
        report(CUT_ABORT, cut_grant, 0);
        @(posedge clk);
        check_cut("abort");
        report(CUT_ABORT, 1, 0);
        @(posedge clk);
        check_cut("second abort");
      end
      // the dispatch stopped and idle while the stray answer comes back
      "abort_idle": begin
        report(CUT_ABORT, cut_grant, 0);
        @(posedge clk);
        check_cut("abort");
        abort <= #1 1'b0;
        repeat (idle_cycles) @(posedge clk);
      end
      "reset_cut": begin
        report(CUT_RESET, cut_grant, 0);
        @(posedge clk);
        check_cut("reset");
        hold_reset();
      end
      // a reset while the answer of a read cut off by an abort is still owed
      "reset_owed": begin
        report(CUT_ABORT, cut_grant, 0);
        @(posedge clk);
        check_cut("abort");
        abort <= #1 1'b0;
        reset <= #1 1'b1;
        @(posedge clk);
        hold_reset();
      end
      default: begin
        $fatal(1, "unknown scenario %s", scenario);
      end
    endcase

    // REPORT AFTER THE CUT
    report(CUT_NONE, 0, 2, scenario == "begin_cut", abort_too != 0);
    compare_traces("grant", reference_grants, final_grants);
    compare_traces("load", reference_loads, final_loads);
    if (received == groups * 32 && last_cycle - begin_cycle != reference_cycles) begin
      $error("last result %0d cycles after report_begin, %0d in the reference report", last_cycle - begin_cycle,
             reference_cycles);
      failed++;
    end
    if (received != groups * 32) begin
      $error("%0d of %0d results after the cut", received, groups * 32);
      failed++;
    end

    $display("scenario %s, case %s, cut %0d cycle(s) after grant %0d: %0d reads cut off, %0d results after the cut, %0d grants and %0d loads as traced, %0d failures",
             scenario, case_name, cut_delay, cut_grant, cuts, received, final_grants.size(), final_loads.size(), failed);
    u_dut.u_dispatch.u_gram_stray_check.summary();
    if (failed == 0) begin
      $display("PASS");
      $display("BENCH PASS");
    end else begin
      $display("FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
