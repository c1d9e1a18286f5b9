// Checker bound into every clock-gate cell and SRAM macro: a macro gate's registered enable equals the macro's ce_in in every cycle.
package sram_lookahead_check_pkg;

  // ce_in of each macro as it is now, and the names on both sides, keyed by store and macro index
  // (u_gram_store:0) as in the SRAM gate checker, whose name functions this one uses.
  logic  macro_ce_in [string];
  string macro_names [string];
  string gate_names [string];
  bit    census_done = 1'b0;

endpackage

module sram_lookahead_check (
  input logic store_clk,    // the cell's CLK, the store's clock
  input logic enable,       // the cell's ENA, the registered look-ahead or the core reset
  input logic test_enable   // the cell's SE
);
  timeunit 1ns;
  timeprecision 1ps;

  import sram_gate_check_pkg::key_of;
  import sram_gate_check_pkg::parent_of;
  import sram_lookahead_check_pkg::*;

  localparam int ERRORS_PRINTED = 8;           // $error lines per gate and kind; all are counted
  localparam int RESET_STRETCH = 16;           // cycles that the core's reset synchronizer adds
  localparam int PRIMING_EDGES = 3;            // edges with core_rst_n low before the rebuilt reset is trusted

  // NAMES
  // Kept at module level, because in Verilator a block with its own declarations adds a scope to %m.
  string gate_name;
  string key;
  bit    watched = 1'b0;

  initial begin
    gate_name = parent_of($sformatf("%m"));
    key = key_of(gate_name, "u_macro_gate_");
    watched = (key != "");
    if (watched) begin
      gate_names[key] = gate_name;
    end
  end

  // CORE RESET
  // Rebuilt from core_rst_n as the design builds it, on core_clk ahead of the root gate, since a
  // flattened netlist has no core_reset net to read. Each edge keeps the value from before its own
  // update, which is what the gated registers saw at that edge.
  logic [1:0] pin_stages;
  logic [4:0] stretch_left;
  logic       core_reset;
  int         low_edges = 0;
  bit         reset_known = 1'b0;
  longint     clk_edge_ps = -1;
  bit         known_at_edge = 1'b0;
  bit         reset_at_edge = 1'b0;

  function automatic longint now_ps();
    realtime now_ns;
    now_ns = $realtime;                        // a variable first: Verilator 5.046 multiplies $realtime as whole ns
    return $rtoi(now_ns * 1000.0 + 0.5);
  endfunction

  function automatic void clock_rise();
    logic reset_next;
    clk_edge_ps = now_ps();
    known_at_edge = reset_known;
    reset_at_edge = reset_known && core_reset === 1'b1;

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
  endfunction

  // STORE CLOCK EDGES
  // The cell's ENA and SE and the macro's ce_in are taken at the store clock's rising edge, before
  // the edge's nonblocking updates, and judged at the next falling edge of core_clk, once the
  // reset of that edge is known. A cycle in which the root gate stops the store clock has no edge
  // and nothing to judge.
  longint cycles = 0;
  longint accesses = 0;
  longint held_open = 0;                       // reset or scan_en holds the gate open
  longint unjudged = 0;                        // before the core reset was known
  longint missed = 0;                          // ce_in high, enable low
  longint spare = 0;                           // enable high, ce_in low
  longint unknown = 0;                         // either one unknown
  longint unaligned = 0;                       // not at a core_clk rising edge
  bit     sample_pending = 1'b0;
  longint sample_ps = 0;
  logic   sample_enable;
  logic   sample_test;
  logic   sample_ce_in;

  always @(posedge csi_engine_tb.core_clk) begin
    if (watched) begin
      clock_rise();
    end
  end

  always @(posedge store_clk) begin
    if (watched && store_clk === 1'b1) begin
      if (sample_pending) begin
        judge();
      end
      sample_pending = 1'b1;
      sample_ps = now_ps();
      sample_enable = enable;
      sample_test = test_enable;
      sample_ce_in = macro_ce_in.exists(key) ? macro_ce_in[key] : 1'bx;
    end
  end

  always @(negedge csi_engine_tb.core_clk) begin
    if (watched && sample_pending) begin
      judge();
    end
  end

  function automatic void judge();
    real at_ns;
    sample_pending = 1'b0;
    at_ns = real'(sample_ps) / 1000.0;
    cycles++;
    if (sample_ps != clk_edge_ps) begin
      unaligned++;
      if (unaligned <= ERRORS_PRINTED) begin
        $error("SRAM_LOOKAHEAD FAIL %s: store clock edge at %0.3f ns is not at a core_clk rising edge", gate_name, at_ns);
      end
    end else if (!known_at_edge) begin
      unjudged++;
    end else if (reset_at_edge || sample_test === 1'b1 || csi_engine_tb.scan_en === 1'b1) begin
      held_open++;
    end else if ($isunknown(sample_enable) || $isunknown(sample_ce_in)) begin
      unknown++;
      if (unknown <= ERRORS_PRINTED) begin
        $error("SRAM_LOOKAHEAD FAIL %s: cycle ending at %0.3f ns with gate enable %b and ce_in %b",
               gate_name, at_ns, sample_enable, sample_ce_in);
      end
    end else if (sample_ce_in && !sample_enable) begin
      missed++;
      if (missed <= ERRORS_PRINTED) begin
        $error("SRAM_LOOKAHEAD FAIL %s: access at %0.3f ns with the gate's enable low, so the macro misses the edge",
               gate_name, at_ns);
      end
    end else if (!sample_ce_in && sample_enable) begin
      spare++;
      if (spare <= ERRORS_PRINTED) begin
        $error("SRAM_LOOKAHEAD FAIL %s: gate enabled for the edge at %0.3f ns with ce_in low", gate_name, at_ns);
      end
    end else if (sample_ce_in) begin
      accesses++;
    end
  endfunction

  // SUMMARY
  final begin
    if (watched && sample_pending) begin
      judge();
    end
    if (watched) begin
      $display("SRAM_LOOKAHEAD %s %s: %0d store clock cycles, %0d accesses, %0d held open by reset or scan_en, %0d before the core reset was known, %0d accesses missed, %0d spare edges, %0d unknown, %0d off a core_clk edge%s",
               (missed + spare + unknown + unaligned) == 0 && macro_names.exists(key) ? "PASS" : "FAIL",
               gate_name, cycles, accesses, held_open, unjudged, missed, spare, unknown, unaligned,
               macro_names.exists(key) ? "" : ", no macro of this key");
    end
  end

endmodule

// Probe in each SRAM macro: its ce_in as it is now.
module sram_enable_probe (
  input logic ce_in
);
  timeunit 1ns;
  timeprecision 1ps;

  import sram_gate_check_pkg::key_of;
  import sram_gate_check_pkg::parent_of;
  import sram_lookahead_check_pkg::*;

  string macro_name;
  string key;

  initial begin
    macro_name = parent_of($sformatf("%m"));
    key = key_of(macro_name, "u_macro_");
    if (key != "") begin
      macro_names[key] = macro_name;
      macro_ce_in[key] = ce_in;
    end
  end

  always @(ce_in) begin
    if (key != "") begin
      macro_ce_in[key] = ce_in;
    end
  end

  // CENSUS
  // Run once, by the first probe to finish: every macro needs a watched gate of its key.
  final begin
    string name;
    if (!census_done) begin
      census_done = 1'b1;
      if (macro_names.first(name)) begin
        do begin
          if (!gate_names.exists(name)) begin
            $error("SRAM_LOOKAHEAD FAIL %s: no clock gate u_macro_gate_%s in its store",
                   macro_names[name], name.substr(name.len() - 1, name.len() - 1));
          end
        end while (macro_names.next(name));
      end
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L sram_lookahead_check u_sram_lookahead_check (
  .store_clk  (CLK),
  .enable     (ENA),
  .test_enable(SE)
);

bind fakeram_256x128 sram_enable_probe u_sram_enable_probe (
  .ce_in(ce_in)
);

bind fakeram_256x64 sram_enable_probe u_sram_enable_probe (
  .ce_in(ce_in)
);
