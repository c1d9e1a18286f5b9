// Checker bound into every clock-gate cell: the report controller's unit gate stays shut when idle.
module report_gate_check (
  input logic clk,          // the cell's clock
  input logic unit_clk      // the cell's gated clock
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  ERRORS_PRINTED = 8;
  localparam int  IDLE_DELAY_EDGES = 100;      // the bench's wait_cycles(100) before the idle window
  localparam int  SETTLE_EDGES = 8;            // from the last report beat to the unit's idle state
  localparam real IDLE_LENGTH_NS = 20100.0;    // the bench's idle loop

  // NAMES
  // The checker sits in every cell of its kind and watches only the report controller's unit gate.
  // It is bound to the cell and found by name, because sign-off's mutant runs read a flattened netlist
  // in which report_control is no module. Kept at module level: a block with its own declarations adds
  // a scope to %m in Verilator.
  localparam string WATCHED_GATE = "u_control.u_unit_gate";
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
    watched = contains(check_path, WATCHED_GATE);
  end

  // IDLE WINDOW
  // Found as the workload finds it: 100 edges after the first edge with every report taken and the
  // link idle, for 20,100 ns, with the bounds rounded as the FIGURE lines round them. The check starts
  // 8 edges after the link falls idle, because the root gate stops every unit clock through the idle
  // window itself and its hold-over is the stretch in which the unit gate must be seen shut. Mutant
  // 107 of run r05 (unit_active stuck at 1) leaves the gate open there, and no port shows it.
  longint     last_clk_edge_ps = -1;
  longint     period_ps = 0;
  bit         idle_seen = 1'b0;
  int         idle_edges = 0;
  bit         idle_known = 1'b0;
  bit         check_open = 1'b0;
  longint     check_start_ps = 0;
  longint     idle_start_ps = 0;
  longint     idle_end_ps = 0;
  longint     idle_start_ns = 0;
  longint     idle_end_ns = 0;

  // The window is counted on the block's free clock, since the cell's own clock stops with the
  // root gate while the engine is idle.
  always @(posedge csi_engine_tb.core_clk) begin
    longint  now;
    realtime now_ns;
    now_ns = $realtime;                        // a variable first: Verilator 5.046 multiplies $realtime as whole ns
    now = $rtoi(now_ns * 1000.0 + 0.5);
    if (last_clk_edge_ps >= 0) begin
      period_ps = now - last_clk_edge_ps;
    end
    last_clk_edge_ps = now;

    if (watched && workload && !idle_seen) begin
      if (csi_engine_tb.reports_received > 0 && csi_engine_tb.link_idle()) begin
        idle_seen = 1'b1;
        idle_edges = 0;
      end
    end else if (watched && workload && !idle_known) begin
      idle_edges++;
      if (idle_edges == SETTLE_EDGES) begin
        check_open = 1'b1;
        check_start_ps = now;
      end
      if (idle_edges == IDLE_DELAY_EDGES) begin
        idle_known = 1'b1;
        idle_start_ps = now;
        idle_end_ps = now + period_ps * ((longint'(IDLE_LENGTH_NS * 1000.0) + period_ps - 1) / period_ps);
        idle_start_ns = (idle_start_ps + 999) / 1000;
        idle_end_ns = idle_end_ps / 1000;
        $display("REPORT_GATE %s: workload idle window %0d to %0d ns", gate_name, idle_start_ns, idle_end_ns);
      end
    end
  end

  // GATED CLOCK EDGES
  // Each edge is judged at the next falling edge of core_clk, once the window's start, found at a rising
  // edge of the same time step, is surely known.
  longint     edges = 0;
  longint     window_edges = 0;
  bit         edge_pending = 1'b0;
  longint     edge_ps = 0;

  always @(posedge unit_clk) begin
    realtime now_ns;
    if (watched && unit_clk === 1'b1) begin
      now_ns = $realtime;
      if (edge_pending) begin
        judge();
      end
      edge_pending = 1'b1;
      edge_ps = $rtoi(now_ns * 1000.0 + 0.5);
    end
  end

  always @(negedge csi_engine_tb.core_clk) begin
    if (watched && edge_pending) begin
      judge();
    end
  end

  function automatic void judge();
    edge_pending = 1'b0;
    edges++;
    if (check_open && edge_ps > check_start_ps && (!idle_known || edge_ps <= idle_end_ns * 1000)) begin
      window_edges++;
      if (window_edges <= ERRORS_PRINTED) begin
        $error("REPORT_GATE FAIL %s: gated clock edge at %0.3f ns, after the last report and before the end of the idle window at %0d ns",
               gate_name, real'(edge_ps) / 1000.0, idle_end_ns);
      end
    end
  endfunction

  // SUMMARY
  final begin
    if (watched) begin
      $display("REPORT_GATE %s %s: %0d gated clock edges, %0d from 8 edges after the last report to the end of the idle window%s",
               window_edges == 0 ? "PASS" : "FAIL", gate_name, edges, window_edges,
               !workload ? "" : idle_known ? $sformatf(" %0d to %0d ns", idle_start_ns, idle_end_ns)
                                           : " (window not reached)");
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L report_gate_check u_report_gate_check (
  .clk     (CLK),
  .unit_clk(GCLK)
);
