Checker of the SRAM clock gates, added to the testbench of the patched copy.

--- /dev/null
+++ b/tb/sram_clock_check.sv
@@ -0,0 +1,213 @@
+// Checker bound into every store wrapper: an SRAM macro is clocked only in a cycle with an access.
+module sram_clock_check #(
+  parameter int HALF_BITS = 128
+) (
+  input logic       clk,
+  input logic       reset,
+  input logic       scan_en,
+  input logic [1:0] macro_enable
+);
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int  ERRORS_PRINTED = 8;          // $error lines per macro and kind; all are counted
+  localparam int  IDLE_DELAY_EDGES = 100;      // the bench's wait_cycles(100) before the idle window
+  localparam real IDLE_LENGTH_NS = 20100.0;    // the bench's idle loop
+
+  // MACRO CLOCK PINS
+  // Read at the macros themselves, so the check holds whatever drives them, a gate or core_clk itself.
+  // The names are found upward, in the store wrapper around the checker.
+  logic [1:0] pin_clk;
+
+  if (HALF_BITS == 128) begin : g_pins_wide
+    assign pin_clk[0] = g_wide.u_macro_0.clk;
+    assign pin_clk[1] = g_wide.u_macro_1.clk;
+  end else begin : g_pins_narrow
+    assign pin_clk[0] = g_narrow.u_macro_0.clk;
+    assign pin_clk[1] = g_narrow.u_macro_1.clk;
+  end
+
+  // NAMES
+  // Kept at module level: a block with its own declarations adds a scope to %m in Verilator.
+  string      test_name = "";
+  string      check_path;
+  int         path_cut;
+  string      store_name;
+  string      block_name;
+  string      macro_name [2];
+  bit         workload = 1'b0;
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    workload = (test_name == "workload");
+    check_path = $sformatf("%m");
+    path_cut = check_path.len();
+    for (int index = check_path.len() - 1; index >= 0; index--) begin
+      if (check_path.getc(index) == 8'h2E) begin
+        path_cut = index;
+        break;
+      end
+    end
+    store_name = check_path.substr(0, path_cut - 1);
+    block_name = (HALF_BITS == 128) ? "g_wide" : "g_narrow";
+    for (int macro = 0; macro < 2; macro++) begin
+      macro_name[macro] = $sformatf("%s.%s.u_macro_%0d", store_name, block_name, macro);
+    end
+  end
+
+  // CORE_CLK EDGE
+  // The gated edge comes a delta later than core_clk's, after the flops that move ce_in may have run.
+  // The enables are sampled here, before any nonblocking update of the edge, and each macro edge is
+  // judged at the next falling edge, when every process of the rising edge has run.
+  bit         armed = 1'b0;                    // the store's reset has been seen: judge nothing before
+  longint     clk_edge_ps = -1;
+  longint     last_clk_edge_ps = -1;
+  longint     period_ps = 0;
+  logic [1:0] enable_at_edge = 2'b00;
+  logic       reset_at_edge = 1'b0;
+  logic       scan_en_at_edge = 1'b0;
+  logic       open_at_edge = 1'b0;
+
+  // IDLE WINDOW
+  // Found as the workload finds it: 100 edges after the first edge with every report taken and the
+  // link idle, for 20,100 ns, with the bounds rounded as the FIGURE lines round them.
+  bit         idle_seen = 1'b0;                // the first edge after the last report, with the link idle
+  int         idle_edges = 0;
+  bit         idle_known = 1'b0;
+  longint     idle_start_ps = 0;
+  longint     idle_end_ps = 0;
+  longint     idle_start_ns = 0;
+  longint     idle_end_ns = 0;
+
+  always @(posedge clk) begin
+    longint now;
+    realtime now_ns;
+    now_ns = $realtime;                        // a variable first: Verilator 5.046 multiplies $realtime as whole ns
+    now = $rtoi(now_ns * 1000.0 + 0.5);
+    if (last_clk_edge_ps >= 0) begin
+      period_ps = now - last_clk_edge_ps;
+    end
+    last_clk_edge_ps = now;
+    clk_edge_ps = now;
+    enable_at_edge = macro_enable;
+    reset_at_edge = reset;
+    scan_en_at_edge = scan_en;
+    open_at_edge = (reset === 1'b1) || (scan_en === 1'b1);
+    if (reset === 1'b1) begin
+      armed = 1'b1;
+    end
+
+    if (workload && !idle_seen) begin
+      if (csi_engine_tb.reports_received > 0 && csi_engine_tb.link_idle()) begin
+        idle_seen = 1'b1;
+        idle_edges = 0;
+      end
+    end else if (workload && !idle_known) begin
+      idle_edges++;
+      if (idle_edges == IDLE_DELAY_EDGES) begin
+        idle_known = 1'b1;
+        idle_start_ps = now;
+        idle_end_ps = now + period_ps * ((longint'(IDLE_LENGTH_NS * 1000.0) + period_ps - 1) / period_ps);
+        idle_start_ns = (idle_start_ps + 999) / 1000;
+        idle_end_ns = idle_end_ps / 1000;
+        $display("SRAM_CLOCK %s: workload idle window %0d to %0d ns", store_name, idle_start_ns, idle_end_ns);
+      end
+    end
+  end
+
+  // MACRO CLOCK EDGES
+  longint     edges [2] = '{0, 0};
+  longint     accesses [2] = '{0, 0};
+  longint     open_edges [2] = '{0, 0};        // ce_in low, gate held open by reset or scan_en
+  longint     disabled_edges [2] = '{0, 0};    // ce_in low, gate not held open: (a)
+  longint     unaligned_edges [2] = '{0, 0};   // not at a core_clk rising edge: (a)
+  longint     idle_window_edges [2] = '{0, 0}; // (b)
+  longint     unjudged_edges [2] = '{0, 0};    // before the store's reset was first seen
+  bit         edge_pending [2] = '{1'b0, 1'b0};
+  longint     edge_ps [2];
+
+  for (genvar macro = 0; macro < 2; macro++) begin : g_edges
+    always @(posedge pin_clk[macro]) begin
+      realtime now_ns;
+      if (pin_clk[macro] === 1'b1) begin
+        now_ns = $realtime;
+        if (edge_pending[macro]) begin
+          judge(macro);                        // a second edge before the falling edge of core_clk
+        end
+        edge_pending[macro] = 1'b1;
+        edge_ps[macro] = $rtoi(now_ns * 1000.0 + 0.5);
+      end
+    end
+  end
+
+  always @(negedge clk) begin
+    for (int macro = 0; macro < 2; macro++) begin
+      if (edge_pending[macro]) begin
+        judge(macro);
+      end
+    end
+  end
+
+  function automatic void judge(input int macro);
+    longint at;
+    real    at_ns;
+    edge_pending[macro] = 1'b0;
+    at = edge_ps[macro];
+    at_ns = real'(at) / 1000.0;
+    if (!armed) begin
+      unjudged_edges[macro]++;
+      return;
+    end
+    edges[macro]++;
+
+    // (a) EDGE WITH CE_IN LOW
+    if (at != clk_edge_ps) begin
+      unaligned_edges[macro]++;
+      if (unaligned_edges[macro] <= ERRORS_PRINTED) begin
+        $error("SRAM_CLOCK FAIL %s: clock edge at %0.3f ns is not at a core_clk rising edge (last at %0.3f ns)",
+               macro_name[macro], at_ns, real'(clk_edge_ps) / 1000.0);
+      end
+    end else if (enable_at_edge[macro] === 1'b1) begin
+      accesses[macro]++;
+    end else if (open_at_edge) begin
+      open_edges[macro]++;
+    end else begin
+      disabled_edges[macro]++;
+      if (disabled_edges[macro] <= ERRORS_PRINTED) begin
+        $error("SRAM_CLOCK FAIL %s: clock edge at %0.3f ns with ce_in %b at core_clk's edge, reset %b, scan_en %b",
+               macro_name[macro], at_ns, enable_at_edge[macro], reset_at_edge, scan_en_at_edge);
+      end
+    end
+
+    // (b) EDGE IN THE WORKLOAD'S IDLE WINDOW
+    if (idle_known && at >= idle_start_ns * 1000 && at <= idle_end_ns * 1000) begin
+      idle_window_edges[macro]++;
+      if (idle_window_edges[macro] <= ERRORS_PRINTED) begin
+        $error("SRAM_CLOCK FAIL %s: clock edge at %0.3f ns inside the workload's idle window %0d to %0d ns",
+               macro_name[macro], at_ns, idle_start_ns, idle_end_ns);
+      end
+    end
+  endfunction
+
+  // SUMMARY
+  final begin
+    for (int macro = 0; macro < 2; macro++) begin
+      $display("SRAM_CLOCK %s %s: %0d accesses, %0d clock edges (%0d held open by reset or scan_en, %0d more before the first reset), %0d with ce_in low, %0d off a core_clk edge, %0d in the idle window%s",
+               (disabled_edges[macro] + unaligned_edges[macro] + idle_window_edges[macro]) == 0 ? "PASS" : "FAIL",
+               macro_name[macro], accesses[macro], edges[macro], open_edges[macro], unjudged_edges[macro], disabled_edges[macro],
+               unaligned_edges[macro], idle_window_edges[macro],
+               !workload ? "" : idle_known ? $sformatf(" %0d to %0d ns", idle_start_ns, idle_end_ns)
+                                           : " (window not reached)");
+    end
+  end
+
+endmodule
+
+bind sram_pair sram_clock_check #(
+  .HALF_BITS(HALF_BITS)
+) u_sram_clock_check (
+  .clk         (clk),
+  .reset       (reset),
+  .scan_en     (scan_en),
+  .macro_enable(macro_enable)
+);
