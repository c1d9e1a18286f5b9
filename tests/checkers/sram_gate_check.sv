// Checker bound into every clock-gate cell and SRAM macro: a macro is clocked only in a cycle with an access.
package sram_gate_check_pkg;

  // MACROS AND THEIR GATES
  // Keyed by store and macro index (u_factor_store:0). The probe in each macro records the clock
  // edges that reach it and the ce_in that it takes at each, and the gate checker reads them.
  longint macro_edge_ps [string];
  logic   macro_ce_in [string];
  longint macro_edges [string];
  string  macro_names [string];
  string  gate_names [string];
  longint gate_edges [string];
  bit     census_done = 1'b0;

  function automatic int position_of(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return index;
      end
    end
    return -1;
  endfunction

  // The path element that holds "_store", as the flattened netlist's escaped names keep it too.
  function automatic string store_of(string path);
    int stop;
    int start;
    stop = position_of(path, "_store");
    if (stop < 0) begin
      return "";
    end
    stop += 5;
    start = stop;
    while (start > 0 && path.getc(start - 1) != 8'h2E && path.getc(start - 1) != 8'h5C) begin
      start--;
    end
    return path.substr(start, stop);
  endfunction

  // The digit after a marker such as "u_macro_gate_", as a key with its store, or "" if absent.
  function automatic string key_of(string path, string marker);
    int at;
    string store;
    at = position_of(path, marker);
    store = store_of(path);
    if (at < 0 || store == "" || at + marker.len() >= path.len()) begin
      return "";
    end
    return {store, ":", path.substr(at + marker.len(), at + marker.len())};
  endfunction

  function automatic string parent_of(string path);
    for (int index = path.len() - 1; index >= 0; index--) begin
      if (path.getc(index) == 8'h2E) begin
        return path.substr(0, index - 1);
      end
    end
    return path;
  endfunction

endpackage

module sram_gate_check (
  input logic enable,       // the cell's ENA, the macro enable or the core reset
  input logic test_enable,  // the cell's SE
  input logic macro_clk     // the cell's gated clock, the macro's clock pin
);
  timeunit 1ns;
  timeprecision 1ps;

  import sram_gate_check_pkg::*;

  localparam int  ERRORS_PRINTED = 8;          // $error lines per gate and kind; all are counted
  localparam int  IDLE_DELAY_EDGES = 100;      // the bench's wait_cycles(100) before the idle window
  localparam real IDLE_LENGTH_NS = 20100.0;    // the bench's idle loop
  localparam int  RESET_STRETCH = 16;          // cycles that the core's reset synchronizer adds
  localparam int  PRIMING_EDGES = 3;           // edges with core_rst_n low before the rebuilt reset is trusted

  // NAMES
  // The checker sits in every cell of its kind and watches the gates named u_macro_gate_0 and
  // u_macro_gate_1 in each store, because sign-off's mutant runs read a flattened netlist with no
  // store wrapper. Kept at module level: in Verilator a block with its own declarations adds a
  // scope to %m.
  string      test_name = "";
  string      gate_name;
  string      key;
  bit         workload = 1'b0;
  bit         watched = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    workload = (test_name == "workload");
    gate_name = parent_of($sformatf("%m"));
    key = key_of(gate_name, "u_macro_gate_");
    watched = (key != "");
    if (watched) begin
      gate_names[key] = gate_name;
      gate_edges[key] = 0;
    end
  end

  // CORE_CLK EDGE
  // The cell's ENA holds the wrapper's force_open, so it is high in reset whatever the macro enable
  // does, and outside reset it cannot tell an access from an enable stuck high. An edge is therefore
  // judged by the ce_in that the macro itself takes, read by the probe in the macro. Whether reset or
  // scan_en holds the gate open is read from the pins: the core reset is rebuilt from core_rst_n as
  // the design builds it (two synchronizer stages, then the stretch), and trusted once the pin has
  // been low at three edges in a row. Both are sampled on core_clk ahead of the root gate, before the
  // edge's nonblocking updates, as the cell's latch holds them, and the rebuilt reset moves only after
  // its sample is taken.
  logic [1:0] pin_stages;
  logic [4:0] stretch_left;
  logic       core_reset;
  int         low_edges = 0;
  bit         reset_known = 1'b0;

  longint     clk_edge_ps = -1;
  longint     last_clk_edge_ps = -1;
  longint     period_ps = 0;
  bit         known_at_edge = 1'b0;
  logic       reset_at_edge = 1'b0;
  logic       scan_at_edge = 1'b0;
  logic       enable_at_edge = 1'b0;

  // IDLE WINDOW
  // Found as the workload finds it: 100 edges of core_clk after the first edge with every report
  // taken and the link idle, for 20,100 ns, with the bounds rounded as the FIGURE lines round them.
  bit         idle_seen = 1'b0;
  int         idle_edges = 0;
  bit         idle_known = 1'b0;
  longint     idle_start_ps = 0;
  longint     idle_end_ps = 0;
  longint     idle_start_ns = 0;
  longint     idle_end_ns = 0;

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
    clk_edge_ps = now;
    known_at_edge = reset_known;
    reset_at_edge = reset_known && core_reset === 1'b1;
    scan_at_edge = csi_engine_tb.scan_en === 1'b1 || test_enable === 1'b1;
    enable_at_edge = enable;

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
        $display("SRAM_CLOCK %s: workload idle window %0d to %0d ns", gate_name, idle_start_ns, idle_end_ns);
      end
    end
  endfunction

  // MACRO CLOCK EDGES
  // Each edge is judged at the next falling edge of core_clk, when the probe has taken the macro's
  // ce_in at the same edge.
  longint     edges = 0;
  longint     accesses = 0;
  longint     open_edges = 0;                  // ce_in low, gate held open by reset or scan_en
  longint     disabled_edges = 0;              // ce_in low, gate not held open
  longint     unaligned_edges = 0;             // not at a core_clk rising edge
  longint     unseen_edges = 0;                // not taken by the macro
  longint     idle_window_edges = 0;
  longint     unjudged_edges = 0;              // before the core reset was known
  bit         edge_pending = 1'b0;
  longint     edge_ps = 0;

  function automatic void macro_rise();
    realtime now_ns;
    if (macro_clk === 1'b1) begin
      now_ns = $realtime;
      if (edge_pending) begin
        judge();                               // a second edge before the falling edge of core_clk
      end
      edge_pending = 1'b1;
      edge_ps = $rtoi(now_ns * 1000.0 + 0.5);
      gate_edges[key] = gate_edges[key] + 1;
    end
  endfunction

  // watched cells only
  always @(posedge csi_engine_tb.core_clk) begin
    if (watched) begin
      clock_rise();
    end
  end

  always @(posedge macro_clk) begin
    if (watched) begin
      macro_rise();
    end
  end

  always @(negedge csi_engine_tb.core_clk) begin
    if (watched && edge_pending) begin
      judge();
    end
  end

  function automatic void judge();
    real  at_ns;
    logic ce_in;
    edge_pending = 1'b0;
    at_ns = real'(edge_ps) / 1000.0;
    edges++;
    if (!macro_edge_ps.exists(key) || macro_edge_ps[key] != edge_ps) begin
      unseen_edges++;
      if (unseen_edges <= ERRORS_PRINTED) begin
        $error("SRAM_CLOCK FAIL %s: gated clock edge at %0.3f ns does not reach macro %0d of its store",
               gate_name, at_ns, key.getc(key.len() - 1) - 8'h30);
      end
      return;
    end
    ce_in = macro_ce_in[key];

    // EDGE WITH CE_IN LOW
    if (edge_ps != clk_edge_ps) begin
      unaligned_edges++;
      if (unaligned_edges <= ERRORS_PRINTED) begin
        $error("SRAM_CLOCK FAIL %s: macro clock edge at %0.3f ns is not at a core_clk rising edge (last at %0.3f ns)",
               gate_name, at_ns, real'(clk_edge_ps) / 1000.0);
      end
    end else if (!known_at_edge) begin
      unjudged_edges++;
    end else if (ce_in === 1'b1) begin
      accesses++;
    end else if (reset_at_edge || scan_at_edge) begin
      open_edges++;
    end else begin
      disabled_edges++;
      if (disabled_edges <= ERRORS_PRINTED) begin
        $error("SRAM_CLOCK FAIL %s: macro clock edge at %0.3f ns with ce_in %b, ENA %b, core reset %b, scan_en %b",
               gate_name, at_ns, ce_in, enable_at_edge, reset_at_edge, scan_at_edge);
      end
    end

    // EDGE IN THE WORKLOAD'S IDLE WINDOW
    if (idle_known && edge_ps >= idle_start_ns * 1000 && edge_ps <= idle_end_ns * 1000) begin
      idle_window_edges++;
      if (idle_window_edges <= ERRORS_PRINTED) begin
        $error("SRAM_CLOCK FAIL %s: macro clock edge at %0.3f ns inside the workload's idle window %0d to %0d ns",
               gate_name, at_ns, idle_start_ns, idle_end_ns);
      end
    end
  endfunction

  // SUMMARY
  final begin
    if (watched && edge_pending) begin
      judge();
    end
    if (watched) begin
      $display("SRAM_CLOCK %s %s: %0d accesses, %0d clock edges (%0d held open by reset or scan_en, %0d before the core reset was known), %0d with ce_in low, %0d off a core_clk edge, %0d not at the macro, %0d in the idle window%s",
               (disabled_edges + unaligned_edges + unseen_edges + idle_window_edges) == 0 ? "PASS" : "FAIL",
               gate_name, accesses, edges, open_edges, unjudged_edges, disabled_edges, unaligned_edges, unseen_edges,
               idle_window_edges,
               !workload ? "" : idle_known ? $sformatf(" %0d to %0d ns", idle_start_ns, idle_end_ns)
                                           : " (window not reached)");
    end
  end

endmodule

// Probe in each SRAM macro: the clock edges that reach it and the ce_in that it takes at each.
module sram_macro_probe (
  input logic clk,
  input logic ce_in
);
  timeunit 1ns;
  timeprecision 1ps;

  import sram_gate_check_pkg::*;

  string      macro_name;
  string      key;

  initial begin
    macro_name = parent_of($sformatf("%m"));
    key = key_of(macro_name, "u_macro_");
    if (key != "") begin
      macro_names[key] = macro_name;
      macro_edges[key] = 0;
    end
  end

  always @(posedge clk) begin
    realtime now_ns;
    if (key != "" && clk === 1'b1) begin
      now_ns = $realtime;
      macro_edge_ps[key] = $rtoi(now_ns * 1000.0 + 0.5);
      macro_ce_in[key] = ce_in;
      macro_edges[key] = macro_edges[key] + 1;
    end
  end

  // CENSUS
  // Run once, by the first probe to finish. A macro whose gate is gone or bypassed takes edges that
  // no watched gate gave.
  final begin
    string name;
    if (!census_done) begin
      census_done = 1'b1;
      if (macro_names.first(name)) begin
        do begin
          if (!gate_names.exists(name)) begin
            $error("SRAM_CLOCK FAIL %s: no clock gate u_macro_gate_%s in its store, %0d clock edges at the macro",
                   macro_names[name], name.substr(name.len() - 1, name.len() - 1), macro_edges[name]);
          end else if (gate_edges[name] != macro_edges[name]) begin
            $error("SRAM_CLOCK FAIL %s: %0d clock edges at the macro, %0d from its gate %s",
                   macro_names[name], macro_edges[name], gate_edges[name], gate_names[name]);
          end
        end while (macro_names.next(name));
      end
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L sram_gate_check u_sram_gate_check (
  .enable     (ENA),
  .test_enable(SE),
  .macro_clk  (GCLK)
);

bind fakeram_256x128 sram_macro_probe u_sram_macro_probe (
  .clk  (clk),
  .ce_in(ce_in)
);

bind fakeram_256x64 sram_macro_probe u_sram_macro_probe (
  .clk  (clk),
  .ce_in(ce_in)
);
