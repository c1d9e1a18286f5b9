--- a/rtl/hypothesis_dispatch.sv
+++ b/rtl/hypothesis_dispatch.sv
@@ -49,6 +49,11 @@
   logic       room_next;
   logic       held_next;
   logic [1:0] bank_clk;
+  logic [1:0] owed;             // Gram answers still to come for grants before the last cycle
+  logic [1:0] owed_next;
+  logic       granted_last;     // a read was granted in the last cycle
+  logic       answer_ready;     // an answer in this cycle is the last grant's
+  logic       answer;           // gram_rvalid of the read being waited for
 
   clock_gate u_control_gate (
     .clk        (clk),
@@ -80,7 +85,30 @@
                           & running & ~(finished & ~read_waiting) & (count_known | groups_known)
                           & (load_group < (groups_known ? num_groups : group_total)) & (load_group < gram_count_next)
                           & room_next & ~bank_busy_next[load_group[0]]
-                          & ~(read_waiting & ~gram_rvalid) & held_next;
+                          & ~(read_waiting & ~answer) & held_next;
+
+  // ANSWERS OWED
+  // The store answers grants in order, two or more cycles after each, and only the last grant can
+  // be waited for. An answer is that grant's only while it is the one answer owed for grants before
+  // the last cycle and no grant came in the last cycle. Earlier answers belong to reads that an
+  // abort, report_begin or a reset cut off, and are dropped however long the store takes. Grants
+  // lie at least two cycles apart across a stop, so two bits hold the answers owed by a store of up
+  // to six cycles. The count runs on the unit clock, since the control clock stops with the
+  // dispatch. The qualifier is registered, so that gram_rvalid meets one gate more than before.
+  assign owed_next = owed + 2'(granted_last) - 2'(gram_rvalid);
+  assign answer    = gram_rvalid & answer_ready;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      owed         <= '0;
+      granted_last <= 1'b0;
+      answer_ready <= 1'b0;
+    end else begin
+      owed         <= owed_next;
+      granted_last <= read_issued;
+      answer_ready <= (owed_next == 2'd1) & ~read_issued;
+    end
+  end
 
   always_ff @(posedge control_clk) begin
     if (reset | abort | report_begin) begin
@@ -101,7 +129,7 @@
       if (gram_rd_req & gram_rd_grant) begin
         read_waiting <= 1'b1;
         load_group   <= load_group + 1'b1;
-      end else if (gram_rvalid & read_waiting) begin
+      end else if (answer & read_waiting) begin
         read_waiting <= 1'b0;
         loaded       <= loaded + 1'b1;
       end
@@ -121,7 +149,7 @@
   end
 
   // GRAM BANKS
-  assign gram_load = gram_rvalid & read_waiting;
+  assign gram_load = answer & read_waiting;
 
   for (genvar b = 0; b < 2; b++) begin : g_bank
     clock_gate u_bank_gate (
