// Self-checking testbench of mac_lane with random operations, addends and issue gaps.
module mac_lane_tb;

  import csi_front_pkg::*;

  localparam int OPERATIONS = 20000;
  localparam int LATENCY    = 3;

  logic               clk = 1'b0;
  logic               reset;
  logic               issue;
  lane_op_t           op;
  logic               add_valid;
  logic [7:0]         add_tag;
  logic signed [39:0] addend_re;
  logic signed [39:0] addend_im;
  logic               result_valid;
  logic [7:0]         result_tag;
  logic signed [39:0] result_re;
  logic signed [39:0] result_im;

  mac_lane u_dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .issue       (issue),
    .op          (op),
    .add_valid   (add_valid),
    .add_tag     (add_tag),
    .addend_re   (addend_re),
    .addend_im   (addend_im),
    .result_valid(result_valid),
    .result_tag  (result_tag),
    .result_re   (result_re),
    .result_im   (result_im)
  );

  always #5 clk = ~clk;

  // The external addend is a function of the tag, as the working sets and whitening supply it.
  function automatic logic signed [39:0] external(logic [7:0] tag, bit imaginary);
    return 40'(signed'({tag, tag, 8'(imaginary)})) * 40'sd977;
  endfunction

  assign addend_re = add_valid ? external(add_tag, 1'b0) : 'x;
  assign addend_im = add_valid ? external(add_tag, 1'b1) : 'x;

  // REFERENCE
  lane_op_t           sent [$];
  int                 sent_cycle [$];
  logic signed [39:0] model_re;
  logic signed [39:0] model_im;
  int                 cycle;
  int                 passed;
  int                 failed;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!reset && result_valid) begin
      lane_op_t           expected_op;
      logic signed [39:0] base_re;
      logic signed [39:0] base_im;
      logic signed [39:0] product_re;
      logic signed [39:0] product_im;
      int                 issued;
      expected_op = sent.pop_front();
      issued      = sent_cycle.pop_front();
      if (cycle - issued != LATENCY) begin
        failed++;
        $error("result latency %0d cycles, expected %0d", cycle - issued, LATENCY);
      end
      case (expected_op.addend)
        ADD_OWN: begin
          base_re = model_re;
          base_im = model_im;
        end
        ADD_EXTERNAL: begin
          base_re = external(expected_op.tag, 1'b0);
          base_im = external(expected_op.tag, 1'b1);
        end
        default: begin
          base_re = 0;
          base_im = 0;
        end
      endcase
      case (expected_op.product)
        PRODUCT: begin
          product_re = expected_op.x_re * expected_op.y_re - expected_op.x_im * expected_op.y_im;
          product_im = expected_op.x_im * expected_op.y_re + expected_op.x_re * expected_op.y_im;
        end
        CONJUGATE: begin
          product_re = expected_op.x_re * expected_op.y_re + expected_op.x_im * expected_op.y_im;
          product_im = expected_op.x_im * expected_op.y_re - expected_op.x_re * expected_op.y_im;
        end
        default: begin
          product_re = expected_op.x_re * expected_op.x_re + expected_op.x_im * expected_op.x_im;
          product_im = expected_op.y_re * expected_op.y_re + expected_op.y_im * expected_op.y_im;
        end
      endcase
      model_re = expected_op.subtract ? base_re - product_re : base_re + product_re;
      model_im = expected_op.subtract ? base_im - product_im : base_im + product_im;
      if (result_re !== model_re || result_im !== model_im || result_tag !== expected_op.tag) begin
        failed++;
        $error("result %0d %0d tag %h, expected %0d %0d tag %h", result_re, result_im, result_tag,
               model_re, model_im, expected_op.tag);
      end else begin
        passed++;
      end
    end
  end

  // STIMULUS
  // Operands span the full 17-bit range, and an accumulation never follows an idle lane.
  initial begin
    cycle  = 0;
    passed = 0;
    failed = 0;
    reset  = 1'b1;
    issue  = 1'b0;
    op     = '0;
    repeat (16) @(posedge clk);
    reset <= 1'b0;

    for (int index = 0; index < OPERATIONS; index++) begin
      lane_op_t next;
      @(posedge clk);
      next.x_re     = 17'($urandom);
      next.x_im     = 17'($urandom);
      next.y_re     = 17'($urandom);
      next.y_im     = 17'($urandom);
      next.product  = product_t'($urandom_range(2));
      next.subtract = 1'($urandom);
      next.addend   = addend_t'((index == 0) ? 0 : $urandom_range(2));
      next.tag      = 8'($urandom);
      if (next.addend != ADD_OWN && $urandom_range(3) == 0) begin
        issue <= 1'b0;
        op    <= 'x;
        @(posedge clk);
      end
      issue <= 1'b1;
      op    <= next;
      sent.push_back(next);
      sent_cycle.push_back(cycle + 1);
    end
    @(posedge clk);
    issue <= 1'b0;
    op    <= 'x;
    repeat (8) @(posedge clk);

    if (sent.size() != 0) begin
      failed += sent.size();
      $error("%0d operations never returned", sent.size());
    end
    $display("mac_lane: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
