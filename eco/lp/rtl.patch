--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -3,18 +3,29 @@
 module sram_256x64 (
   input  logic        clk,
   input  logic        enable,
+  input  logic        test_enable,
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [63:0] write_data,
   output logic [63:0] read_data
 );
 
+  logic gated_clk;
+
+  // Clock the macro only in the cycles in which its registered chip enable is high
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram_256x64 u_sram (
     .rd_out  (read_data),
     .addr_in (address),
     .we_in   (write),
     .wd_in   (write_data),
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable)
   );
 
--- a/rtl/sram_64x28.sv
+++ b/rtl/sram_64x28.sv
@@ -3,18 +3,29 @@
 module sram_64x28 (
   input  logic        clk,
   input  logic        enable,
+  input  logic        test_enable,
   input  logic        write,
   input  logic [5:0]  address,
   input  logic [27:0] write_data,
   output logic [27:0] read_data
 );
 
+  logic gated_clk;
+
+  // Clock the macro only in the cycles in which its registered chip enable is high
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram7_64x28 u_sram (
     .rd_out  (read_data),
     .addr_in (address),
     .we_in   (write),
     .wd_in   (write_data),
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable)
   );
 
--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -111,6 +111,7 @@
   sram_256x64 u_bank0 (
     .clk        (clk),
     .enable     (access_enable[0]),
+    .test_enable (scan_en),
     .write      (access_write),
     .address    (access_address),
     .write_data ({16'd0, access_data}),
@@ -120,6 +121,7 @@
   sram_256x64 u_bank1 (
     .clk        (clk),
     .enable     (access_enable[1]),
+    .test_enable (scan_en),
     .write      (access_write),
     .address    (access_address),
     .write_data ({16'd0, access_data}),
@@ -129,6 +131,7 @@
   sram_256x64 u_bank2 (
     .clk        (clk),
     .enable     (access_enable[2]),
+    .test_enable (scan_en),
     .write      (access_write),
     .address    (access_address),
     .write_data ({16'd0, access_data}),
@@ -138,6 +141,7 @@
   sram_256x64 u_bank3 (
     .clk        (clk),
     .enable     (access_enable[3]),
+    .test_enable (scan_en),
     .write      (access_write),
     .address    (access_address),
     .write_data ({16'd0, access_data}),
--- a/rtl/map_update.sv
+++ b/rtl/map_update.sv
@@ -224,6 +224,7 @@
   sram_256x64 u_bank0 (
     .clk        (clk),
     .enable     (access_enable[0]),
+    .test_enable (scan_en),
     .write      (access_write),
     .address    (access_address),
     .write_data (write_word),
@@ -233,6 +234,7 @@
   sram_256x64 u_bank1 (
     .clk        (clk),
     .enable     (access_enable[1]),
+    .test_enable (scan_en),
     .write      (access_write),
     .address    (access_address),
     .write_data (write_word),
@@ -242,6 +244,7 @@
   sram_256x64 u_bank2 (
     .clk        (clk),
     .enable     (access_enable[2]),
+    .test_enable (scan_en),
     .write      (access_write),
     .address    (access_address),
     .write_data (write_word),
@@ -251,6 +254,7 @@
   sram_256x64 u_bank3 (
     .clk        (clk),
     .enable     (access_enable[3]),
+    .test_enable (scan_en),
     .write      (access_write),
     .address    (access_address),
     .write_data (write_word),
--- a/rtl/ref_feed.sv
+++ b/rtl/ref_feed.sv
@@ -215,6 +215,7 @@
   sram_64x28 u_bank0 (
     .clk        (clk),
     .enable     (access_enable[0]),
+    .test_enable (scan_en),
     .write      (access_write),
     .address    (access_address),
     .write_data (access_data),
@@ -224,6 +225,7 @@
   sram_64x28 u_bank1 (
     .clk        (clk),
     .enable     (access_enable[1]),
+    .test_enable (scan_en),
     .write      (access_write),
     .address    (access_address),
     .write_data (access_data),
