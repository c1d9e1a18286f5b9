// Testbench that streams one generated case into the engine and compares each report beat with the model's.
module survivor_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int INPUT_LINES  = 1024;
  localparam int OUTPUT_LINES = 64;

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
  string        case_name = "second_column";
  real          core_period_ns = 0.941;
  bit           clocks_running = 1'b0;
  longint       watchdog_cycles = 40000;

  // CASE
  logic [139:0] input_lines [0:INPUT_LINES-1];
  logic [67:0]  output_lines [0:OUTPUT_LINES-1];
  int           input_beats = 0;
  int           output_beats = 0;

  // LINK STATE
  bit           streaming = 1'b0;
  int           next_input = 0;
  int           next_output = 0;
  longint       core_cycle = 0;
  int           failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("%0.3f ns FAILED %s", $realtime, message);
    end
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

  // LINKS
  // Inputs change on the falling edge, where the registered outputs already hold the values that the
  // next rising edge sees, so each transfer is known before the edge that makes it.
  always @(negedge core_clk) begin : link_step
    logic [63:0] expected_data;
    bit          expected_last;

    if (streaming && rpt_valid === 1'b1) begin
      if (next_output >= output_beats) begin
        fail($sformatf("report beat %h (rpt_last %b) beyond the %0d expected", rpt_data, rpt_last, output_beats));
      end else begin
        expected_data = output_lines[next_output][63:0];
        expected_last = output_lines[next_output][64];
        if (next_output % 2 == 0) begin
          expected_data[55:48] = 8'(next_output / 2);
        end
        if (rpt_data !== expected_data || rpt_last !== expected_last) begin
          fail($sformatf("case %s report %0d beat %0d: expected %h last %b, seen %h last %b", case_name,
                         next_output / 2, next_output % 2, expected_data, expected_last, rpt_data, rpt_last));
        end else if (next_output % 2 == 1) begin
          $display("case %s report %0d: %h %h", case_name, next_output / 2, output_lines[next_output - 1][63:0],
                   rpt_data);
        end
        next_output++;
      end
    end

    est_valid = streaming && next_input < input_beats;
    if (est_valid) begin
      est_last  = input_lines[next_input][137];
      est_kind  = input_lines[next_input][136];
      est_group = input_lines[next_input][135:128];
      est_data  = input_lines[next_input][127:0];
      if (est_ready === 1'b1) begin
        next_input++;
      end
    end
  end

  initial begin : watchdog
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d of %0d report beats after %0d core cycles", next_output, output_beats,
                       watchdog_cycles));
        finish_run();
      end
    end
  end

  // RUN END
  task automatic finish_run();
    $display("summary: case %s, %0d of %0d input beats taken, %0d of %0d report beats checked, %0d failures",
             case_name, next_input, input_beats, next_output, output_beats, failures);
    if (failures == 0 && output_beats > 0 && next_output == output_beats && next_input == input_beats) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "case %s failed", case_name);
    end
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("case=%s", case_name));
    foreach (input_lines[line]) input_lines[line] = '0;
    foreach (output_lines[line]) output_lines[line] = '0;
    $readmemh({"tests/survivors/", case_name, ".in.hex"}, input_lines);
    $readmemh({"tests/survivors/", case_name, ".out.hex"}, output_lines);
    while (input_beats < INPUT_LINES && input_lines[input_beats][138] === 1'b1) input_beats++;
    while (output_beats < OUTPUT_LINES && output_lines[output_beats][65] === 1'b1) output_beats++;
    if (input_beats == 0 || output_beats == 0 || output_beats % 2 != 0) begin
      fail($sformatf("case %s: %0d input beats and %0d report beats read", case_name, input_beats, output_beats));
    end
    wait (clocks_running);
    $display("case %s: %0d input beats, %0d reports, core_clk %0.3f ns", case_name, input_beats, output_beats / 2,
             core_period_ns);

    // Reset, then the stream
    repeat (6) @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (64) @(posedge core_clk);

    streaming = 1'b1;
    wait (next_output >= output_beats);
    repeat (200) @(posedge core_clk);
    finish_run();
  end

endmodule
