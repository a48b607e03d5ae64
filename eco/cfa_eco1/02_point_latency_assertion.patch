--- a/rtl/cfa.sv
+++ b/rtl/cfa.sv
@@ -477,6 +477,28 @@
         else $error("station lane valid %b, expected %b from the front", slice_point, $past(lane_point, 1));
   end
 
+  // Check that every station holds its lane's point four cycles after the ingress register
+  // Keep the references into the ingress inside the assertion, because the front has no port for them and Yosys,
+  // which reads this block with the assertions dropped, must see no new logic. A beat cut into passes stays in the
+  // ingress register for several cycles, so cycle 0 is the cycle of the point decision (ingress_point).
+  for (genvar k = 0; k < LANES; k++) begin : g_point_check
+    always_ff @(posedge clk) begin
+      if (reset_seen && drain_rst_n && $past(drain_rst_n, 1) && $past(drain_rst_n, 2) && $past(drain_rst_n, 3)
+          && $past(drain_rst_n, 4))
+        assert (slice_point[k] == $past(u_front.u_ingress.ingress_point[k], 4)
+                && (!slice_point[k]
+                    || (slice_x[k] == $past(u_front.u_ingress.ingress_data[k*LANE_W+LANE_X_LSB +: COORD_W], 4)
+                        && slice_y[k] == $past(u_front.u_ingress.ingress_data[k*LANE_W+LANE_Y_LSB +: COORD_W], 4)
+                        && slice_z[k] == $past(u_front.u_ingress.ingress_data[k*LANE_W+LANE_Z_LSB +: COORD_W], 4))))
+          else $error("station %0d: point %b x %h y %h z %h, expected %b x %h y %h z %h from the ingress register",
+                      k, slice_point[k], slice_x[k], slice_y[k], slice_z[k],
+                      $past(u_front.u_ingress.ingress_point[k], 4),
+                      $past(u_front.u_ingress.ingress_data[k*LANE_W+LANE_X_LSB +: COORD_W], 4),
+                      $past(u_front.u_ingress.ingress_data[k*LANE_W+LANE_Y_LSB +: COORD_W], 4),
+                      $past(u_front.u_ingress.ingress_data[k*LANE_W+LANE_Z_LSB +: COORD_W], 4));
+    end
+  end
+
   // Check that every slice's drain beat reaches the reduction input register six cycles after its issue
   always_ff @(posedge clk) begin
     if (reset_seen && drain_rst_n && $past(drain_rst_n, 1) && $past(drain_rst_n, 2) && $past(drain_rst_n, 3)
