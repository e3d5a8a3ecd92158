// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // Bits compared at each chain's output beyond its length
  localparam int EXTRA = 128;
  localparam int CORE_CHAINS = CHAINS - 1;
  localparam real HALF_PERIOD = 5.0;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        s_axis_tready;
  logic [31:0] dfe_freq;
  logic [31:0] dfe_rate;
  logic [15:0] dfe_timing;
  logic        dfe_valid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // Shift mode with both resets released
  ssb_tracker dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .s_axis_tdata  (48'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .dfe_freq      (dfe_freq),
    .dfe_rate      (dfe_rate),
    .dfe_timing    (dfe_timing),
    .dfe_valid     (dfe_valid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (16'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int mismatches [CHAINS];
  int compared [CHAINS];
  int unknowns [CHAINS];
  int disturbed [CHAINS];

  // Pseudo-random bit n of chain c
  function automatic logic pattern(int chain, int n);
    logic [31:0] mix;
    mix = 32'(n) * 32'h9e3779b1 + 32'(chain) * 32'h85ebca6b + 32'h2545f491;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  function automatic bit in_domain(int chain, bit core);
    return core ? (chain < CORE_CHAINS) : (chain == CHAINS - 1);
  endfunction

  // Shift one clock's chains and compare each output with its input, delayed by the chain's length
  task automatic shift(bit core);
    int cycles;
    logic [15:0] held;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (in_domain(chain, core) && LENGTH[chain] + EXTRA > cycles) cycles = LENGTH[chain] + EXTRA;
    end
    held = scan_out;
    $display("Shifting %0d cycles on %s", cycles, core ? "clk" : "cfg_clk");
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (in_domain(chain, core)) scan_in[chain] = pattern(chain, n);
      end
      #(HALF_PERIOD);
      if (core) clk = 1'b1;
      else cfg_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      cfg_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!in_domain(chain, core)) begin
          if (scan_out[chain] !== held[chain]) disturbed[chain]++;
        end else if (n + 1 >= LENGTH[chain]) begin
          logic expected;
          expected = pattern(chain, n + 1 - LENGTH[chain]) ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) unknowns[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("Chain %0d: first mismatch after %0d edges, scan_out %b, expected %b",
                       chain, n + 1, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      unknowns[chain] = 0;
      disturbed[chain] = 0;
    end

    // Shift each clock alone, so that a chain holding a flip-flop of the other clock fails
    #(4 * HALF_PERIOD);
    shift(1'b1);
    shift(1'b0);

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = mismatches[chain] == 0 && compared[chain] >= EXTRA && disturbed[chain] == 0;
      $display("Chain %0d: %0d flip-flops, %0d bits compared, %0d mismatched, %0d unknown, %0d changes while the other clock shifted: %s",
               chain, LENGTH[chain], compared[chain], mismatches[chain], unknowns[chain], disturbed[chain],
               good ? "pass" : "FAIL");
      if (!good) failed++;
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_chains_failed %0d", failed);
    if (failed != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
