diff --git a/rtl/rdr_detect.sv b/rtl/rdr_detect.sv
index 27aeabf..d93ef24 100644
--- a/rtl/rdr_detect.sv
+++ b/rtl/rdr_detect.sv
@@ -43,13 +43,15 @@ module rdr_detect (
   // The update stream comes from far away, so only the threshold compare
   // sits in front of the capture registers.
   logic       take;
+  logic       threshold_set;  // a threshold of 0 makes no candidates
   logic [3:0] hit;
 
   assign take = update_valid & update_detect;
+  assign threshold_set = update_threshold != 6'd0;
 
   always_comb begin
     for (int n = 0; n < 4; n++) begin
-      hit[n] = take & (update_count[6*n +: 6] >= update_threshold);
+      hit[n] = take & threshold_set & (update_count[6*n +: 6] >= update_threshold);
     end
   end
 
