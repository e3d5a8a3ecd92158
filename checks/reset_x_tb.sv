// Control outputs from an unknown start
`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 8;
  localparam real CLK_PERIOD = 1.0;
  localparam real CFG_PERIOD = 10.0;
  // Two synchronizer stages, and one edge for the pin to meet
  localparam int SYNC_EDGES = 3;
  localparam int RUN_CYCLES = 2000;
  localparam logic [31:0] ID_VALUE = 32'h5353_4254;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [47:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] dfe_freq;
  logic [31:0] dfe_rate;
  logic [15:0] dfe_timing;
  logic        dfe_valid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  ssb_tracker dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .dfe_freq      (dfe_freq),
    .dfe_rate      (dfe_rate),
    .dfe_timing    (dfe_timing),
    .dfe_valid     (dfe_valid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;

  int  core_edges = 0;
  int  cfg_edges = 0;
  bit  core_released = 0;
  bit  cfg_released = 0;
  int  high_in_reset = 0;
  int  unknown_after = 0;
  int  checked_in_reset = 0;
  int  checked_after = 0;
  int  errors = 0;

  always @(posedge clk) core_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  // Report a control output once per kind of fault
  string reported [string];
  function automatic void fault(string kind, string port, logic value);
    if (!reported.exists({kind, port})) begin
      $display("At %0.2f ns: %s is %b %s", $realtime, port, value, kind);
      reported[{kind, port}] = "";
    end
  endfunction

  // Count a handshake output that is not low in reset
  function automatic void expect_low(string port, logic value, string kind);
    if (value !== 1'b0) begin
      high_in_reset++;
      fault(kind, port, value);
    end
  endfunction

  // Count a control output that is unknown after its reset
  function automatic void expect_known(string port, logic value, string kind);
    if ($isunknown(value)) begin
      unknown_after++;
      fault(kind, port, value);
    end
  endfunction

  // Core outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (!core_released && core_edges >= SYNC_EDGES) begin
      checked_in_reset++;
      expect_low("s_axis_tready", s_axis_tready, "in the core reset");
      expect_low("m_axis_tvalid", m_axis_tvalid, "in the core reset");
      expect_low("dfe_valid", dfe_valid, "in the core reset");
    end
    if (core_released) begin
      checked_after++;
      expect_known("s_axis_tready", s_axis_tready, "after the core reset");
      expect_known("m_axis_tvalid", m_axis_tvalid, "after the core reset");
      expect_known("m_axis_tlast", m_axis_tlast, "after the core reset");
      expect_known("dfe_valid", dfe_valid, "after the core reset");
    end
    if (cfg_released) begin
      expect_known("cfg_ack", cfg_ack, "after the configuration reset");
    end
  end

  // Register port acknowledge, sampled mid-cycle of its own clock
  always @(negedge cfg_clk) begin
    if (!cfg_released && cfg_edges >= SYNC_EDGES) begin
      checked_in_reset++;
      expect_low("cfg_ack", cfg_ack, "in the configuration reset");
    end
  end

  // Show the unknown start
  initial begin
    #(CLK_PERIOD * 1.25);
    $display("At %0.2f ns: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, dfe_valid %b, cfg_ack %b",
             $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, dfe_valid, cfg_ack);
  end

  // One register read through the four-phase handshake
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    @(posedge cfg_clk);
    cfg_we <= 1'b0;
    cfg_addr <= address;
    cfg_req <= 1'b1;
    for (int wait_cycles = 0; cfg_ack !== 1'b1; wait_cycles++) begin
      @(posedge cfg_clk);
      if (wait_cycles > 100) begin
        $display("Read of 0x%04h: no acknowledge after 100 cycles", address);
        errors++;
        return;
      end
    end
    value = cfg_rdata;
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b0) @(posedge cfg_clk);
  endtask

  initial begin
    logic [31:0] id;

    // Both resets from time zero, each released after its minimum length
    fork
      begin
        #(CORE_RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        core_released = 1;
        $display("At %0.2f ns: core reset released after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
      end
      begin
        #(CFG_RESET_CYCLES * CFG_PERIOD);
        cfg_rst_n = 1'b1;
        cfg_released = 1;
        $display("At %0.2f ns: configuration reset released after %0d cfg_clk cycles", $realtime, CFG_RESET_CYCLES);
      end
    join

    // Normal operation: a register read while samples stream in
    fork
      read_register(16'h0000, id);
      repeat (RUN_CYCLES) begin
        @(posedge clk);
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= {$urandom, $urandom};
      end
    join
    $display("Read ID: 0x%08h", id);
    if (id !== ID_VALUE) begin
      $display("ID reads 0x%08h, expected 0x%08h", id, ID_VALUE);
      errors++;
    end

    $display("%0d samples of the handshake outputs in reset, %0d of the control outputs after it",
             checked_in_reset, checked_after);
    $display("FIGURE handshake_high_in_reset %0d", high_in_reset);
    $display("FIGURE control_unknown_after_reset %0d", unknown_after);
    if (high_in_reset != 0 || unknown_after != 0 || errors != 0 || checked_after == 0 || checked_in_reset == 0) begin
      $fatal(1, "RESET X FAIL");
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
