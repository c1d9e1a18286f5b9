--- a/rtl/hypothesis_dispatch.sv
+++ b/rtl/hypothesis_dispatch.sv
@@ -49,6 +49,10 @@
   logic       room_next;
   logic       held_next;
   logic [1:0] bank_clk;
+  logic [1:0] stray_count;      // answers still owed to reads cut off by a stop
+  logic       answer;           // gram_rvalid of the read being waited for
+  logic       stop;
+  logic       strand;
 
   clock_gate u_control_gate (
     .clk        (clk),
@@ -80,7 +84,25 @@
                           & running & ~(finished & ~read_waiting) & (count_known | groups_known)
                           & (load_group < (groups_known ? num_groups : group_total)) & (load_group < gram_count_next)
                           & room_next & ~bank_busy_next[load_group[0]]
-                          & ~(read_waiting & ~gram_rvalid) & held_next;
+                          & ~(read_waiting & ~answer) & held_next;
+
+  // STRAY ANSWERS
+  // A read that is granted in a stop cycle, or still waited for in one, is answered after the
+  // dispatch has let it go. The store answers in grant order, so the first answers after the stop
+  // belong to those reads and are dropped, however long the store takes. Grants lie at least two
+  // cycles apart across a stop, so two bits hold every answer owed by a store of up to six cycles.
+  // The count runs on the ungated unit clock, since the control clock stops with the dispatch.
+  assign stop   = abort | report_begin;
+  assign answer = gram_rvalid & (stray_count == 2'd0);
+  assign strand = stop & ((read_waiting & ~answer) | read_issued);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      stray_count <= '0;
+    end else begin
+      stray_count <= stray_count + 2'(strand) - 2'(gram_rvalid & (stray_count != 2'd0));
+    end
+  end
 
   always_ff @(posedge control_clk) begin
     if (reset | abort | report_begin) begin
@@ -101,7 +123,7 @@
       if (gram_rd_req & gram_rd_grant) begin
         read_waiting <= 1'b1;
         load_group   <= load_group + 1'b1;
-      end else if (gram_rvalid & read_waiting) begin
+      end else if (answer & read_waiting) begin
         read_waiting <= 1'b0;
         loaded       <= loaded + 1'b1;
       end
@@ -121,7 +143,7 @@
   end
 
   // GRAM BANKS
-  assign gram_load = gram_rvalid & read_waiting;
+  assign gram_load = answer & read_waiting;
 
   for (genvar b = 0; b < 2; b++) begin : g_bank
     clock_gate u_bank_gate (
