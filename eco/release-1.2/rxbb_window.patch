--- a/rtl/rxbb_window.sv
+++ b/rtl/rxbb_window.sv
@@ -342,6 +342,7 @@
   logic [5:0] answer_data;
   logic       answer_clock;
   logic       bus_clock;
+  logic [5:0] gain_request;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -349,6 +350,7 @@
       access_request <= 1'b0;
       answer_done <= 1'b0;
       window_mbus_done <= 1'b0;
+      gain_request <= 6'd0;
       fe_gain <= 6'd0;
     end else begin
       bus_request <= mbus_request && mbus_select;
@@ -356,7 +358,11 @@
       answer_done <= access_request;
       window_mbus_done <= answer_done;
       if (access_request && access_write && access_byte_enable)
-        fe_gain <= access_wdata;
+        gain_request <= access_wdata;
+
+      // a write waits in gain_request while the front end is enabled, so that a window keeps one gain
+      if (!fe_rx_en)
+        fe_gain <= gain_request;
     end
   end
 
