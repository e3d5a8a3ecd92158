ECO 2 RTL: register port holds its read data and issues nothing under its own reset; assertions off under scan_en

--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -61,7 +61,7 @@
   end
 
   // Issue a write or a replay read
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(capture_write && step_valid));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) !(capture_write && step_valid));
 
   assign access_bank = capture_write ? capture_index[9:8] : replay_index[9:8];
 
--- a/rtl/cfg_port.sv
+++ b/rtl/cfg_port.sv
@@ -131,8 +131,8 @@
   assign finish = issued && access_done;
   assign latch_read = finish && !access_write;
 
-  // Issue only while the core is out of reset and no dropped access is still running
-  assign access_start = held && !rst && !access_busy;
+  // Issue only while the core and the port are out of reset and no dropped access is still running
+  assign access_start = held && !rst && !port_reset && !access_busy;
 
   // Hold the accepted access until it is issued
   always_ff @(posedge clk) begin
@@ -187,20 +187,16 @@
     end
   end
 
-  // Hold read data for the crossing back
+  // Hold read data for the crossing back. No reset: the other half may still be taking it.
   clock_gate u_read_gate (
     .clk         (clk),
-    .enable      (latch_read || port_reset),
+    .enable      (latch_read),
     .test_enable (scan_en),
     .gated_clk   (read_clk)
   );
 
   always_ff @(posedge read_clk) begin
-    if (port_reset) begin
-      response_data <= '0;
-    end else begin
-      response_data <= access_read_data;
-    end
+    response_data <= access_read_data;
   end
 
 endmodule
--- a/rtl/lane_array.sv
+++ b/rtl/lane_array.sv
@@ -269,7 +269,7 @@
   );
 
   // Check that no two lanes finish together
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(lane_done));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0) $onehot0(lane_done));
 
   always_ff @(posedge drain_clk) begin
     drain_real0 <= gather_real0;
--- a/rtl/map_update.sv
+++ b/rtl/map_update.sv
@@ -307,9 +307,9 @@
   assign offer_value = write_word[15:0];
 
   // Check the word timing that the four-cycle turnover rests on
-  assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0)
     power_valid && (power_offset[1:0] != 2'd0) |-> $past(power_valid));
-  assert property (@(posedge clk) disable iff (rst !== 1'b0)
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0)
     power_valid |-> !(port_serve || dump_grant || clear_valid));
 
 endmodule
