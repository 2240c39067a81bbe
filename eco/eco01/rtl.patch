--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -117,6 +117,7 @@
   logic [15:0]  rekey_pending;
   logic [15:0]  rekey_enable;
   logic [15:0]  next_missing;
+  logic [15:0]  next_missing_enable;
   logic [31:0]  frames_sent;
   logic [31:0]  drop_exhausted;
   logic [31:0]  drop_invalid;
@@ -311,6 +312,7 @@
         6'h04: local_read = {16'd0, rekey_pending};
         6'h05: local_read = {16'd0, rekey_enable};
         6'h06: local_read = {16'd0, next_missing};
+        6'h07: local_read = {16'd0, next_missing_enable};
         6'h08: local_read = frames_sent;
         6'h09: local_read = drop_exhausted;
         6'h0A: local_read = drop_invalid;
@@ -387,6 +389,7 @@
       rekey_pending <= 16'd0;
       rekey_enable <= 16'd0;
       next_missing <= 16'd0;
+      next_missing_enable <= 16'd0;
     end else begin
       if (write_execute && global_space && global_offset == 6'h04) begin
         rekey_pending <= (rekey_pending & ~access_wdata[15:0]) | rekey_set;
@@ -401,10 +404,13 @@
       end else begin
         next_missing <= next_missing | next_missing_set;
       end
+      if (write_execute && global_space && global_offset == 6'h07) begin
+        next_missing_enable <= access_wdata[15:0];
+      end
     end
   end
 
-  assign irq_request = |(rekey_pending & rekey_enable);
+  assign irq_request = |(rekey_pending & rekey_enable) | |(next_missing & next_missing_enable);
 
   // counters: a write sets the value and an event in the same cycle is not counted
   always_ff @(posedge clk) begin
