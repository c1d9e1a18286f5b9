// Checker bound into every clock-gate cell: the root gate is shut through the idle window and open in reset and scan.
module root_gate_check (
  input logic enable,       // the cell's ENA, the wake enable or the core reset
  input logic test_enable,  // the cell's SE
  input logic gated_clk     // the cell's gated clock
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  ERRORS_PRINTED = 8;          // $error lines per kind; all are counted
  localparam int  IDLE_DELAY_EDGES = 100;      // the bench's wait_cycles(100) before the idle window
  localparam real IDLE_LENGTH_NS = 20100.0;    // the bench's idle loop
  localparam int  RESET_STRETCH = 16;          // cycles that the core's reset synchronizer adds
  localparam int  PRIMING_EDGES = 3;           // edges with core_rst_n low before the rebuilt reset is trusted

  // NAMES
  // The checker sits in every cell of its kind and watches only the root gate, found by name, because
  // sign-off's mutant runs read a flattened netlist with no clock_gate wrapper. Kept at module level:
  // a block with its own declarations adds a scope to %m in Verilator.
  localparam string WATCHED_GATE = "u_root_gate";
  string      test_name = "";
  string      check_path;
  int         path_cut;
  string      gate_name;
  bit         workload = 1'b0;
  bit         watched = 1'b0;

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    workload = (test_name == "workload");
    check_path = $sformatf("%m");
    path_cut = check_path.len();
    for (int index = check_path.len() - 1; index >= 0; index--) begin
      if (check_path.getc(index) == 8'h2E) begin
        path_cut = index;
        break;
      end
    end
    gate_name = check_path.substr(0, path_cut - 1);
    watched = contains(gate_name, WATCHED_GATE);
  end

  // CORE_CLK EDGE
  // The flattened netlist keeps the cell's pins but neither the wrapper's force_open nor the reset
  // synchronizer's output, so the core reset is rebuilt here from the core_rst_n pin as the design
  // builds it: two synchronizer stages, then the stretch. It is trusted once the pin has been low at
  // three edges in a row, from when on it no longer depends on the flops' start values. scan_en is
  // read at the pin and at the cell's SE. All are sampled before the edge's nonblocking updates, as
  // the cell's latch holds them, and the rebuilt reset moves only after its sample is taken.
  logic [1:0] pin_stages;
  logic [4:0] stretch_left;
  logic       core_reset;
  int         low_edges = 0;
  bit         reset_known = 1'b0;

  longint     clk_edge_ps = -1;
  longint     last_clk_edge_ps = -1;
  longint     period_ps = 0;
  bit         cycle_pending = 1'b0;
  logic       reset_at_edge = 1'b0;
  logic       scan_at_edge = 1'b0;
  logic       enable_at_edge = 1'b0;
  logic       se_at_edge = 1'b0;
  longint     edges = 0;
  longint     window_edges = 0;
  bit         edge_pending = 1'b0;
  longint     edge_ps = 0;
  longint     last_edge_ps = -1;

  // IDLE WINDOW
  // Found as the workload finds it: 100 edges after the first edge with every report taken and the
  // link idle, for 20,100 ns, with the bounds rounded as the FIGURE lines round them. The edges are
  // core_clk's ahead of the gate.
  bit         idle_seen = 1'b0;
  int         idle_edges = 0;
  bit         idle_known = 1'b0;
  longint     idle_start_ps = 0;
  longint     idle_end_ps = 0;
  longint     idle_start_ns = 0;
  longint     idle_end_ns = 0;
  longint     window_clk_edges = 0;

  function automatic void clock_rise();
    longint  now;
    realtime now_ns;
    logic    reset_next;

    now_ns = $realtime;                      // a variable first: Verilator 5.046 multiplies $realtime as whole ns
    now = $rtoi(now_ns * 1000.0 + 0.5);
    if (last_clk_edge_ps >= 0) begin
      period_ps = now - last_clk_edge_ps;
    end
    last_clk_edge_ps = now;

    if (cycle_pending) begin
      judge_cycle();
    end
    cycle_pending = 1'b1;
    clk_edge_ps = now;
    reset_at_edge = reset_known && core_reset === 1'b1;
    scan_at_edge = csi_engine_tb.scan_en === 1'b1 || test_enable === 1'b1;
    enable_at_edge = enable;
    se_at_edge = test_enable;

    // reset synchronizer and stretch
    if (csi_engine_tb.core_rst_n === 1'b0) begin
      low_edges = (low_edges < PRIMING_EDGES) ? low_edges + 1 : low_edges;
    end else begin
      low_edges = 0;
    end
    if (low_edges == PRIMING_EDGES) begin
      reset_known = 1'b1;
    end
    reset_next = !pin_stages[1] || (stretch_left != 5'd0);
    if (!pin_stages[1]) begin
      stretch_left = 5'(RESET_STRETCH);
    end else if (stretch_left != 5'd0) begin
      stretch_left = stretch_left - 5'd1;
    end
    pin_stages = {pin_stages[0], csi_engine_tb.core_rst_n};
    core_reset = reset_next;

    if (workload && !idle_seen) begin
      if (csi_engine_tb.reports_received > 0 && csi_engine_tb.link_idle()) begin
        idle_seen = 1'b1;
        idle_edges = 0;
      end
    end else if (workload && !idle_known) begin
      idle_edges++;
      if (idle_edges == IDLE_DELAY_EDGES) begin
        idle_known = 1'b1;
        idle_start_ps = now;
        idle_end_ps = now + period_ps * ((longint'(IDLE_LENGTH_NS * 1000.0) + period_ps - 1) / period_ps);
        idle_start_ns = (idle_start_ps + 999) / 1000;
        idle_end_ns = idle_end_ps / 1000;
        $display("ROOT_GATE %s: workload idle window %0d to %0d ns", gate_name, idle_start_ns, idle_end_ns);
      end
    end
    if (idle_known && now >= idle_start_ns * 1000 && now <= idle_end_ns * 1000) begin
      window_clk_edges++;
    end
  endfunction

  // GATED CLOCK EDGES
  // Each edge is judged at the next falling edge of core_clk, once every process of the rising edge
  // has run.
  function automatic void gated_rise();
    realtime now_ns;
    if (gated_clk === 1'b1) begin
      now_ns = $realtime;
      if (edge_pending) begin
        judge_edge();
      end
      edge_pending = 1'b1;
      edge_ps = $rtoi(now_ns * 1000.0 + 0.5);
    end
  endfunction

  function automatic void clock_fall();
    if (edge_pending) begin
      judge_edge();
    end
    if (cycle_pending) begin
      judge_cycle();
    end
  endfunction

  function automatic void judge_edge();
    edge_pending = 1'b0;
    edges++;
    last_edge_ps = edge_ps;
    if (idle_known && edge_ps >= idle_start_ns * 1000 && edge_ps <= idle_end_ns * 1000) begin
      window_edges++;
      if (window_edges <= ERRORS_PRINTED) begin
        $error("ROOT_GATE FAIL %s: gated core_clk edge at %0.3f ns inside the workload's idle window %0d to %0d ns",
               gate_name, real'(edge_ps) / 1000.0, idle_start_ns, idle_end_ns);
      end
    end
  endfunction

  // watched cells only
  always @(posedge csi_engine_tb.core_clk) begin
    if (watched) begin
      clock_rise();
    end
  end

  always @(posedge gated_clk) begin
    if (watched) begin
      gated_rise();
    end
  end

  always @(negedge csi_engine_tb.core_clk) begin
    if (watched) begin
      clock_fall();
    end
  end

  // RESET AND SCAN_EN OPEN THE GATE
  // The core reset must reach ENA through the wrapper's force_open, and the gate must pass the edge
  // whenever the core reset or scan_en is high.
  longint     held_open_cycles = 0;
  longint     closed_cycles = 0;
  longint     reset_enable_low = 0;

  function automatic void judge_cycle();
    cycle_pending = 1'b0;
    if (reset_at_edge && enable_at_edge !== 1'b1) begin
      reset_enable_low++;
      if (reset_enable_low <= ERRORS_PRINTED) begin
        $error("ROOT_GATE FAIL %s: ENA %b at the core_clk edge at %0.3f ns while the core reset is high",
               gate_name, enable_at_edge, real'(clk_edge_ps) / 1000.0);
      end
    end
    if (reset_at_edge || scan_at_edge) begin
      held_open_cycles++;
      if (last_edge_ps != clk_edge_ps) begin
        closed_cycles++;
        if (closed_cycles <= ERRORS_PRINTED) begin
          $error("ROOT_GATE FAIL %s: no gated edge at the core_clk edge at %0.3f ns with core reset %b, scan_en %b (ENA %b, SE %b)",
                 gate_name, real'(clk_edge_ps) / 1000.0, reset_at_edge, csi_engine_tb.scan_en, enable_at_edge, se_at_edge);
        end
      end
    end
  endfunction

  // SUMMARY
  final begin
    if (watched) begin
      $display("ROOT_GATE %s %s: %0d gated clock edges, %0d in the idle window%s; %0d cycles in reset or scan, %0d of them shut, %0d with ENA low in reset",
               (window_edges + closed_cycles + reset_enable_low) == 0 ? "PASS" : "FAIL", gate_name, edges, window_edges,
               !workload ? "" : idle_known ? $sformatf(" %0d to %0d ns of %0d core_clk edges", idle_start_ns, idle_end_ns, window_clk_edges)
                                           : " (window not reached)",
               held_open_cycles, closed_cycles, reset_enable_low);
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L root_gate_check u_root_gate_check (
  .enable     (ENA),
  .test_enable(SE),
  .gated_clk  (GCLK)
);
