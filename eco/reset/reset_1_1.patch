Core-reset change to release 1.1's RTL and bench, which the grade shares, applied by make reset-sources.
diff -ruN c/rtl/swm_apb.sv d/rtl/swm_apb.sv
--- a/rtl/swm_apb.sv
+++ b/rtl/swm_apb.sv
@@ -44,6 +44,8 @@
   logic        acknowledge_seen;
 
   logic        request_seen;
+  logic        reset_view;
+  logic        reset_view_seen;
   logic        armed;
   logic        acknowledge;
   logic [31:0] response_data;
@@ -122,17 +124,29 @@
     .q   (acknowledge_seen)
   );
 
+  swm_sync u_reset_view_sync (
+    .clk (clk_core),
+    .d   (core_in_reset),
+    .q   (reset_view)
+  );
+
   // Core side
-  // After a core reset the request must be seen low once before it is served.
-  // A request raised before the reset cannot act after it.
+  // The APB side learns of a core reset several pclk edges after a short one
+  // has ended, and can raise a request in that time. After its reset the core
+  // therefore waits until it has seen the APB side's view of the reset asserted
+  // and then the request low, before it serves a request.
   assign reg_access = request_seen & armed & ~acknowledge;
 
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
+      reset_view_seen <= 1'b0;
       armed <= 1'b0;
       acknowledge <= 1'b0;
     end else begin
-      if (!request_seen) begin
+      if (reset_view) begin
+        reset_view_seen <= 1'b1;
+      end
+      if (reset_view_seen && !request_seen) begin
         armed <= 1'b1;
       end
       if (reg_access) begin
