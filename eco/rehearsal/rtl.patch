--- a/rtl/acc_crossing.v
+++ b/rtl/acc_crossing.v
@@ -84,7 +84,7 @@
         if (!ring_rst_n) begin
             ring_status <= 4'd0;
         end else if (status_request_ring ^ status_acknowledge) begin
-            ring_status <= status_register;
+            ring_status <= {status_register[3:1], ~status_register[0]};
         end
     end
 
