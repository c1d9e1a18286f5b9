// Self-checking testbench of rsqrt_unit over every pivot.
module rsqrt_unit_tb;

  localparam int PIVOTS = 32767;
  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        reset;
  logic        in_valid;
  logic [14:0] in_pivot;
  logic        out_valid;
  logic [15:0] out_rinv;

  logic [15:0] expected [PIVOTS];
  logic [14:0] sent [$];
  int          cycle;
  int          sent_cycle [$];
  int          passed;
  int          failed;

  rsqrt_unit u_dut (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_pivot (in_pivot),
    .out_valid(out_valid),
    .out_rinv (out_rinv)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CHECK
  always @(posedge clk) begin
    if (!reset && out_valid) begin
      logic [14:0] pivot;
      int          issued;
      if (sent.size() == 0) begin
        $error("out_valid with nothing in flight at cycle %0d", cycle);
        failed++;
      end else begin
        pivot  = sent.pop_front();
        issued = sent_cycle.pop_front();
        if (cycle - issued != LATENCY) begin
          $error("pivot %0d: latency %0d", pivot, cycle - issued);
          failed++;
        end else if (out_rinv !== expected[pivot - 1]) begin
          $error("pivot %0d: R %h, expected %h", pivot, out_rinv, expected[pivot - 1]);
          failed++;
        end else begin
          passed++;
        end
      end
    end
  end

  // STIMULUS
  // Every pivot in order, with an idle cycle after each 97th to exercise the valid pipeline.
  initial begin
    $readmemh("tests/cases/rsqrt.hex", expected);
    for (int index = 0; index < PIVOTS; index++) begin
      if ($isunknown(expected[index])) begin
        $fatal(1, "tests/cases/rsqrt.hex has no value for pivot %0d", index + 1);
      end
    end

    cycle    = 0;
    passed   = 0;
    failed   = 0;
    reset    = 1'b1;
    in_valid = 1'b0;
    in_pivot = '0;
    repeat (16) @(posedge clk);
    reset <= 1'b0;

    for (int pivot = 1; pivot <= PIVOTS; pivot++) begin
      @(posedge clk);
      in_valid <= 1'b1;
      in_pivot <= 15'(pivot);
      sent.push_back(15'(pivot));
      sent_cycle.push_back(cycle + 1);
      if (pivot % 97 == 0) begin
        @(posedge clk);
        in_valid <= 1'b0;
        in_pivot <= 'x;
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (8) @(posedge clk);

    if (sent.size() != 0) begin
      $error("%0d pivots never returned", sent.size());
      failed += sent.size();
    end
    $display("rsqrt_unit: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
