--- a/rtl/erat_replacement.sv
+++ b/rtl/erat_replacement.sv
@@ -73,6 +73,7 @@
   logic lru_leader;
   logic bimodal_leader;
   logic dueling;
+  logic counting;
   logic bimodal;
   logic insert_mru;
   logic [4:0] bimodal_count;
@@ -103,6 +104,8 @@
   assign lru_leader = fill_set_low == leader;
   assign bimodal_leader = fill_set_low == (leader ^ 4'd8);
   assign dueling = mode != MODE_LRU && mode != MODE_BIMODAL;
+  // mode 3 follows the selector as mode 0 does, but holds it
+  assign counting = mode == 2'd0;
 
   always_comb begin
     case (mode)
@@ -127,10 +130,10 @@
       if (bimodal) begin
         bimodal_count <= bimodal_count + 5'd1;
       end
-      if (dueling && lru_leader && selector != 10'd1023) begin
+      if (counting && lru_leader && selector != 10'd1023) begin
         selector <= selector + 10'd1;
       end
-      if (dueling && bimodal_leader && selector != 10'd0) begin
+      if (counting && bimodal_leader && selector != 10'd0) begin
         selector <= selector - 10'd1;
       end
     end
