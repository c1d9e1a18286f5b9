// Edge counter bound into every clock-gate cell, reporting the root gate's edges to the idle bench.
module root_gate_monitor (
  input logic clk,          // the cell's clock
  input logic gated_clk     // the cell's gated clock
);
  timeunit 1ns;
  timeprecision 1ps;

  // NAMES
  // The cell is found by the name of its instance, because sign-off's mutant runs read a flattened
  // netlist in which the clock gate wrapper is no module. Kept at module level: a block with its own
  // declarations adds a scope to %m in Verilator.
  localparam string WATCHED_GATE = "u_root_gate";
  string      monitor_path;
  string      gate_path;
  int         path_cut;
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
    monitor_path = $sformatf("%m");
    path_cut = monitor_path.len();
    for (int index = monitor_path.len() - 1; index >= 0; index--) begin
      if (monitor_path.getc(index) == 8'h2E) begin
        path_cut = index;
        break;
      end
    end
    gate_path = monitor_path.substr(0, path_cut - 1);
    watched = contains(gate_path, WATCHED_GATE);
    if (watched) begin
      idle_wake_tb.root_gate_found(gate_path);
    end
  end

  // EDGES
  always @(posedge gated_clk) begin
    if (watched && gated_clk === 1'b1) begin
      idle_wake_tb.root_gated_edge();
    end
  end

  always @(posedge clk) begin
    if (watched) begin
      idle_wake_tb.root_clock_edge();
    end
  end

  // The gated clock is read inside the high phase, where a cell with an unknown enable shows X.
  always @(posedge clk) begin
    #0.05;
    if (watched && $isunknown(gated_clk)) begin
      idle_wake_tb.root_gate_unknown();
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L root_gate_monitor u_wake_monitor (
  .clk      (CLK),
  .gated_clk(GCLK)
);
