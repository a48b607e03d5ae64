--- a/rtl/cfa_egress.sv
+++ b/rtl/cfa_egress.sv
@@ -81,9 +81,22 @@
   logic [1:0]              buffer_head;
   logic [1:0]              buffer_tail;
   logic                    buffer_filled;
-  logic                    buffer_pop;
-  logic                    output_load;
-  logic                    status_handshake;
+  logic                    pop_ready;
+  logic                    pop_stalled;
+  logic [1:0]              head_step;
+  logic [1:0]              head_ready;
+  logic [1:0]              head_stalled;
+  logic [1:0]              count_ready;
+  logic [1:0]              count_stalled;
+  logic                    valid_ready;
+  logic                    valid_stalled;
+  logic                    last_ready;
+  logic                    last_stalled;
+  logic [7:0]              user_ready;
+  logic [7:0]              user_stalled;
+  logic [BEAT_W-1:0]       data_ready;
+  logic [BEAT_W-1:0]       data_stalled;
+  logic                    status_offered;
 
   // Take the batch context at drain start
   cfa_clock_gate u_batch_gate (
@@ -248,9 +261,37 @@
     assign buffer_user[e * 8 +: 8] = entry_user;
   end
 
+  // Next state of each register that ob_tready steers, once for a ready port and once for a stalled one
+  // ob_tready arrives 470 ps into the cycle, so it only takes the last select in front of these registers
   assign buffer_filled = buffer_count != 2'd0;
-  assign output_load = !ob_tvalid || ob_tready;
-  assign buffer_pop = output_load && buffer_filled;
+  assign pop_ready = buffer_filled;
+  assign pop_stalled = !ob_tvalid && buffer_filled;
+  assign head_step = buffer_head == 2'(BUFFER - 1) ? 2'd0 : buffer_head + 2'd1;
+  assign head_ready = pop_ready ? head_step : buffer_head;
+  assign head_stalled = pop_stalled ? head_step : buffer_head;
+
+  always_comb begin
+    count_ready = buffer_count;
+    if (return_valid && !pop_ready)
+      count_ready = buffer_count + 2'd1;
+    else if (pop_ready && !return_valid)
+      count_ready = buffer_count - 2'd1;
+    count_stalled = buffer_count;
+    if (return_valid && !pop_stalled)
+      count_stalled = buffer_count + 2'd1;
+    else if (pop_stalled && !return_valid)
+      count_stalled = buffer_count - 2'd1;
+  end
+
+  assign valid_ready = buffer_filled;
+  assign valid_stalled = ob_tvalid || buffer_filled;
+  assign last_ready = pop_ready ? buffer_last[buffer_head] : ob_tlast;
+  assign last_stalled = pop_stalled ? buffer_last[buffer_head] : ob_tlast;
+  assign user_ready = pop_ready ? buffer_user[buffer_head * 8 +: 8] : ob_tuser;
+  assign user_stalled = pop_stalled ? buffer_user[buffer_head * 8 +: 8] : ob_tuser;
+  assign data_ready = pop_ready ? buffer_data[buffer_head * BEAT_W +: BEAT_W] : ob_tdata;
+  assign data_stalled = pop_stalled ? buffer_data[buffer_head * BEAT_W +: BEAT_W] : ob_tdata;
+  assign status_offered = ob_tvalid && ob_tuser == STATUS_TUSER;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -260,12 +301,8 @@
     end else begin
       if (return_valid)
         buffer_tail <= buffer_tail == 2'(BUFFER - 1) ? 2'd0 : buffer_tail + 2'd1;
-      if (buffer_pop)
-        buffer_head <= buffer_head == 2'(BUFFER - 1) ? 2'd0 : buffer_head + 2'd1;
-      if (return_valid && !buffer_pop)
-        buffer_count <= buffer_count + 2'd1;
-      else if (buffer_pop && !return_valid)
-        buffer_count <= buffer_count - 2'd1;
+      buffer_head <= ob_tready ? head_ready : head_stalled;
+      buffer_count <= ob_tready ? count_ready : count_stalled;
     end
   end
 
@@ -275,8 +312,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n || !port_rst_n) begin
       ob_tvalid <= 1'b0;
-    end else if (output_load) begin
-      ob_tvalid <= buffer_filled;
+    end else begin
+      ob_tvalid <= ob_tready ? valid_ready : valid_stalled;
     end
   end
 
@@ -284,26 +321,23 @@
     if (!rst_n) begin
       ob_tlast <= 1'b0;
       ob_tuser <= '0;
-    end else if (output_load && buffer_filled) begin
-      ob_tlast <= buffer_last[buffer_head];
-      ob_tuser <= buffer_user[buffer_head * 8 +: 8];
+    end else begin
+      ob_tlast <= ob_tready ? last_ready : last_stalled;
+      ob_tuser <= ob_tready ? user_ready : user_stalled;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (buffer_pop)
-      ob_tdata <= buffer_data[buffer_head * BEAT_W +: BEAT_W];
+    ob_tdata <= ob_tready ? data_ready : data_stalled;
   end
 
   // Count batches at the status handshake
-  assign status_handshake = ob_tvalid && ob_tready && ob_tuser == STATUS_TUSER;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_sent <= 1'b0;
       batch_number <= '0;
     end else begin
-      status_sent <= status_handshake;
+      status_sent <= ob_tready && status_offered;
       if (status_sent)
         batch_number <= batch_number + 1'b1;
     end
