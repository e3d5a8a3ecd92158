ECO 1 testbench: case folder from +cases, reads across the end of an update

--- a/tb/tb_ssb_tracker.sv
+++ b/tb/tb_ssb_tracker.sv
@@ -543,6 +543,8 @@
   int          accesses_acked = 0;
   int          accesses_dropped = 0;
   event        request_raised;
+  bit          read_logging = 1'b0;
+  logic [31:0] read_log[$];
 
   task automatic scramble_request();
     logic [31:0] value;
@@ -585,6 +587,9 @@
       end
     end
     if (!access_now.write) begin
+      if (read_logging) begin
+        read_log.push_back(cfg_rdata);
+      end
       expected = adjust_missed(access_now.address, access_now.expected);
       other = adjust_missed(access_now.address, access_now.other);
       if ((cfg_rdata & access_now.mask) !== (expected & access_now.mask) &&
@@ -863,6 +868,68 @@
     end
   endtask
 
+  // Read UPDATES, STATUS and UPDATES back to back from within an update until after its end. When both
+  // UPDATES reads agree, the STATUS read between them must carry the full flag of that count's update.
+  task automatic straddle(input logic [15:0] count_before, input bit flag_before, input bit flag_after,
+                          input int agreeing_after, input int limit);
+    logic [15:0] count_after;
+    logic [15:0] first;
+    logic [15:0] second;
+    logic [31:0] status;
+    bit          flag;
+    int          reads_before;
+    int          reads_after;
+    int          trios;
+    count_after = count_before + 16'd1;
+    reads_before = 0;
+    reads_after = 0;
+    trios = 0;
+    read_logging = 1'b1;
+    while (reads_after < agreeing_after) begin
+      read_log.delete();
+      queue_access(1'b0, 16'h0005, '0, '0, '0, '0, 0, 0, 0);
+      queue_access(1'b0, 16'h0003, '0, '0, '0, '0, 0, 0, 0);
+      queue_access(1'b0, 16'h0005, '0, '0, '0, '0, 0, 0, 0);
+      wait_accesses();
+      trios++;
+      if (read_log.size() != 3) begin
+        fail($sformatf("straddle: %0d of 3 reads completed", read_log.size()));
+        break;
+      end
+      first = read_log[0][15:0];
+      status = read_log[1];
+      second = read_log[2][15:0];
+      if (first != count_before && first != count_after || second != count_before && second != count_after ||
+          first == count_after && second == count_before) begin
+        fail($sformatf("straddle: UPDATES read %0d then %0d, expected %0d or %0d in order", first, second,
+                       count_before, count_after));
+        break;
+      end
+      if (first == second) begin
+        flag = (first == count_before) ? flag_before : flag_after;
+        if (status[7] !== flag) begin
+          fail($sformatf("STATUS %h read between two UPDATES reads of %0d, expected bit 7 = %0b", status, first,
+                         flag));
+        end
+        if (first == count_before) begin
+          reads_before++;
+        end else begin
+          reads_after++;
+        end
+      end
+      if (trios >= limit) begin
+        fail($sformatf("straddle: UPDATES still %0d after %0d reads of UPDATES, STATUS and UPDATES", first, trios));
+        break;
+      end
+    end
+    read_logging = 1'b0;
+    if (reads_before == 0) begin
+      fail("straddle: the update had ended before the first reads around it");
+    end
+    $display("[%0d] UPDATES %0d to %0d, STATUS[7] %0b to %0b: %0d and %0d agreeing reads of %0d", cycle,
+             count_before, count_after, flag_before, flag_after, reads_before, reads_after, trios);
+  endtask
+
   task automatic run_case();
     logic [63:0] value[8];
     logic [63:0] word;
@@ -954,6 +1021,10 @@
       end else if (op == "join") begin
         wait_accesses();
 
+      end else if (op == "straddle") begin
+        read_values(5, value);
+        straddle(value[0][15:0], value[1][0], value[2][0], int'(value[3]), int'(value[4]));
+
       end else if (op == "wack") begin
         while (accesses_acked < accesses_issued) begin
           @(posedge clk);
@@ -1146,14 +1217,17 @@
   endtask
 
   // Main sequence
+  string cases_folder = "tests/cases";
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
-    case_file = $fopen({"tests/cases/", test_name, ".case"}, "r");
+    void'($value$plusargs("cases=%s", cases_folder));
+    case_file = $fopen({cases_folder, "/", test_name, ".case"}, "r");
     if (case_file == 0) begin
-      fail($sformatf("cannot open tests/cases/%0s.case", test_name));
+      fail($sformatf("cannot open %0s/%0s.case", cases_folder, test_name));
       finish_run();
     end
-    $display("[0] test %0s", test_name);
+    $display("[0] test %0s from %0s", test_name, cases_folder);
 
     // Hold both resets from the start
     rst_n = 1'b0;
