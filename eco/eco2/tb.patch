ECO 2 testbench: cases chained with +then, the port's read gate left out of the configuration reset check

--- a/tb/gate_checks.svh
+++ b/tb/gate_checks.svh
@@ -7,6 +7,7 @@
     int port_side_gates[$];
     int config_gates[$];
     int memory_gates = 0;
+    int data_gates = 0;
     bit checking = 1'b0;
 
     bit core_reset_before = 1'b0;
@@ -35,7 +36,8 @@
     endfunction
 
     // Sort the gates by the reset in their enable. An SRAM's own gate, where a level has one, opens only with
-    // the macro's chip enable, which is low in reset, so it is left out.
+    // the macro's chip enable, which is low in reset, so it is left out. So is the port's read gate, whose
+    // enable has no reset term, because the read data that it clocks needs no reset.
     initial begin : classes
       string name;
       @(posedge clk);
@@ -48,7 +50,9 @@
             memory_gates++;
           end else if (name == "u_port.u_request_gate.u_cell" || name == "u_port.u_response_gate.u_cell") begin
             config_gates.push_back(index);
-          end else if (name == "u_port.u_access_gate.u_cell" || name == "u_port.u_read_gate.u_cell") begin
+          end else if (name == "u_port.u_read_gate.u_cell") begin
+            data_gates++;
+          end else if (name == "u_port.u_access_gate.u_cell") begin
             port_side_gates.push_back(index);
           end else begin
             core_gates.push_back(index);
@@ -61,9 +65,10 @@
           end
         end
         if (gate_activity::names.size() != activity::gates || config_gates.size() != 2 ||
-            port_side_gates.size() != 2) begin
-          fail($sformatf("reset checks on %0d of %0d clock gates, %0d on cfg_clk and %0d on the port reset, expected all, 2 and 2",
-                         gate_activity::names.size(), activity::gates, config_gates.size(), port_side_gates.size()));
+            port_side_gates.size() != 1 || data_gates != 1) begin
+          fail($sformatf("reset checks on %0d of %0d clock gates, %0d on cfg_clk, %0d on the port reset and %0d read data gates, expected all, 2, 1 and 1",
+                         gate_activity::names.size(), activity::gates, config_gates.size(), port_side_gates.size(),
+                         data_gates));
         end
         foreach (pass_prefixes[prefix]) begin
           if (pass_prefix_hits[prefix] == 0) begin
@@ -77,9 +82,9 @@
         if (core_reset_cycles == 0 || port_reset_cycles == 0 || config_reset_cycles == 0 || pass_closed_cycles == 0) begin
           fail("the first resets of the run were not checked for open clock gates");
         end
-        $display("[%0d] %0d clock gates watched through the first resets (%0d core, %0d port and %0d cfg_clk cycles), %0d pass gates, %0d SRAM gates left out",
+        $display("[%0d] %0d clock gates watched through the first resets (%0d core, %0d port and %0d cfg_clk cycles), %0d pass gates, %0d SRAM gates and %0d read data gate left out",
                  cycle, gate_activity::names.size(), core_reset_cycles, port_reset_cycles, config_reset_cycles,
-                 pass_prefix_hits.sum(), memory_gates);
+                 pass_prefix_hits.sum(), memory_gates, data_gates);
       end
     end
 
--- a/tb/tb_ssb_tracker.sv
+++ b/tb/tb_ssb_tracker.sv
@@ -798,11 +798,12 @@
     end
   end
 
-  // Watchdog
+  // Watchdog, counted from the start of the running case
   longint watchdog_limit = 4_000_000;
+  longint case_start = 0;
 
   always @(posedge clk) begin
-    if (cycle > watchdog_limit) begin
+    if (cycle - case_start > watchdog_limit) begin
       fail($sformatf("watchdog: no end after %0d cycles", watchdog_limit));
       finish_run();
     end
@@ -1568,7 +1569,7 @@
         check_idle();
         $display("[%0d] %0d report beats, %0d cut by resets, %0d dfe_valid pulses, %0d accesses, %0d dropped",
                  cycle, beats_received, beats_cut, corrections_received, accesses_issued, accesses_dropped);
-        finish_run();
+        next_case();
 
       end else begin
         fail($sformatf("case file: unknown operation %0s", op));
@@ -1589,6 +1590,7 @@
       finish_run();
     end
     $display("[0] test %0s from %0s", test_name, cases_folder);
+    read_chain();
 
     // Hold both resets from the start
     rst_n = 1'b0;
@@ -1601,6 +1603,158 @@
     run_case();
   end
 
+  // Chained cases
+  string chained[$];
+
+  // Take the cases that +then=NAME,NAME runs after the first, and open each once so that a missing one fails
+  // at the start
+  task automatic read_chain();
+    string list;
+    string name;
+    int    file;
+    if (!$value$plusargs("then=%s", list)) begin
+      return;
+    end
+    name = "";
+    for (int index = 0; index <= list.len(); index++) begin
+      if (index < list.len() && list.substr(index, index) != ",") begin
+        name = {name, list.substr(index, index)};
+      end else begin
+        if (name.len() == 0) begin
+          fail($sformatf("empty case name in +then=%0s", list));
+          finish_run();
+        end
+        chained.push_back(name);
+        name = "";
+      end
+    end
+    foreach (chained[index]) begin
+      file = $fopen({cases_folder, "/", chained[index], ".case"}, "r");
+      if (file == 0) begin
+        fail($sformatf("cannot open %0s/%0s.case", cases_folder, chained[index]));
+        finish_run();
+      end
+      $fclose(file);
+    end
+    $display("[0] then %0d chained cases: %0s", chained.size(), list);
+  endtask
+
+  // Set the bench's own state as at power-on. What follows the outputs from edge to edge is kept.
+  task automatic restart_state();
+    s_axis_tdata = '0;
+    s_axis_tuser = 1'b0;
+    s_axis_tvalid = 1'b0;
+    m_axis_tready = 1'b0;
+    cfg_req = 1'b0;
+    cfg_we = 1'b0;
+    cfg_addr = '0;
+    cfg_wdata = '0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_phase = 1'b0;
+    stream_seed = 32'h1234_5678;
+    ready_seed = 32'h9abc_def1;
+    port_seed = 32'h0f1e_2d3c;
+    core_resets = 0;
+
+    // Sample stream
+    stream_queue.delete();
+    offer_kind = 0;
+    offer_last = 1'b0;
+    offer_measure = 1'b0;
+    offer_taken = 1'b0;
+    stream_flush = 1'b0;
+    flood_on = 1'b0;
+    flood_mode = 0;
+    flood_limit = 0;
+    flood_counted = 1'b0;
+    flood_sent = 0;
+    filler_period = 0;
+    filler_wait = 0;
+    window_edge = cycle;
+    measure_edge = cycle;
+    measure_armed = 1'b0;
+
+    // Report stream and corrections
+    beat_queue.delete();
+    ready_mode = 0;
+    ready_chance = 256;
+    beat_shown = 1'b0;
+    report_seen = 1'b0;
+    adjust_low = 0;
+    adjust_high = 0;
+    beats_received = 0;
+    beats_cut = 0;
+    lanes = 32;
+    update_bound = 122880;
+    update_worst = 0;
+    update_last = 0;
+    updates_measured = 0;
+    correction_queue.delete();
+    corrections_received = 0;
+
+    // Register port host
+    access_queue.delete();
+    port_state = PORT_IDLE;
+    raise_wait = 0;
+    hold_left = 0;
+    drop_delay = 1;
+    request_pending = 1'b0;
+    request_read = 1'b0;
+    accesses_issued = 0;
+    accesses_done = 0;
+    accesses_acked = 0;
+    accesses_dropped = 0;
+    cut_reads = 1'b0;
+    cut_open = 1'b0;
+    read_logging = 1'b0;
+    read_log.delete();
+    armed_which = 0;
+    armed_delay = 0.0;
+    armed_core = 0;
+    armed_cfg = 0;
+    watchdog_limit = 4_000_000;
+    activity::port_openings = 0;
+    activity::watch_openings = 1'b0;
+    activity::gate_openings.delete();
+  endtask
+
+  // End the run after the last case or after a case with errors. Otherwise stop both clocks low, pull both
+  // reset pins and start the next case as the run starts: the clocks restart in their power-on phase, and
+  // the resets are held for 12 cfg_clk cycles.
+  task automatic next_case();
+    if (errors + activity::faults == 0) begin
+      $display("[%0d] case %0s ended without errors in %0d cycles", cycle, test_name, cycle - case_start);
+    end
+    if (chained.size() == 0 || errors + activity::faults > 0) begin
+      finish_run();
+    end
+    $fclose(case_file);
+    test_name = chained.pop_front();
+    case_file = $fopen({cases_folder, "/", test_name, ".case"}, "r");
+    if (case_file == 0) begin
+      fail($sformatf("cannot open %0s/%0s.case", cases_folder, test_name));
+      finish_run();
+    end
+
+    // Restart from reset
+    stop_clocks();
+    rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    #(1.0);
+    restart_state();
+    case_start = cycle;
+    $display("[%0d] test %0s from %0s, chained", cycle, test_name, cases_folder);
+    clk_stop = 1'b0;
+    #(0.37);
+    cfg_clk_stop = 1'b0;
+    repeat (12) @(posedge cfg_clk);
+    #(0.7);
+    rst_n = 1'b1;
+    cfg_rst_n = 1'b1;
+    after_core_reset();
+  endtask
+
   // SRAM access checks
   `include "memory_checks.svh"
 
