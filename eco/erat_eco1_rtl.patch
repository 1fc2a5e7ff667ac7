--- a/rtl/erat_config.sv
+++ b/rtl/erat_config.sv
@@ -22,9 +22,9 @@
   logic clear0;
   logic clear1;
 
-  // registers 0 to 3, a write to a counter clears it
-  assign clear0 = config_write & (config_number == 8'd2);
-  assign clear1 = config_write & (config_number == 8'd3);
+  // registers 0 to 3, a write or a read of a counter clears it
+  assign clear0 = (config_write | config_read) & (config_number == 8'd2);
+  assign clear1 = (config_write | config_read) & (config_number == 8'd3);
 
   always_ff @(posedge clock) begin
     if (reset) begin
@@ -39,13 +39,14 @@
       if (config_write && config_number == 8'd1) begin
         leader <= config_value;
       end
+      // an error at the clearing edge is kept
       if (clear0) begin
-        parity_count0 <= 16'd0;
+        parity_count0 <= {15'd0, parity0_error};
       end else if (parity0_error && parity_count0 != 16'hffff) begin
         parity_count0 <= parity_count0 + 16'd1;
       end
       if (clear1) begin
-        parity_count1 <= 16'd0;
+        parity_count1 <= {15'd0, parity1_error};
       end else if (parity1_error && parity_count1 != 16'hffff) begin
         parity_count1 <= parity_count1 + 16'd1;
       end
