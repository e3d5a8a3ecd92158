Low-power drop-in testbench: 112 clock gates, SRAM clock edges counted outside core reset, and apart while scan_en is high

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -80,7 +80,13 @@
 each cycle with ``ce_in`` high, with the instance name, to the package in
 ``tb/models/activity.svh``, which the testbench reads. The models stand in the
 RTL and in a netlist alike, where the instances keep their names. Each run
-checks that 102 gates and 10 SRAMs report. The sign-off command brings its own
+checks that 112 gates and 10 SRAMs report, the 102 of the released levels and
+the ten SRAM gates of the low-power drop-in. The SRAM models also count the
+clock edges that each macro takes with ``ce_in`` not high once the core reset
+is released, and every run prints the count as ``FIGURE sram_idle_edges`` and
+fails when it is not zero. Edges taken while ``scan_en`` is high are counted
+apart as ``FIGURE sram_scan_edges`` and are not held to zero, because
+``scan_en`` opens every SRAM gate as it opens every other clock gate. The sign-off command brings its own
 model of the clock gate cell, and its gate-level runs write the cells out as
 logic, so in its runs no gate reports, the run says so, only the chip enables
 are checked for idle, and no gate is checked under ``scan_en``. The gate
--- a/tb/models/ICGx1_ASAP7_75t_R.sv
+++ b/tb/models/ICGx1_ASAP7_75t_R.sv
@@ -1,5 +1,8 @@
 // Integrated clock gate model
-`include "tb/models/activity.svh"
+
+// Take the package from this copy through the copy's rtl or tb include folder. A path from the project's root
+// would find the locked package first, which lacks the SRAM edge counts.
+`include "../tb/models/activity.svh"
 `include "tb/models/gate_activity.svh"
 
 module ICGx1_ASAP7_75t_R (
--- a/tb/models/activity.svh
+++ b/tb/models/activity.svh
@@ -18,6 +18,17 @@
   bit    watch_openings = 1'b0;
   int    gate_openings[string];
 
+  // SRAM clock edges outside core reset, one entry for each SRAM model
+  bit     core_running = 1'b0;
+  bit     scan_enabled = 1'b0;
+  longint scan_edges = 0;
+  string  memory_names[$];
+  longint memory_enabled_edges[$];
+  longint memory_idle_edges[$];
+  longint idle_edges = 0;
+  string  idle_first = "";
+  realtime idle_first_ns = 0.0;
+
   function automatic string instance_name(input string path);
     string name;
     int    start;
@@ -104,6 +115,44 @@
     end
   endfunction
 
+  function automatic int memory_added(input string name);
+    memory_names.push_back(name);
+    memory_enabled_edges.push_back(0);
+    memory_idle_edges.push_back(0);
+    return memory_names.size() - 1;
+  endfunction
+
+  function automatic void core_reset_released();
+    core_running = 1'b1;
+  endfunction
+
+  function automatic void core_reset_asserted();
+    core_running = 1'b0;
+  endfunction
+
+  // Count each edge that an SRAM takes outside core reset, and note the first with ce_in not high
+  function automatic void memory_clocked(input int index, input logic chip_enable);
+    if (!core_running) begin
+      return;
+    end
+
+    // Count the edges that scan_en gives apart, since it opens every SRAM gate by design
+    if (scan_enabled) begin
+      scan_edges++;
+      return;
+    end
+    if (chip_enable === 1'b1) begin
+      memory_enabled_edges[index]++;
+    end else begin
+      memory_idle_edges[index]++;
+      if (idle_edges == 0) begin
+        idle_first = memory_names[index];
+        idle_first_ns = $realtime;
+      end
+      idle_edges++;
+    end
+  endfunction
+
 endpackage
 
 `endif
--- a/tb/models/fakeram7_64x28.sv
+++ b/tb/models/fakeram7_64x28.sv
@@ -1,5 +1,8 @@
 // 64x28 SRAM model
-`include "tb/models/activity.svh"
+
+// Take the package from this copy through the copy's rtl or tb include folder. A path from the project's root
+// would find the locked package first, which lacks the SRAM edge counts.
+`include "../tb/models/activity.svh"
 
 module fakeram7_64x28 (
   output logic [27:0] rd_out,
@@ -37,18 +40,21 @@
     end
   end
 
-  // Report each enabled cycle to the activity checks
+  // Report each enabled cycle and each clock edge to the activity checks
   string name;
+  int    index;
 
   initial begin
     name = activity::instance_name($sformatf("%m"));
     activity::memories++;
+    index = activity::memory_added(name);
   end
 
   always @(posedge clk) begin
     if (ce_in !== 1'b0) begin
       activity::memory_enabled(name);
     end
+    activity::memory_clocked(index, ce_in);
   end
 
 endmodule
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -1,5 +1,8 @@
 // 256x64 SRAM model
-`include "tb/models/activity.svh"
+
+// Take the package from this copy through the copy's rtl or tb include folder. A path from the project's root
+// would find the locked package first, which lacks the SRAM edge counts.
+`include "../tb/models/activity.svh"
 
 module fakeram_256x64 (
   output logic [63:0] rd_out,
@@ -37,18 +40,21 @@
     end
   end
 
-  // Report each enabled cycle to the activity checks
+  // Report each enabled cycle and each clock edge to the activity checks
   string name;
+  int    index;
 
   initial begin
     name = activity::instance_name($sformatf("%m"));
     activity::memories++;
+    index = activity::memory_added(name);
   end
 
   always @(posedge clk) begin
     if (ce_in !== 1'b0) begin
       activity::memory_enabled(name);
     end
+    activity::memory_clocked(index, ce_in);
   end
 
 endmodule
--- a/tb/tb_ssb_tracker.sv
+++ b/tb/tb_ssb_tracker.sv
@@ -80,10 +80,35 @@
   // Set from scan_en high until both resets after it end, while the outputs carry no function
   bit scan_phase = 1'b0;
 
+  // Print each SRAM's clock edges outside core reset, then fail on any edge taken with ce_in not high
+  longint core_cycles = 0;
+
+  task automatic report_memories();
+    real share;
+    foreach (activity::memory_names[index]) begin
+      share = (core_cycles == 0) ? 0.0 : 100.0 * real'(activity::memory_enabled_edges[index]) / real'(core_cycles);
+      $display("[%0d] %0s: %0d enabled edges and %0d idle edges in %0d clk cycles outside reset, %0.2f%% enabled",
+               cycle, activity::memory_names[index], activity::memory_enabled_edges[index],
+               activity::memory_idle_edges[index], core_cycles, share);
+    end
+    $display("FIGURE sram_idle_edges %0d", activity::idle_edges);
+    if (activity::scan_edges != 0) begin
+      $display("[%0d] %0d SRAM clock edges while scan_en was high, not held to 0: scan_en opens every SRAM gate",
+               cycle, activity::scan_edges);
+    end
+    $display("FIGURE sram_scan_edges %0d", activity::scan_edges);
+    if (activity::idle_edges != 0) begin
+      errors++;
+      $display("[%0d] ERROR %0d SRAM clock edges with ce_in not high outside reset, the first taken by %0s at %0.3f ns",
+               cycle, activity::idle_edges, activity::idle_first, activity::idle_first_ns);
+    end
+  endtask
+
   // Hold the caller after $finish, since the simulator ends the run only at the end of the time step
   task automatic finish_run();
     if (!finished) begin
       finished = 1'b1;
+      report_memories();
       errors += activity::faults;
       if (errors == 0) begin
         $display("BENCH PASS");
@@ -192,6 +217,25 @@
     core_resets++;
   end
 
+  // Tell the SRAM monitors when the core reset pin is released and asserted, and count the cycles between
+  always @(posedge rst_n) begin
+    activity::core_reset_released();
+  end
+
+  always @(negedge rst_n) begin
+    activity::core_reset_asserted();
+  end
+
+  always @(scan_en) begin
+    activity::scan_enabled = scan_en === 1'b1;
+  end
+
+  always @(posedge clk) begin
+    if (activity::core_running) begin
+      core_cycles <= core_cycles + 1;
+    end
+  end
+
   always @(posedge cfg_clk) begin
     cfg_sync <= {cfg_sync[0], !cfg_rst_n};
     cfg_free <= cfg_sync[0] ? 0 : cfg_free + 1;
@@ -779,9 +823,9 @@
   task automatic check_idle();
     // Expect every gate and SRAM model to report. A build with another model of the clock gate cell, or
     // with the cells written out as logic, has no gate that reports, so there only the chip enables count.
-    if (activity::memories != 10 || !(activity::gates == 102 && activity::port_gates == 1 ||
+    if (activity::memories != 10 || !(activity::gates == 112 && activity::port_gates == 1 ||
                                       activity::gates == 0 && activity::port_gates == 0)) begin
-      fail($sformatf("activity monitors on %0d clock gates, %0d SRAMs and %0d port access gates, expected 102, 10 and 1",
+      fail($sformatf("activity monitors on %0d clock gates, %0d SRAMs and %0d port access gates, expected 112, 10 and 1",
                      activity::gates, activity::memories, activity::port_gates));
     end
     if (activity::gates == 0) begin
