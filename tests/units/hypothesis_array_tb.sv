// Self-checking testbench of hypothesis_array against the model's Gram and SINR dumps.
module hypothesis_array_tb;

  parameter int LANES = 4;

  localparam int MAX_GROUPS = 256;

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
  int           groups;
  int           stall_percent;
  int           write_gap;
  int           abort_after;
  int           expected_clamps;
  int           cycle;
  int           received;
  int           failed;
  int           clamps;
  int           begin_cycle;
  int           last_cycle;

  // The bench's own writes give no look-ahead, so the store's gates are held open.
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
    .gram_rd_req_next(),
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

  // GRAM WRITES
  // Words are written in order, and gram_count goes up the cycle after each granted write.
  always @(posedge clk) begin
    gram_count <= gram_count_next;
  end

  assign gram_count_next = (reset || report_begin) ? '0 : gram_count + 9'(write_req && write_grant);

  task automatic write_words();
    for (int g = 0; g < groups; g++) begin
      write_req  <= 1'b1;
      write_addr <= 8'(g);
      write_data <= gram_words[g];
      @(posedge clk);
      while (!write_grant) begin
        @(posedge clk);
      end
      write_req <= 1'b0;
      repeat (write_gap) @(posedge clk);
    end
  endtask

  // BACKPRESSURE
  always @(posedge clk) begin
    result_ready <= ($urandom_range(99) >= stall_percent);
  end

  // CHECK
  always @(posedge clk) begin
    if (!reset && hypothesis_clamp) begin
      clamps++;
    end
    if (!reset && result_valid && result_ready) begin
      int index;
      index = 32 * int'(result_group) + int'(result_hyp);
      if (int'(result_group) >= groups) begin
        $error("result for group %0d beyond %0d groups", result_group, groups);
        failed++;
      end else if (seen[index]) begin
        $error("second result for group %0d hypothesis %0d", result_group, result_hyp);
        failed++;
      end else begin
        seen[index] = 1'b1;
        received++;
        last_cycle = cycle;
        if (result_sinr !== expected[index]) begin
          $error("group %0d hypothesis %0d: sinr %010h, expected %010h", result_group, result_hyp,
                 result_sinr, expected[index]);
          failed++;
        end
      end
    end
  end

  task automatic start_report();
    report_begin <= 1'b1;
    @(posedge clk);
    report_begin <= 1'b0;
    begin_cycle  = cycle;
    @(posedge clk);
    groups_known <= 1'b1;
    num_groups   <= 9'(groups);
    @(posedge clk);
    groups_known <= 1'b0;
  endtask

  task automatic wait_results(int limit);
    int waited;
    waited = 0;
    while (received < groups * 32 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  initial begin
    int file;
    int lines;
    logic [255:0] word;
    logic [39:0]  sinr;

    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", write_gap)) write_gap = 0;
    if (!$value$plusargs("abort=%d", abort_after)) abort_after = 0;
    if (!$value$plusargs("clamps=%d", expected_clamps)) expected_clamps = -1;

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
    if (groups == 0 || lines != groups * 32) begin
      $fatal(1, "case %s: %0d Gram words and %0d SINR lines", case_name, groups, lines);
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
    clamps       = 0;
    repeat (20) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);

    // Abort part way through a report, then run the whole report again.
    if (abort_after > 0) begin
      start_report();
      fork
        write_words();
      join_none
      repeat (abort_after) @(posedge clk);
      abort <= 1'b1;
      @(posedge clk);
      abort <= 1'b0;
      wait fork;
      repeat (2) @(posedge clk);
      if (busy || result_valid) begin
        $error("busy %0b, result_valid %0b after abort", busy, result_valid);
        failed++;
      end
      repeat (100) @(posedge clk);
      if (busy || result_valid) begin
        $error("work appeared after abort");
        failed++;
      end
      foreach (seen[index]) seen[index] = 1'b0;
      received = 0;
      clamps   = 0;
    end

    start_report();
    write_words();
    wait_results(200000);
    repeat (20) @(posedge clk);

    if (received != groups * 32) begin
      $error("%0d of %0d results", received, groups * 32);
      failed++;
    end
    if (busy) begin
      $error("busy after the last result");
      failed++;
    end
    if (expected_clamps >= 0 && clamps != expected_clamps) begin
      $error("%0d clamp pulses, expected %0d", clamps, expected_clamps);
      failed++;
    end
    $display("FIGURE hypothesis_cycles %0d", last_cycle - begin_cycle);
    $display("FIGURE cycles_per_hypothesis_per_engine %0.2f",
             real'(last_cycle - begin_cycle) * LANES / (groups * 32));
    $display("case %s, %0d engines: %0d results, %0d clamped pivots, %0d failures", case_name, LANES,
             received, clamps, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
