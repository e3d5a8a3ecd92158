ECO 1 RTL: full-scale power flag in STATUS[7] and report beat 0 bit 36

--- a/rtl/power_unit.sv
+++ b/rtl/power_unit.sv
@@ -13,6 +13,7 @@
   input  logic        step_cell,
   input  logic        snap_serving,
   input  logic [5:0]  snap_pshift,
+  input  logic        update_finish,
   output logic        power_valid,
   output logic [15:0] power_value,
   output logic        power_cell,
@@ -20,7 +21,8 @@
   output logic [6:0]  power_offset,
   output logic [15:0] best_power,
   output logic [6:0]  best_offset,
-  output logic [3:0]  best_hyp
+  output logic [3:0]  best_hyp,
+  output logic        full_flag
 );
 
   logic [3:0][23:0] component;
@@ -49,6 +51,9 @@
   logic        best_clk;
   logic        stronger;
 
+  logic        full_hit;
+  logic        full_seen;
+
   assign component[0] = drain_real0;
   assign component[1] = drain_imag0;
   assign component[2] = drain_real1;
@@ -179,4 +184,26 @@
     end
   end
 
+  // Flag a saturated power
+  // The flag takes the update's result at the edge that completes it, including a hit in that cycle.
+  assign full_hit = power_valid & (&power_value);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      full_seen <= 1'b0;
+    end else if (update_finish) begin
+      full_seen <= 1'b0;
+    end else if (full_hit) begin
+      full_seen <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      full_flag <= 1'b0;
+    end else if (update_finish) begin
+      full_flag <= full_seen | full_hit;
+    end
+  end
+
 endmodule
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -70,6 +70,7 @@
   input  logic             post_done,
 
   output logic             update_done,
+  output logic             update_finish,
   output logic [15:0]      missed_count,
   output logic [15:0]      update_count,
   output logic [6:0]       status
@@ -257,6 +258,7 @@
   // Spot the last candidate offer
   assign last_offer = offer_valid & (offer_offset == 7'd127) & (offer_hyp == 4'd15) & (offer_cell | snap_skip[1]);
   assign finish = (state == DRAIN) & (last_offer | (snap_skip == 2'b11));
+  assign update_finish = finish;
 
   // Advance the state
   always_ff @(posedge clk) begin
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -35,6 +35,7 @@
   output logic [3:0][31:0]       cfg_rate_hyp,
 
   input  logic [6:0]             status,
+  input  logic                   full_flag,
   input  logic [15:0]            missed_count,
   input  logic [15:0]            update_count,
   input  logic [31:0]            dfe_freq,
@@ -374,7 +375,7 @@
       ADDRESS_ID: read_value = IDENTITY;
       ADDRESS_CAPS: read_value = CAPABILITIES;
       ADDRESS_CTRL: read_value = {25'd0, control};
-      ADDRESS_STATUS: read_value = {25'd0, status};
+      ADDRESS_STATUS: read_value = {24'd0, full_flag, status};
       ADDRESS_MISSED: read_value = {16'd0, missed_count};
       ADDRESS_UPDATES: read_value = {16'd0, update_count};
       ADDRESS_SPAN: read_value = {22'd0, span};
--- a/rtl/report.sv
+++ b/rtl/report.sv
@@ -11,6 +11,7 @@
   input  logic                  snap_dump,
   input  logic                  snap_serving,
   input  logic [1:0]            snap_skip,
+  input  logic                  full_flag,
   input  logic [15:0]           update_count,
   input  logic [15:0]           missed_count,
   input  logic [31:0]           dfe_freq,
@@ -73,7 +74,7 @@
 
   always_comb begin
     case (beat)
-      3'd0: report_word = {8'h5B, 20'd0, snap_skip[1], snap_skip[0], loops_updated, snap_serving, missed_count, update_count};
+      3'd0: report_word = {8'h5B, 19'd0, full_flag, snap_skip[1], snap_skip[0], loops_updated, snap_serving, missed_count, update_count};
       3'd1: report_word = {dfe_rate, dfe_freq};
       3'd2: report_word = {20'd0, best_hyp, 1'b0, best_offset, best_power, dfe_timing};
       3'd3: report_word = {entry[0][1], entry[0][0]};
--- a/rtl/ssb_tracker.sv
+++ b/rtl/ssb_tracker.sv
@@ -117,6 +117,7 @@
   logic [3:0][31:0]      cfg_rate_hyp;
 
   logic [6:0]            status;
+  logic                  full_flag;
   logic [15:0]           missed_count;
   logic [15:0]           update_count;
   logic [15:0]           best_power;
@@ -169,6 +170,7 @@
     .cfg_freq_hyp        (cfg_freq_hyp),
     .cfg_rate_hyp        (cfg_rate_hyp),
     .status              (status),
+    .full_flag           (full_flag),
     .missed_count        (missed_count),
     .update_count        (update_count),
     .dfe_freq            (dfe_freq),
@@ -236,6 +238,7 @@
   logic [15:0]      offer_value;
   logic             post_done;
   logic             update_done;
+  logic             update_finish;
 
   sequencer #(
     .LANES (LANES)
@@ -300,6 +303,7 @@
     .offer_offset    (offer_offset),
     .post_done       (post_done),
     .update_done     (update_done),
+    .update_finish   (update_finish),
     .missed_count    (missed_count),
     .update_count    (update_count),
     .status          (status)
@@ -424,26 +428,28 @@
   logic [63:0] dump_data;
 
   power_unit u_power (
-    .clk          (clk),
-    .rst          (rst),
-    .scan_en      (scan_en),
-    .drain_valid  (drain_valid),
-    .drain_real0  (drain_real0),
-    .drain_imag0  (drain_imag0),
-    .drain_real1  (drain_real1),
-    .drain_imag1  (drain_imag1),
-    .update_start (update_start),
-    .step_cell    (step_cell),
-    .snap_serving (snap_serving),
-    .snap_pshift  (snap_pshift),
-    .power_valid  (power_valid),
-    .power_value  (power_value),
-    .power_cell   (power_cell),
-    .power_hyp    (power_hyp),
-    .power_offset (power_offset),
-    .best_power   (best_power),
-    .best_offset  (best_offset),
-    .best_hyp     (best_hyp)
+    .clk           (clk),
+    .rst           (rst),
+    .scan_en       (scan_en),
+    .drain_valid   (drain_valid),
+    .drain_real0   (drain_real0),
+    .drain_imag0   (drain_imag0),
+    .drain_real1   (drain_real1),
+    .drain_imag1   (drain_imag1),
+    .update_start  (update_start),
+    .step_cell     (step_cell),
+    .snap_serving  (snap_serving),
+    .snap_pshift   (snap_pshift),
+    .update_finish (update_finish),
+    .power_valid   (power_valid),
+    .power_value   (power_value),
+    .power_cell    (power_cell),
+    .power_hyp     (power_hyp),
+    .power_offset  (power_offset),
+    .best_power    (best_power),
+    .best_offset   (best_offset),
+    .best_hyp      (best_hyp),
+    .full_flag     (full_flag)
   );
 
   map_update u_map (
@@ -530,6 +536,7 @@
     .snap_dump     (snap_dump),
     .snap_serving  (snap_serving),
     .snap_skip     (snap_skip),
+    .full_flag     (full_flag),
     .update_count  (update_count),
     .missed_count  (missed_count),
     .dfe_freq      (dfe_freq),
