// Self-checking testbench of csi_front against the reference model's case files.
module csi_front_tb;

  import csi_front_pkg::*;

  parameter int MAC_LANES = 4;

  localparam int MAX_BEATS   = 8192;
  localparam int MAX_REPORTS = 16;

  // DUT AND STORES
  logic         clk = 1'b0;
  logic         reset;
  logic         est_valid;
  logic [127:0] est_data;
  logic         est_kind;
  logic [7:0]   est_group;
  logic         est_last;
  logic         est_ready;
  logic         input_allowed;

  logic         factor_wr_req;
  logic         factor_wr_req_next;
  logic [7:0]   factor_wr_addr;
  logic [255:0] factor_wr_data;
  logic         factor_wr_grant;
  logic         factor_rd_req;
  logic         factor_rd_req_next;
  logic [7:0]   factor_rd_addr;
  logic         factor_rd_grant;
  logic         factor_rvalid;
  logic [255:0] factor_rdata;
  logic         factor_unused_rvalid;
  logic         gram_wr_req;
  logic         gram_wr_req_next;
  logic [7:0]   gram_wr_addr;
  logic [255:0] gram_wr_data;
  logic         gram_wr_grant;
  logic         gram_unused_grant;
  logic         gram_unused_rvalid [2];
  logic [255:0] gram_rdata;

  logic         report_begin;
  logic         groups_known;
  logic [8:0]   num_groups;
  logic [8:0]   gram_count;
  logic         input_done;
  logic [3:0]   input_error_code;
  logic         factor_clamp;
  logic         busy;

  csi_front #(
    .MAC_LANES(MAC_LANES)
  ) u_dut (
    .clk               (clk),
    .free_clk          (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .est_valid         (est_valid),
    .est_data          (est_data),
    .est_kind          (est_kind),
    .est_group         (est_group),
    .est_last          (est_last),
    .est_ready         (est_ready),
    .input_allowed     (input_allowed),
    .factor_wr_req     (factor_wr_req),
    .factor_wr_req_next(factor_wr_req_next),
    .factor_wr_addr    (factor_wr_addr),
    .factor_wr_data    (factor_wr_data),
    .factor_wr_grant   (factor_wr_grant),
    .factor_rd_req     (factor_rd_req),
    .factor_rd_req_next(factor_rd_req_next),
    .factor_rd_addr    (factor_rd_addr),
    .factor_rd_grant   (factor_rd_grant),
    .factor_rvalid     (factor_rvalid),
    .factor_rdata      (factor_rdata),
    .gram_wr_req       (gram_wr_req),
    .gram_wr_req_next  (gram_wr_req_next),
    .gram_wr_addr      (gram_wr_addr),
    .gram_wr_data      (gram_wr_data),
    .gram_wr_grant     (gram_wr_grant),
    .report_begin      (report_begin),
    .groups_known      (groups_known),
    .num_groups        (num_groups),
    .gram_count        (gram_count),
    .gram_count_next   (),
    .input_done        (input_done),
    .input_error_code  (input_error_code),
    .factor_clamp      (factor_clamp),
    .busy              (busy),
    .valid_seen        (),
    .stream_active     ()
  );

  sram_pair #(
    .HALF_BITS(128)
  ) u_factor_store (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .a_req       (factor_wr_req),
    .a_write     (2'b11),
    .a_addr      (factor_wr_addr),
    .a_wdata     (factor_wr_data),
    .a_grant     (factor_wr_grant),
    .a_rvalid    (factor_unused_rvalid),
    .b_req       (factor_rd_req),
    .b_write     (2'b00),
    .b_addr      (factor_rd_addr),
    .b_wdata     (256'd0),
    .b_grant     (factor_rd_grant),
    .b_rvalid    (factor_rvalid),
    .rdata       (factor_rdata),
    .a_req_next  (factor_wr_req_next),
    .a_write_next(2'b11),
    .b_req_next  (factor_rd_req_next),
    .b_write_next(2'b00)
  );

  sram_pair #(
    .HALF_BITS(128)
  ) u_gram_store (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .a_req       (gram_wr_req),
    .a_write     (2'b11),
    .a_addr      (gram_wr_addr),
    .a_wdata     (gram_wr_data),
    .a_grant     (gram_wr_grant),
    .a_rvalid    (gram_unused_rvalid[0]),
    .b_req       (1'b0),
    .b_write     (2'b00),
    .b_addr      (8'd0),
    .b_wdata     (256'd0),
    .b_grant     (gram_unused_grant),
    .b_rvalid    (gram_unused_rvalid[1]),
    .rdata       (gram_rdata),
    .a_req_next  (gram_wr_req_next),
    .a_write_next(2'b11),
    .b_req_next  (1'b0),
    .b_write_next(2'b00)
  );

  always #5 clk = ~clk;

  // CASE FILES
  string        case_name;
  string        case_dir;
  logic [139:0] beats [MAX_BEATS];
  logic [67:0]  reports [2 * MAX_REPORTS];
  logic [255:0] factor_expected [256];
  logic [255:0] gram_expected [256];
  logic [255:0] factor_written [256];
  int           beat_count;
  int           report_count;
  int           gap_percent;
  int           reset_at;
  int           dump_file;

  int           cycle;
  int           passed;
  int           failed;

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STREAM DRIVER
  int  next_beat;
  int  first_beat_cycle;
  int  first_channel_cycle;
  bit  first_channel_seen;

  always @(posedge clk) begin
    if (reset) begin
      est_valid <= 1'b0;
      next_beat <= 0;
    end else begin
      automatic int index = next_beat;
      if (est_valid && est_ready) begin
        if (next_beat == 0) begin
          first_beat_cycle <= cycle;
        end
        if (est_kind && !first_channel_seen) begin
          first_channel_seen  <= 1'b1;
          first_channel_cycle <= cycle;
        end
        index = next_beat + 1;
        next_beat <= index;
      end
      if (!est_valid || est_ready) begin
        if (index < beat_count && $urandom_range(99) >= gap_percent) begin
          est_valid <= 1'b1;
          {est_last, est_kind, est_group, est_data} <= beats[index][137:0];
        end else begin
          est_valid <= 1'b0;
          {est_last, est_kind, est_group, est_data} <= 'x;
        end
      end
    end
  end

  // REPORT SIDE
  // input_allowed falls after input_done and rises once every Gram word of a normal report is written.
  int  report_index;
  int  expected_groups;
  int  expected_code;
  bit  waiting_release;
  int  release_countdown;
  int  gram_written;
  int  factor_count;
  int  last_factor_cycle;
  int  last_gram_cycle;
  int  reports_done;

  always @(posedge clk) begin
    if (reset) begin
      input_allowed     <= 1'b1;
      waiting_release   <= 1'b0;
      report_index      <= -1;
      reports_done      <= 0;
      release_countdown <= 0;
    end else begin
      if (report_begin) begin
        report_index <= report_index + 1;
        gram_written <= 0;
        check(!waiting_release, "report_begin while the previous report is still held");
      end

      if (groups_known) begin
        check(num_groups == 9'(expected_groups), $sformatf("report %0d: N %0d, expected %0d",
              report_index, num_groups, expected_groups));
      end

      if (input_done) begin
        check(int'(input_error_code) == expected_code, $sformatf("report %0d: error code %0d, expected %0d",
              report_index, input_error_code, expected_code));
        if (expected_code != 0) begin
          check((num_groups == 0 ? 1 : int'(num_groups)) == expected_groups,
                $sformatf("report %0d: complete groups %0d at the error", report_index, num_groups));
        end
        input_allowed     <= 1'b0;
        waiting_release   <= 1'b1;
        release_countdown <= 20;
      end

      if (waiting_release && !input_done) begin
        if (expected_code != 0 || int'(gram_count) == expected_groups) begin
          if (release_countdown == 0) begin
            input_allowed   <= 1'b1;
            waiting_release <= 1'b0;
            reports_done    <= reports_done + 1;
          end else begin
            release_countdown <= release_countdown - 1;
          end
        end
      end
    end
  end

  // Expected code and N of the report in progress, from its first report beat.
  always_comb begin
    automatic int at = (report_index < 0) ? 0 : report_index;
    expected_code   = int'(reports[2 * at][45:42]);
    expected_groups = int'(reports[2 * at][16:9]) + 1;
  end

  // STORE WRITES
  always @(posedge clk) begin
    if (!reset && factor_wr_req && factor_wr_grant) begin
      factor_written[factor_wr_addr] <= factor_wr_data;
      factor_count      <= factor_count + 1;
      last_factor_cycle <= cycle;
    end
    if (!reset && gram_wr_req && gram_wr_grant) begin
      check(gram_wr_addr == gram_count[7:0], $sformatf("Gram word %0d written while gram_count is %0d",
            gram_wr_addr, gram_count));
      if (report_index == report_count - 1) begin
        check(gram_wr_data === gram_expected[gram_wr_addr],
              $sformatf("Gram word %0d: %h, expected %h", gram_wr_addr, gram_wr_data, gram_expected[gram_wr_addr]));
      end
      gram_written    <= gram_written + 1;
      last_gram_cycle <= cycle;
    end
  end

  // FACTOR LOOP LATENCY
  // Cycles from the rsqrt input to the scaled column's lane result, per set.
  int pivot_cycle [SETS];
  int loop_longest;

  always @(posedge clk) begin
    if (!reset) begin
      if (u_dut.u_factor.pivot_valid) begin
        pivot_cycle[u_dut.u_factor.pivot_owner] <= cycle;
      end
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        if (u_dut.result_valid[lane] && !u_dut.result_tag[lane][7] && u_dut.result_tag[lane][1]) begin
          if (cycle - pivot_cycle[u_dut.result_tag[lane][6:5]] + 1 > loop_longest) begin
            loop_longest <= cycle - pivot_cycle[u_dut.result_tag[lane][6:5]] + 1;
          end
        end
      end
    end
  end

  // BLOCK EXPONENT CHOICE
  // The whiten unit's exponent logic is swept by forcing its inputs, because the case files reach only
  // x = 0 to 5 and 15.
  logic [34:0]       sweep_largest;
  logic signed [4:0] sweep_exponent;
  logic signed [6:0] sweep_fit;

  function automatic int fit_reference(longint value);
    longint rounded;
    for (int shift = -15; shift <= 22; shift++) begin
      rounded = (shift <= 0) ? (value <<< -shift) : ((value + (64'sd1 <<< (shift - 1))) >>> shift);
      if (rounded <= 32767) begin
        return shift;
      end
    end
    return 23;
  endfunction

  task automatic check_fit(longint value);
    sweep_largest = value[34:0];
    #1;
    check(int'(u_dut.u_whiten.fit_next) == fit_reference(value),
          $sformatf("fit shift of %0d: %0d, expected %0d", value, u_dut.u_whiten.fit_next, fit_reference(value)));
  endtask

  task automatic check_exponent_choice();
    int expected;

    force u_dut.u_whiten.largest = sweep_largest;
    for (int length = 0; length <= 35; length++) begin
      check_fit((64'sd1 <<< length) - 1);
      if (length < 35) begin
        check_fit(64'sd1 <<< length);
      end
      if (length >= 16) begin
        check_fit((64'sd65535 <<< (length - 16)) - 1);
        check_fit(64'sd65535 <<< (length - 16));
      end
    end
    for (int index = 0; index < 2000; index++) begin
      check_fit(longint'({$urandom, $urandom} >> (29 + $urandom_range(35))));
    end
    release u_dut.u_whiten.largest;

    force u_dut.u_whiten.exponent = sweep_exponent;
    force u_dut.u_whiten.fit = sweep_fit;
    for (int exponent = -12; exponent <= 5; exponent++) begin
      for (int fit = -15; fit <= 21; fit++) begin
        sweep_exponent = 5'(exponent);
        sweep_fit      = 7'(fit);
        #1;
        expected = fit - 11 - 2 * exponent;
        expected = (expected < 0) ? 0 : (expected > 15) ? 15 : expected;
        check(int'(u_dut.u_whiten.block_next) == expected, $sformatf("x for shift %0d and e %0d: %0d, expected %0d",
              fit, exponent, u_dut.u_whiten.block_next, expected));
      end
    end
    release u_dut.u_whiten.exponent;
    release u_dut.u_whiten.fit;
  endtask

  // TEST
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "random_1";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end

    for (int index = 0; index < MAX_BEATS; index++) begin
      beats[index] = '0;
    end
    for (int index = 0; index < 2 * MAX_REPORTS; index++) begin
      reports[index] = '0;
    end
    for (int index = 0; index < 256; index++) begin
      factor_expected[index] = 'x;
      gram_expected[index]   = 'x;
    end

    $readmemh({case_dir, "/", case_name, ".in.hex"}, beats);
    $readmemh({case_dir, "/", case_name, ".out.hex"}, reports);
    beat_count = 0;
    while (beat_count < MAX_BEATS && beats[beat_count][138] === 1'b1) begin
      beat_count++;
    end
    report_count = 0;
    while (report_count < MAX_REPORTS && reports[2 * report_count][65] === 1'b1) begin
      report_count++;
    end
    if (beat_count == 0 || report_count == 0) begin
      $fatal(1, "case %s has no input beats or no reports", case_name);
    end

    // Every case has factor and Gram dumps of its last report.
    dump_file = $fopen({case_dir, "/", case_name, ".factor.hex"}, "r");
    if (dump_file == 0) begin
      $fatal(1, "case %s has no factor dump", case_name);
    end
    $fclose(dump_file);
    $readmemh({case_dir, "/", case_name, ".factor.hex"}, factor_expected);
    $readmemh({case_dir, "/", case_name, ".gram.hex"}, gram_expected);
    if ($isunknown(factor_expected[0]) || $isunknown(gram_expected[0])) begin
      $fatal(1, "case %s has no factor or Gram dump", case_name);
    end

    cycle              = 0;
    passed             = 0;
    failed             = 0;
    factor_count       = 0;
    loop_longest       = 0;
    first_channel_seen = 0;
    reset              = 1'b1;
    check_exponent_choice();
    repeat (20) @(posedge clk);
    reset <= 1'b0;

    // A core reset in mid-traffic clears the input and its skid buffer, and the stream starts again.
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      reset <= 1'b1;
      repeat (16) @(posedge clk);
      reset <= 1'b0;
    end

    // Every report must end and the front must drain.
    fork
      begin
        wait (reports_done == report_count);
        repeat (50) @(posedge clk);
      end
      begin
        repeat (400 * 1000) @(posedge clk);
        $error("case %s: time-out with %0d of %0d reports done", case_name, reports_done, report_count);
        failed++;
      end
    join_any
    disable fork;

    check(!busy, "front still busy at the end");
    check(next_beat == beat_count, $sformatf("%0d of %0d beats taken", next_beat, beat_count));

    // Factor words of the last report.
    for (int group = 0; group < expected_groups; group++) begin
      check(factor_written[group] === factor_expected[group],
            $sformatf("factor word %0d: %h, expected %h", group, factor_written[group], factor_expected[group]));
    end
    check(int'(gram_count) == expected_groups, $sformatf("gram_count %0d, expected %0d", gram_count, expected_groups));

    $display("%s: lanes %0d, beats %0d, reports %0d, factor loop %0d cycles", case_name, MAC_LANES, beat_count,
             report_count, loop_longest);
    if (first_channel_seen && expected_code == 0) begin
      $display("%s: residual phase %0d cycles a group, channel phase %0d cycles a group", case_name,
               (first_channel_cycle - first_beat_cycle) / expected_groups,
               (last_gram_cycle - first_channel_cycle) / expected_groups);
    end
    $display("%s: %0d passed, %0d failed", case_name, passed, failed);
    $finish;
  end

endmodule
