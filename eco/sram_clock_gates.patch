--- a/rtl/sram_pair.sv
+++ b/rtl/sram_pair.sv
@@ -36,6 +36,7 @@
   logic                   a_read_issued;
   logic                   b_read_issued;
   logic                   read_clk;
+  logic [1:0]             macro_clk;
 
   // ARBITRATION
   assign a_grant = a_req;
@@ -68,11 +69,30 @@
     end
   end
 
+  // MACRO CLOCK GATES
+  // Each gate samples the same enable that its macro takes as ce_in, so a macro sees a clock edge
+  // only in a cycle with an access, or while the reset or scan_en holds every gate open.
+  clock_gate u_macro_gate_0 (
+    .clk        (clk),
+    .enable     (macro_enable[0]),
+    .force_open (reset),
+    .test_enable(scan_en),
+    .gated_clk  (macro_clk[0])
+  );
+
+  clock_gate u_macro_gate_1 (
+    .clk        (clk),
+    .enable     (macro_enable[1]),
+    .force_open (reset),
+    .test_enable(scan_en),
+    .gated_clk  (macro_clk[1])
+  );
+
   // MACROS
   generate
     if (HALF_BITS == 128) begin : g_wide
       fakeram_256x128 u_macro_0 (
-        .clk    (clk),
+        .clk    (macro_clk[0]),
         .ce_in  (macro_enable[0]),
         .we_in  (macro_write[0]),
         .addr_in(macro_addr),
@@ -80,7 +100,7 @@
         .rd_out (macro_rdata[127:0])
       );
       fakeram_256x128 u_macro_1 (
-        .clk    (clk),
+        .clk    (macro_clk[1]),
         .ce_in  (macro_enable[1]),
         .we_in  (macro_write[1]),
         .addr_in(macro_addr),
@@ -89,7 +109,7 @@
       );
     end else begin : g_narrow
       fakeram_256x64 u_macro_0 (
-        .clk    (clk),
+        .clk    (macro_clk[0]),
         .ce_in  (macro_enable[0]),
         .we_in  (macro_write[0]),
         .addr_in(macro_addr),
@@ -97,7 +117,7 @@
         .rd_out (macro_rdata[63:0])
       );
       fakeram_256x64 u_macro_1 (
-        .clk    (clk),
+        .clk    (macro_clk[1]),
         .ce_in  (macro_enable[1]),
         .we_in  (macro_write[1]),
         .addr_in(macro_addr),
