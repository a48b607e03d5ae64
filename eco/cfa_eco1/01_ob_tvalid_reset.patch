--- a/rtl/cfa.sv
+++ b/rtl/cfa.sv
@@ -436,6 +436,7 @@
   cfa_egress u_egress (
     .clk                  (clk),
     .rst_n                (egress_rst_n),
+    .port_rst_n           (rst_n),
     .scan_en              (scan_en),
     .context_load         (context_load),
     .context_points       (context_points),
--- a/rtl/cfa_egress.sv
+++ b/rtl/cfa_egress.sv
@@ -5,6 +5,7 @@
 (
   input  logic                       clk,
   input  logic                       rst_n,
+  input  logic                       port_rst_n,
   input  logic                       scan_en,
 
   input  logic                       context_load,
@@ -269,17 +270,23 @@
   end
 
   // Output register
+  // Drop valid at the first edge that samples the port reset, two edges ahead of the egress copy, so that no beat
+  // is offered through a reset. A beat that is still buffered then is lost with the reset.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !port_rst_n) begin
       ob_tvalid <= 1'b0;
-      ob_tlast <= 1'b0;
-      ob_tuser <= '0;
     end else if (output_load) begin
       ob_tvalid <= buffer_filled;
-      if (buffer_filled) begin
-        ob_tlast <= buffer_last[buffer_head];
-        ob_tuser <= buffer_user[buffer_head * 8 +: 8];
-      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ob_tlast <= 1'b0;
+      ob_tuser <= '0;
+    end else if (output_load && buffer_filled) begin
+      ob_tlast <= buffer_last[buffer_head];
+      ob_tuser <= buffer_user[buffer_head * 8 +: 8];
     end
   end
 
