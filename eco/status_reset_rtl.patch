--- a/rtl/config_crossing.sv
+++ b/rtl/config_crossing.sv
@@ -160,7 +160,10 @@
       end else if (status_acknowledge_synced) begin
         status_pending <= 1'b0;
       end
-      if (status_pending && status_acknowledge_synced) begin
+      // The copy reads 0 while the core is seen in reset, as a core reset clears the status.
+      if (!core_ready_synced) begin
+        ring_status <= 16'h0000;
+      end else if (status_pending && status_acknowledge_synced) begin
         ring_status <= held_status;
       end
     end
