// Sync tracker testbench
`timescale 1ns/1ps
`include "tb/models/gate_activity.svh"

// Delays come from the period plusarg, so none is known at compile time
/* verilator lint_off ZERODLY */

module tb_ssb_tracker;

  // Clocks and reset pins
  real  period_ns = 1.0;
  real  cfg_period_ns = 10.006;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Ports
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
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Errors and progress

  int     errors = 0;
  longint cycle = 0;
  longint cfg_cycle = 0;
  string  test_name = "workload";

  bit finished = 1'b0;

  // Set from scan_en high until both resets after it end, while the outputs carry no function
  bit scan_phase = 1'b0;

  // Hold the caller after $finish, since the simulator ends the run only at the end of the time step
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      errors += activity::faults;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    end
    wait (1'b0);
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= 12) begin
      finish_run();
    end
  endtask

  // Deterministic random numbers, identical in every simulator
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [31:0] stream_seed = 32'h1234_5678;
  logic [31:0] ready_seed = 32'h9abc_def1;
  logic [31:0] port_seed = 32'h0f1e_2d3c;

  // Clocks

  // A clock asked to stop halts after its next falling edge and waits low until it is let go
  bit clk_stop = 1'b0;
  bit cfg_clk_stop = 1'b0;
  bit clk_stopped = 1'b0;
  bit cfg_clk_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk_stop && !clk) begin
        clk_stopped = 1'b1;
        wait (!clk_stop);
        clk_stopped = 1'b0;
      end
    end
  end

  // Run the register port clock at a slightly different period, so its phase drifts across the core clock
  initial begin
    #(0.37);
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
      if (cfg_clk_stop && !cfg_clk) begin
        cfg_clk_stopped = 1'b1;
        wait (!cfg_clk_stop);
        cfg_clk_stopped = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // Reset synchronizers as the ports see them
  logic [1:0] core_sync = 2'b00;
  logic [1:0] cfg_sync = 2'b00;
  int         core_free = 0;
  int         cfg_free = 0;
  int         core_held = 0;
  int         cfg_held = 0;
  bit         core_seen = 1'b0;
  bit         cfg_seen = 1'b0;

  always @(posedge clk) begin
    core_sync <= {core_sync[0], !rst_n};
    core_free <= core_sync[0] ? 0 : core_free + 1;
    if (core_sync[0]) begin
      core_held <= core_sync[1] ? core_held + 1 : 1;
      core_seen <= 1'b1;
    end
  end

  // Count register port access gate openings outside a reset of the port
  logic [1:0] port_sync = 2'b00;
  bit         port_seen = 1'b0;
  int         core_resets = 0;

  always @(posedge clk) begin
    port_sync <= {port_sync[0], !cfg_rst_n};
    if (port_sync[0]) begin
      port_seen <= 1'b1;
    end
  end

  always @(negedge clk) begin
    activity::port_counting = port_seen && port_sync == 2'b00 && !(test_mode === 1'b1 && !cfg_rst_n);
  end

  // Stop counting at once when the bypassed port reset opens the gate
  always @(negedge cfg_rst_n) begin
    if (test_mode === 1'b1) begin
      activity::port_counting = 1'b0;
    end
  end

  always @(negedge rst_n) begin
    core_resets++;
  end

  always @(posedge cfg_clk) begin
    cfg_sync <= {cfg_sync[0], !cfg_rst_n};
    cfg_free <= cfg_sync[0] ? 0 : cfg_free + 1;
    if (cfg_sync[0]) begin
      cfg_held <= cfg_sync[1] ? cfg_held + 1 : 1;
      cfg_seen <= 1'b1;
    end
  end

  // Outputs change only at an edge of their own clock

  realtime clk_rise = 0.0;
  realtime cfg_rise = 0.0;
  realtime core_change_first = -1.0;
  realtime core_change_last = -1.0;
  realtime cfg_change_first = -1.0;
  realtime cfg_change_last = -1.0;

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  always @(posedge cfg_clk) begin
    cfg_rise = $realtime;
  end

  always @(s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, dfe_valid, dfe_freq, dfe_rate, dfe_timing) begin
    if (core_change_first < 0.0) begin
      core_change_first = $realtime;
    end
    core_change_last = $realtime;
  end

  always @(cfg_ack, cfg_rdata) begin
    if (cfg_change_first < 0.0) begin
      cfg_change_first = $realtime;
    end
    cfg_change_last = $realtime;
  end

  // In test mode a reset pin reaches the outputs directly, so they may also change at its edge. The edges
  // are named because Verilator folds a block that waits for any change and makes one assignment.
  realtime core_pin_edge = -1.0;
  realtime cfg_pin_edge = -1.0;

  always @(posedge rst_n or negedge rst_n) begin
    core_pin_edge = $realtime;
  end

  always @(posedge cfg_rst_n or negedge cfg_rst_n) begin
    cfg_pin_edge = $realtime;
  end

  function automatic bit at_edge(input realtime change, input realtime clock_edge, input realtime pin_edge);
    return change == clock_edge || test_mode === 1'b1 && change == pin_edge;
  endfunction

  // Sample stream state

  typedef struct {
    logic [47:0] data;
    bit          user;
    bit          last;
    bit          measure;
    int          gap;
  } sample_t;

  sample_t     stream_queue[$];
  int          offer_kind = 0;
  bit          offer_last = 1'b0;
  bit          offer_measure = 1'b0;
  bit          offer_taken = 1'b0;
  bit          stream_flush = 1'b0;
  bit          flood_on = 1'b0;
  int          flood_mode = 0;
  longint      flood_limit = 0;
  bit          flood_counted = 1'b0;
  int          flood_sent = 0;
  int          flood_total = 0;
  int          flood_history[64];
  int          filler_period = 0;
  int          filler_wait = 0;
  longint      window_edge = 0;
  longint      measure_edge = 0;
  bit          measure_armed = 1'b0;
  longint      release_cycle = 0;

  // Report stream state

  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          adjust;
  } beat_t;

  beat_t       beat_queue[$];
  int          ready_mode = 0;
  int          ready_chance = 256;
  bit          stall_prev = 1'b0;
  logic [63:0] beat_hold = '0;
  int          reset_cycles = 0;
  logic [63:0] stall_data;
  logic        stall_last;
  bit          beat_shown = 1'b0;
  bit          report_seen = 1'b0;
  int          adjust_low = 0;
  int          adjust_high = 0;
  int          beats_received = 0;
  int          beats_cut = 0;
  int          lanes = 32;
  longint      update_bound = 122880;
  longint      update_worst = 0;
  longint      update_last = 0;
  int          updates_measured = 0;

  // Correction state

  typedef struct {
    logic [31:0] freq;
    logic [31:0] rate;
    logic [15:0] timing;
    bit          optional;
  } correction_t;

  correction_t correction_queue[$];
  logic [79:0] correction_prev = '0;
  logic        dfe_valid_prev = 1'b0;
  int          corrections_received = 0;

  function automatic logic [47:0] random_sample();
    logic [31:0] low;
    logic [31:0] high;
    low = next_random(stream_seed);
    high = next_random(stream_seed);
    return {high[23:0], low[23:0]};
  endfunction

  function automatic int saturate16(input longint value);
    return (value > 65535) ? 65535 : int'(value);
  endfunction

  // Core-side monitors and drivers, evaluated mid-cycle for the next edge

  always @(negedge clk) begin : core_side
    bit          in_reset;
    bit          ready_next;
    logic [79:0] correction_now;
    beat_t       expected;
    sample_t     sample;
    int          field;
    int          low;
    int          high;

    in_reset = (test_mode === 1'b1) ? !rst_n : core_sync[1];
    reset_cycles = in_reset ? reset_cycles + 1 : 0;

    // Output timing
    if (core_seen && core_change_first >= 0.0) begin
      if (!at_edge(core_change_first, clk_rise, core_pin_edge) || !at_edge(core_change_last, clk_rise, core_pin_edge)) begin
        fail($sformatf("a clk-side output changed at %0.3f ns, away from the clock edge at %0.3f ns", core_change_last, clk_rise));
      end
    end
    core_change_first = -1.0;

    // Handshake outputs in reset
    if (core_seen) begin
      if (in_reset) begin
        if (s_axis_tready !== 1'b0) begin
          fail("s_axis_tready high while the core is in reset");
        end
        if (m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid high while the core is in reset");
        end
        if (dfe_valid !== 1'b0) begin
          fail("dfe_valid high while the core is in reset");
        end
      end else begin
        if ($isunknown({s_axis_tready, m_axis_tvalid, dfe_valid})) begin
          fail("unknown handshake output out of reset");
        end
        if (core_free >= 2 && s_axis_tready !== 1'b1) begin
          fail("s_axis_tready low outside reset");
        end
        if (test_mode === 1'b1 && s_axis_tready !== 1'b1) begin
          fail("s_axis_tready low in test mode while rst_n is high");
        end
      end
    end

    // Corrections
    correction_now = {dfe_freq, dfe_rate, dfe_timing};
    if (core_seen && !in_reset && !scan_phase) begin
      if (core_free == 1 && core_held >= 4 && correction_now !== '0) begin
        fail($sformatf("dfe outputs %h not zero after a core reset", correction_now));
      end
      if (dfe_valid === 1'b1) begin
        if (dfe_valid_prev === 1'b1) begin
          fail("dfe_valid high for two cycles");
        end
        if (correction_queue.size() == 0) begin
          fail($sformatf("unexpected dfe_valid with freq %h rate %h timing %h", dfe_freq, dfe_rate, dfe_timing));
        end else begin
          if (dfe_freq !== correction_queue[0].freq || dfe_rate !== correction_queue[0].rate || dfe_timing !== correction_queue[0].timing) begin
            fail($sformatf("dfe freq %h rate %h timing %h, expected %h %h %h", dfe_freq, dfe_rate, dfe_timing,
                           correction_queue[0].freq, correction_queue[0].rate, correction_queue[0].timing));
          end
          void'(correction_queue.pop_front());
        end
        corrections_received++;
      end else if (core_free >= 1 && correction_now !== correction_prev) begin
        fail($sformatf("dfe outputs changed from %h to %h without dfe_valid", correction_prev, correction_now));
      end
    end
    correction_prev = correction_now;
    dfe_valid_prev = dfe_valid;

    // Ready for the next edge
    case (ready_mode)
      0: ready_next = 1'b1;
      1: ready_next = 1'b0;
      default: ready_next = (next_random(ready_seed) & 32'hff) < ready_chance;
    endcase
    m_axis_tready = ready_next;

    // Report beats
    if (core_seen && !in_reset && !scan_phase) begin
      if (m_axis_tvalid !== 1'b1 && (m_axis_tdata !== beat_hold || m_axis_tlast !== 1'b0)) begin
        fail($sformatf("m_axis_tdata %h last %b while m_axis_tvalid is low, expected %h last 0", m_axis_tdata,
                       m_axis_tlast, beat_hold));
      end
      if (stall_prev && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== stall_data || m_axis_tlast !== stall_last)) begin
        fail("report beat changed or withdrawn while m_axis_tready was low");
      end
      if (m_axis_tvalid === 1'b1) begin
        report_seen = 1'b1;
        if (!beat_shown) begin
          beat_shown = 1'b1;
          if (measure_armed) begin
            measure_armed = 1'b0;
            updates_measured++;
            $display("[%0d] update %0d took %0d cycles", cycle, updates_measured, cycle + 1 - measure_edge);
            update_last = cycle + 1 - measure_edge;
            if (cycle + 1 - measure_edge > update_worst) begin
              update_worst = cycle + 1 - measure_edge;
            end
            if (cycle + 1 - measure_edge > update_bound) begin
              fail($sformatf("update took %0d cycles, over the bound of %0d", cycle + 1 - measure_edge, update_bound));
            end
          end
          adjust_high = flood_total;
          adjust_low = flood_history[6'(cycle + 32)];
        end
        if (ready_next) begin
          if (beat_queue.size() == 0) begin
            fail($sformatf("unexpected report beat %h last %b", m_axis_tdata, m_axis_tlast));
          end else begin
            expected = beat_queue.pop_front();
            if (expected.adjust) begin
              field = int'(m_axis_tdata[31:16]);
              low = saturate16(longint'(expected.data[31:16]) + longint'(adjust_low));
              high = saturate16(longint'(expected.data[31:16]) + longint'(adjust_high));
              if ({m_axis_tdata[63:32], m_axis_tdata[15:0]} !== {expected.data[63:32], expected.data[15:0]} ||
                  field < low || field > high || m_axis_tlast !== expected.last) begin
                fail($sformatf("report beat %h last %b, expected %h last %b with MISSED %0d to %0d",
                               m_axis_tdata, m_axis_tlast, expected.data, expected.last, low, high));
              end
            end else if (m_axis_tdata !== expected.data || m_axis_tlast !== expected.last) begin
              fail($sformatf("report beat %h last %b, expected %h last %b", m_axis_tdata, m_axis_tlast,
                             expected.data, expected.last));
            end
          end
          beats_received++;
          beat_shown = 1'b0;
        end
      end
      stall_prev = (m_axis_tvalid === 1'b1) && !ready_next;
      stall_data = m_axis_tdata;
      stall_last = m_axis_tlast;
      if (m_axis_tvalid === 1'b1) begin
        beat_hold = m_axis_tdata;
      end
    end else begin
      stall_prev = 1'b0;
      beat_shown = 1'b0;
      if (in_reset) begin
        beat_hold = '0;
        if (core_seen && reset_cycles >= 2 && (m_axis_tdata !== '0 || m_axis_tlast !== 1'b0)) begin
          fail($sformatf("m_axis_tdata %h last %b in cycle %0d of a core reset, expected zero", m_axis_tdata,
                         m_axis_tlast, reset_cycles));
        end
      end
    end

    // Next sample offer
    if (stream_flush) begin
      stream_flush = 1'b0;
      stream_queue.delete();
      s_axis_tvalid = 1'b0;
      offer_kind = 0;
      flood_on = 1'b0;
    end
    if (offer_taken || !s_axis_tvalid) begin
      offer_kind = 0;
      offer_last = 1'b0;
      offer_measure = 1'b0;
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      if (flood_on) begin
        case (flood_mode)
          0: flood_on = longint'(flood_sent) < flood_limit;
          1: flood_on = !report_seen;
          default: flood_on = cycle < release_cycle + flood_limit;
        endcase
        if (!flood_on) begin
          $display("[%0d] window starts sent while busy: %0d", cycle, flood_sent);
        end
      end
      if (stream_queue.size() > 0) begin
        if (stream_queue[0].gap > 0) begin
          stream_queue[0].gap = stream_queue[0].gap - 1;
        end else begin
          sample = stream_queue.pop_front();
          s_axis_tdata = sample.data;
          s_axis_tuser = sample.user;
          s_axis_tvalid = 1'b1;
          offer_kind = 1;
          offer_last = sample.last;
          offer_measure = sample.measure;
        end
      end else if (flood_on) begin
        s_axis_tdata = random_sample();
        s_axis_tuser = 1'b1;
        s_axis_tvalid = 1'b1;
        offer_kind = 2;
      end else if (filler_period > 0) begin
        if (filler_wait > 0) begin
          filler_wait--;
        end else begin
          filler_wait = filler_period - 1;
          s_axis_tdata = random_sample();
          s_axis_tuser = 1'b0;
          s_axis_tvalid = 1'b1;
          offer_kind = 3;
        end
      end
    end

    // Sample transfer at the next edge
    offer_taken = s_axis_tvalid && (s_axis_tready === 1'b1);
    if (offer_taken) begin
      if (offer_kind == 1 && offer_last) begin
        window_edge = cycle + 1;
        if (offer_measure) begin
          measure_edge = cycle + 1;
          measure_armed = 1'b1;
        end
      end
      if (offer_kind == 2) begin
        flood_sent++;
        if (flood_counted) begin
          flood_total++;
        end
      end
    end
    flood_history[6'(cycle)] = flood_total;
  end

  // Register port state

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] other;
    int          reference;
    longint      after;
    int          latency;
  } access_t;

  typedef enum int {PORT_IDLE, PORT_WAIT_ACK, PORT_HOLD, PORT_WAIT_LOW} port_state_t;

  access_t     access_queue[$];
  access_t     access_now;
  port_state_t port_state = PORT_IDLE;
  int          raise_wait = 0;
  int          hold_left = 0;
  int          drop_delay = 1;
  longint      request_cycle = 0;
  bit          request_pending = 1'b0;
  bit          request_read = 1'b0;
  logic        ack_prev = 1'b0;
  logic [31:0] rdata_prev = '0;
  logic        request_sampled = 1'b0;
  int          accesses_issued = 0;
  int          accesses_done = 0;
  int          accesses_acked = 0;
  int          accesses_dropped = 0;
  event        request_raised;

  task automatic scramble_request();
    logic [31:0] value;
    value = next_random(port_seed);
    cfg_we = value[31];
    cfg_addr = value[15:0];
    cfg_wdata = next_random(port_seed);
  endtask

  function automatic logic [31:0] adjust_missed(input logic [15:0] address, input logic [31:0] value);
    if (address == 16'h0004) begin
      return {16'h0, 16'(saturate16(longint'(value[15:0]) + longint'(flood_total)))};
    end
    return value;
  endfunction

  // An access opens the core-side access gate once, and once more after each core reset that cuts it short
  task automatic check_port_openings();
    if (activity::port_openings > 1 + core_resets) begin
      fail($sformatf("%0s opened %0d times for one access, with %0d core resets", activity::port_last,
                     activity::port_openings, core_resets));
    end
    activity::port_openings = 0;
    core_resets = 0;
  endtask

  // A read cut by a configuration reset may still be acknowledged before the port's reset takes hold. Where a
  // case asks for it, the data of that acknowledge is judged like any other read.
  bit cut_reads = 1'b0;
  bit cut_open = 1'b0;

  task automatic check_access();
    logic [31:0] expected;
    logic [31:0] other;
    longint      base;
    if (access_now.latency > 0 && cfg_cycle - request_cycle > longint'(access_now.latency)) begin
      fail($sformatf("access to %h took %0d cfg_clk cycles, over %0d", access_now.address,
                     cfg_cycle - request_cycle, access_now.latency));
    end
    if (access_now.reference != 0) begin
      base = (access_now.reference == 1) ? window_edge : release_cycle;
      if (cycle < base + access_now.after) begin
        fail($sformatf("access to %h acknowledged at cycle %0d, before it was due at %0d", access_now.address,
                       cycle, base + access_now.after));
      end
    end
    if (!access_now.write) begin
      expected = adjust_missed(access_now.address, access_now.expected);
      other = adjust_missed(access_now.address, access_now.other);
      if ((cfg_rdata & access_now.mask) !== (expected & access_now.mask) &&
          (cfg_rdata & access_now.mask) !== (other & access_now.mask)) begin
        fail($sformatf("read of %h gave %h, expected %h (mask %h, or %h)", access_now.address, cfg_rdata,
                       expected, access_now.mask, other));
      end
    end
  endtask

  // Sample cfg_req as the port does
  always @(posedge cfg_clk) begin
    request_sampled <= cfg_req;
  end

  // Register port monitor and host, evaluated mid-cycle for the next edge

  always @(negedge cfg_clk) begin : port_side
    bit in_reset;

    in_reset = (test_mode === 1'b1) ? !cfg_rst_n : cfg_sync[1];

    // Output timing
    if (cfg_seen && cfg_change_first >= 0.0) begin
      if (!at_edge(cfg_change_first, cfg_rise, cfg_pin_edge) || !at_edge(cfg_change_last, cfg_rise, cfg_pin_edge)) begin
        fail($sformatf("a cfg_clk-side output changed at %0.3f ns, away from the clock edge at %0.3f ns", cfg_change_last, cfg_rise));
      end
    end
    cfg_change_first = -1.0;

    // Four-phase rules
    if (cfg_seen) begin
      if (in_reset) begin
        if (cfg_ack !== 1'b0) begin
          fail("cfg_ack high while the register port is in reset");
        end
      end else if (!scan_phase) begin
        if ($isunknown(cfg_ack)) begin
          fail("cfg_ack unknown out of reset");
        end
        if (!ack_prev && cfg_ack === 1'b1) begin
          if ((cfg_req !== 1'b1 || !request_pending) && cfg_rst_n && cfg_sync == 2'b00) begin
            fail("cfg_ack raised without a request");
          end
          request_pending = 1'b0;
        end
        if (ack_prev && cfg_ack === 1'b0 && cfg_req !== 1'b0) begin
          fail("cfg_ack lowered while cfg_req was high");
        end
        if (cfg_ack === 1'b1 && request_sampled === 1'b0 && cfg_rst_n && cfg_sync == 2'b00) begin
          fail("cfg_ack still high at a cfg_clk edge that sampled cfg_req low");
        end
        if (cfg_rdata !== rdata_prev) begin
          if (ack_prev || cfg_ack !== 1'b1 || !request_read) begin
            fail($sformatf("cfg_rdata changed from %h to %h outside the completion of a read", rdata_prev, cfg_rdata));
          end
        end
        if (cfg_free == 1 && cfg_held >= 4 && cfg_rdata !== '0) begin
          fail($sformatf("cfg_rdata %h not zero after a configuration reset", cfg_rdata));
        end
      end
    end
    ack_prev = cfg_ack;
    rdata_prev = cfg_rdata;

    // Host
    if (!cfg_rst_n) begin
      if (port_state == PORT_WAIT_ACK) begin
        $display("[%0d] access to %h cut by the configuration reset", cycle, access_now.address);
        accesses_dropped++;
        accesses_acked++;
        cut_open = cut_reads && !access_now.write;
      end
      if (port_state != PORT_IDLE) begin
        accesses_done++;
      end
      if (port_state != PORT_IDLE || cfg_req) begin
        scramble_request();
      end
      port_state = PORT_IDLE;
      cfg_req = 1'b0;
      raise_wait = 0;
      request_pending = 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (raise_wait > 0) begin
            raise_wait--;
          end else if (access_queue.size() > 0) begin
            check_port_openings();
            access_now = access_queue.pop_front();
            cfg_we = access_now.write;
            cfg_addr = access_now.address;
            cfg_wdata = access_now.write ? access_now.data : next_random(port_seed);
            cfg_req = 1'b1;
            request_cycle = cfg_cycle;
            request_pending = 1'b1;
            request_read = !access_now.write;
            port_state = PORT_WAIT_ACK;
            -> request_raised;
          end
        end
        PORT_WAIT_ACK: begin
          if (cfg_ack === 1'b1 && !in_reset) begin
            check_access();
            accesses_acked++;
            if (drop_delay == 0) begin
              cfg_req = 1'b0;
              scramble_request();
              port_state = PORT_WAIT_LOW;
            end else begin
              hold_left = drop_delay;
              port_state = PORT_HOLD;
            end
          end
        end
        PORT_HOLD: begin
          hold_left--;
          if (hold_left <= 0) begin
            cfg_req = 1'b0;
            scramble_request();
            port_state = PORT_WAIT_LOW;
          end
        end
        default: begin
          if (cfg_ack === 1'b0) begin
            accesses_done++;
            raise_wait = 1;
            port_state = PORT_IDLE;
          end
        end
      endcase
    end

    // Judge the acknowledge of a cut read until the port's reset holds
    if (cut_open) begin
      if (in_reset) begin
        cut_open = 1'b0;
      end else if (cfg_ack === 1'b1) begin
        cut_open = 1'b0;
        $display("[%0d] read of %h acknowledged after the configuration reset cut it, cfg_rdata %h", cycle,
                 access_now.address, cfg_rdata);
        check_access();
      end
    end
  end

  // Watchdog
  longint watchdog_limit = 4_000_000;

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: no end after %0d cycles", watchdog_limit));
      finish_run();
    end
  end

  // Read STATUS until idle, then hold every port still and expect every clock gate closed and every chip
  // enable low. The clk cycles of the last access are let pass first.
  task automatic check_idle();
    // Expect every gate and SRAM model to report. A build with another model of the clock gate cell, or
    // with the cells written out as logic, has no gate that reports, so there only the chip enables count.
    if (activity::memories != 10 || !(activity::gates == 102 && activity::port_gates == 1 ||
                                      activity::gates == 0 && activity::port_gates == 0)) begin
      fail($sformatf("activity monitors on %0d clock gates, %0d SRAMs and %0d port access gates, expected 102, 10 and 1",
                     activity::gates, activity::memories, activity::port_gates));
    end
    if (activity::gates == 0) begin
      $display("[%0d] no clock gate instances in this build, so only the SRAM chip enables are checked", cycle);
    end
    filler_period = 0;
    hold_idle("at the end of the case");
  endtask

  // Wait for STATUS to read idle and the ports to be still, then hold them for 64 cycles with every gate
  // closed and every chip enable low
  task automatic hold_idle(input string where);
    int tries;
    tries = 0;
    do begin
      queue_access(1'b0, 16'h0003, '0, '0, '0, '0, 0, 0, 0);
      wait_accesses();
      tries++;
    end while ((cfg_rdata & 32'h1f) != 32'h10 && tries < 100);
    if ((cfg_rdata & 32'h1f) != 32'h10) begin
      fail($sformatf("STATUS still %h %0s", cfg_rdata, where));
    end
    while (s_axis_tvalid) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    check_port_openings();
    @(negedge clk);
    activity::quiet = 1'b1;
    repeat (64) @(negedge clk);
    activity::quiet = 1'b0;
    $display("[%0d] 64 idle cycles checked for open clock gates and high chip enables", cycle);
  endtask

  // Check idle between windows, with the filler paused and the stream and window starts sent
  task automatic check_idle_now(input bit cfg_reset);
    int filler_saved;
    filler_saved = filler_period;
    filler_period = 0;
    while (stream_queue.size() > 0 || flood_on) begin
      @(posedge clk);
    end
    if (cfg_reset) begin
      idle_reset();
    end else begin
      hold_idle("before an idle check");
    end
    filler_period = filler_saved;
  endtask

  // Pulse cfg_rst_n for the minimum time on an idle tracker and expect every gate closed and every chip
  // enable low from the release of the port's core-side half. The port's cfg_clk gates stay open until the
  // cfg_clk synchronizer releases, so the check ends before the next cfg_clk edge. In test mode both halves
  // leave the reset with the pin, and the check runs its full 64 cycles.
  task automatic idle_reset();
    realtime next_cfg_edge;
    int      checked;
    hold_idle("before a configuration reset");
    @(posedge cfg_clk);
    #(0.3);
    cfg_rst_n = 1'b0;
    #(8 * cfg_period_ns);
    cfg_rst_n = 1'b1;
    next_cfg_edge = $realtime - 0.3 + cfg_period_ns;
    @(negedge clk);
    if (test_mode !== 1'b1) begin
      while (port_sync != 2'b00) begin
        @(negedge clk);
      end
    end
    activity::quiet = 1'b1;
    checked = 0;
    while ((test_mode === 1'b1) ? checked < 64 : $realtime + period_ns < next_cfg_edge) begin
      @(negedge clk);
      checked++;
    end
    activity::quiet = 1'b0;
    $display("[%0d] %0d idle cycles checked from the end of a configuration reset", cycle, checked);
    hold_idle("after a configuration reset");
  endtask

  // Pulse reset pins in test mode and expect the handshake outputs to follow the pins at once. The pins fall
  // 0.3 cycles after a clk edge, in the cycle of a dfe_valid pulse, or while cfg_ack is high.
  task automatic test_reset(input int which, input int core_cycles, input int cfg_cycles, input int moment);
    realtime start;
    if (test_mode !== 1'b1) begin
      fail("a test mode reset with test_mode low");
    end
    case (moment)
      1: begin
        do begin
          @(negedge clk);
        end while (dfe_valid !== 1'b1);
        #(0.1 * period_ns);
      end
      2: begin
        do begin
          @(negedge cfg_clk);
        end while (cfg_ack !== 1'b1);
        @(posedge clk);
        #(0.3 * period_ns);
      end
      default: begin
        @(posedge clk);
        #(0.3 * period_ns);
      end
    endcase
    start = $realtime;
    $display("[%0d] test mode reset of %0s with s_axis_tready %b, m_axis_tvalid %b, dfe_valid %b, cfg_ack %b", cycle,
             (which == 3) ? "both pins" : (which == 1) ? "rst_n" : "cfg_rst_n", s_axis_tready, m_axis_tvalid,
             dfe_valid, cfg_ack);
    fork
      begin
        if ((which & 1) != 0) begin
          rst_n = 1'b0;
          stream_flush = 1'b1;
          #(0.05 * period_ns);
          if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || dfe_valid !== 1'b0) begin
            fail($sformatf("s_axis_tready %b, m_axis_tvalid %b, dfe_valid %b just after rst_n fell in test mode",
                           s_axis_tready, m_axis_tvalid, dfe_valid));
          end
          #(core_cycles * period_ns - 0.05 * period_ns);
          rst_n = 1'b1;
          #(0.05 * period_ns);
          if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b0 || dfe_valid !== 1'b0) begin
            fail($sformatf("s_axis_tready %b, m_axis_tvalid %b, dfe_valid %b just after rst_n rose in test mode",
                           s_axis_tready, m_axis_tvalid, dfe_valid));
          end
        end
      end
      begin
        if ((which & 2) != 0) begin
          cfg_rst_n = 1'b0;
          #(0.05 * period_ns);
          if (cfg_ack !== 1'b0) begin
            fail("cfg_ack high just after cfg_rst_n fell in test mode");
          end
          @(posedge cfg_clk);
          #(0.05 * period_ns);
          if (cfg_rdata !== '0) begin
            fail($sformatf("cfg_rdata %h at the first cfg_clk edge of a test mode reset", cfg_rdata));
          end
          #(start + cfg_cycles * cfg_period_ns - $realtime);
          cfg_rst_n = 1'b1;
          #(0.05 * period_ns);
          if (cfg_ack !== 1'b0) begin
            fail("cfg_ack high just after cfg_rst_n rose in test mode");
          end
        end
      end
    join
    if ((which & 1) != 0) begin
      after_core_reset();
    end
  endtask

  // Shift with scan_en and test_mode high and both clocks at 10 ns, and expect every clock gate to open.
  // A netlist's flip-flops are scrambled and its SRAMs may be written, so no output is judged until both
  // resets at their minimum lengths have ended.
  task automatic scan_shift(input int cycles);
    real period_saved;
    wait_accesses();
    @(negedge clk);
    scan_phase = 1'b1;
    period_saved = period_ns;
    period_ns = 10.0;
    activity::gate_openings.delete();
    activity::port_openings = 0;
    activity::watch_openings = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (cycles) @(posedge cfg_clk);
    @(negedge clk);
    scan_en = 1'b0;
    activity::watch_openings = 1'b0;
    if (activity::gates == 0) begin
      $display("[%0d] no clock gate instances in this build, so the gates are not checked under scan_en", cycle);
    end else begin
      if (activity::gate_openings.num() != activity::gates) begin
        fail($sformatf("%0d of %0d clock gates opened while scan_en was high", activity::gate_openings.num(),
                       activity::gates));
      end
      if (activity::port_openings == 0) begin
        fail("u_port.u_access_gate did not open while scan_en was high");
      end
      $display("[%0d] %0d clock gates opened while scan_en was high, u_port.u_access_gate %0d times", cycle,
               activity::gate_openings.num(), activity::port_openings);
    end
    activity::port_openings = 0;
    period_ns = period_saved;
    test_mode = 1'b0;
    pulse_resets(3, 8, 8, 0.0, 0.0, 1'b1);
    scan_phase = 1'b0;
  endtask

  // Stop both clocks low
  task automatic stop_clocks();
    clk_stop = 1'b1;
    cfg_clk_stop = 1'b1;
    wait (clk_stopped && cfg_clk_stopped);
  endtask

  // Start both clocks at the given periods, cfg_clk 2.37 ns after clk so that no edges meet
  task automatic start_clocks(input real clk_period, input real cfg_period);
    period_ns = clk_period;
    cfg_period_ns = cfg_period;
    clk_stop = 1'b0;
    #(2.37);
    cfg_clk_stop = 1'b0;
  endtask

  // Shift from wherever the tracker is. Both clocks stop low, scan_en and test_mode rise with the reset pins
  // high, and both clocks run at 10 ns. A shift leaves every register and SRAM word undefined, so both reset
  // pins fall while scan_en is still high and the clocks are stopped, and the synchronizers take them before
  // test_mode falls. The resets then last their minimum lengths in func mode.
  task automatic scan_cut(input int cycles);
    real period_saved;
    real cfg_period_saved;
    @(negedge clk);
    scan_phase = 1'b1;
    stream_flush = 1'b1;
    period_saved = period_ns;
    cfg_period_saved = cfg_period_ns;
    stop_clocks();
    $display("[%0d] shift of %0d cycles entered with both clocks stopped low", cycle, cycles);
    activity::gate_openings.delete();
    activity::port_openings = 0;
    activity::watch_openings = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    start_clocks(10.0, 10.0);
    repeat (cycles) @(posedge clk);

    // Leave the shift in reset
    stop_clocks();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    activity::watch_openings = 1'b0;
    if (activity::gates != 0 && activity::gate_openings.num() != activity::gates) begin
      fail($sformatf("%0d of %0d clock gates opened while scan_en was high", activity::gate_openings.num(),
                     activity::gates));
    end
    activity::port_openings = 0;
    $display("[%0d] shift left with both reset pins low, %0d clock gates opened while scan_en was high", cycle,
             activity::gate_openings.num());
    start_clocks(period_saved, cfg_period_saved);
    repeat (3) @(posedge cfg_clk);
    @(negedge clk);
    test_mode = 1'b0;
    fork
      begin
        #(8 * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(8 * cfg_period_ns);
        cfg_rst_n = 1'b1;
      end
    join
    after_core_reset();
    scan_phase = 1'b0;
    $display("[%0d] both resets released after their minimum lengths in func mode", cycle);
  endtask

  // Case operations

  task automatic queue_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [31:0] expected, input logic [31:0] mask, input logic [31:0] other,
                              input int reference, input longint after, input int latency);
    access_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    access.expected = expected;
    access.mask = mask;
    access.other = other;
    access.reference = reference;
    access.after = after;
    access.latency = latency;
    access_queue.push_back(access);
    accesses_issued++;
  endtask

  task automatic wait_accesses();
    while (accesses_done < accesses_issued) begin
      @(posedge clk);
    end
  endtask

  task automatic after_core_reset();
    if (beat_queue.size() > 0) begin
      $display("[%0d] %0d report beats cut by the core reset", cycle, beat_queue.size());
      beats_cut += beat_queue.size();
      beat_queue.delete();
    end
    foreach (correction_queue[index]) begin
      if (!correction_queue[index].optional) begin
        fail("an expected dfe_valid pulse was missing at a core reset");
      end
    end
    correction_queue.delete();
    measure_armed = 1'b0;
    flood_total = 0;
    foreach (flood_history[index]) begin
      flood_history[index] = 0;
    end
    release_cycle = cycle;
  endtask

  task automatic pulse_resets(input int which, input int core_cycles, input int cfg_cycles,
                              input real core_delay, input real cfg_delay, input bit flush);
      fork
      begin
        if ((which & 1) != 0) begin
          #(core_delay);
          rst_n = 1'b0;
          if (flush) begin
            stream_flush = 1'b1;
          end
          #(core_cycles * period_ns);
          rst_n = 1'b1;
        end
      end
      begin
        if ((which & 2) != 0) begin
          #(cfg_delay);
          cfg_rst_n = 1'b0;
          #(cfg_cycles * cfg_period_ns);
          cfg_rst_n = 1'b1;
        end
      end
    join
      if ((which & 1) != 0) begin
      after_core_reset();
    end
  endtask

  int  armed_which = 0;
  real armed_delay = 0.0;
  int  armed_core = 0;
  int  armed_cfg = 0;
  bit  armed_busy = 1'b0;

  initial begin : armed_reset
    forever begin
      @(request_raised);
      if (armed_which != 0) begin
        armed_busy = 1'b1;
        pulse_resets(armed_which, armed_core, armed_cfg, armed_delay, armed_delay, 1'b0);
        armed_which = 0;
        armed_busy = 1'b0;
      end
    end
  end

  int          case_file;
  logic [127:0] op;
  string       text;

  task automatic read_values(input int count, output logic [63:0] values[8]);
    int got;
    for (int index = 0; index < count; index++) begin
      got = $fscanf(case_file, "%h", values[index]);
      if (got != 1) begin
        fail($sformatf("case file: operand %0d of %0s missing", index, op));
        finish_run();
      end
    end
  endtask

  task automatic run_case();
    logic [63:0] value[8];
    logic [63:0] word;
    logic [3:0]  flag_last;
    logic [3:0]  flag_adjust;
    sample_t     sample;
    beat_t       beat;
    correction_t correction;
    longint      milli;
    longint      previous;
    int          got;
    int          tries;
    bit          matched;
    longint      aim_edge;
    longint      aim_delta;

    forever begin
      got = $fscanf(case_file, "%s", op);
      if (got != 1) begin
        fail("case file ended without end");
        finish_run();
      end

      if (op == "#") begin
        got = $fgets(text, case_file);

      end else if (op == "note") begin
        got = $fgets(text, case_file);
        $display("[%0d]%0s", cycle, text.substr(0, text.len() - 2));

      end else if (op == "limit") begin
        read_values(1, value);
        watchdog_limit = value[0];

      end else if (op == "lanes") begin
        read_values(1, value);
        queue_access(1'b0, 16'h0001, '0, 32'(value[0]), 32'h0000_00ff, 32'(value[0]), 0, 0, 0);
        wait_accesses();
        lanes = int'(cfg_rdata[7:0]);
        if (lanes == 16 || lanes == 32 || lanes == 64) begin
          update_bound = 2 * 16 * (128 / longint'(lanes)) * 960;
        end
        $display("[%0d] CAPS %h: %0d lanes, update bound %0d cycles", cycle, cfg_rdata, lanes, update_bound);

      end else if (op == "wait") begin
        read_values(1, value);
        repeat (int'(value[0])) @(posedge clk);

      end else if (op == "wr") begin
        read_values(2, value);
        queue_access(1'b1, value[0][15:0], value[1][31:0], '0, '0, '0, 0, 0, 0);
        wait_accesses();

      end else if (op == "rd") begin
        read_values(4, value);
        queue_access(1'b0, value[0][15:0], '0, value[1][31:0], value[2][31:0], value[3][31:0], 0, 0, 0);
        wait_accesses();

      end else if (op == "rdl") begin
        read_values(5, value);
        queue_access(1'b0, value[0][15:0], '0, value[1][31:0], value[2][31:0], value[3][31:0], 0, 0, int'(value[4]));
        wait_accesses();

      end else if (op == "poll") begin
        read_values(4, value);
        matched = 1'b0;
        tries = 0;
        while (!matched) begin
          queue_access(1'b0, value[0][15:0], '0, '0, '0, '0, 0, 0, 0);
          wait_accesses();
          matched = (cfg_rdata & value[2][31:0]) == (value[1][31:0] & value[2][31:0]);
          tries++;
          if (!matched && tries >= int'(value[3])) begin
            fail($sformatf("register %h still %h after %0d reads, waiting for %h", value[0][15:0], cfg_rdata,
                           tries, value[1][31:0]));
            matched = 1'b1;
          end
        end

      end else if (op == "wrq") begin
        read_values(4, value);
        queue_access(1'b1, value[0][15:0], value[1][31:0], '0, '0, '0, int'(value[2]), value[3], 0);

      end else if (op == "rdq") begin
        read_values(6, value);
        queue_access(1'b0, value[0][15:0], '0, value[1][31:0], value[2][31:0], value[3][31:0], int'(value[4]),
                     value[5], 0);

      end else if (op == "join") begin
        wait_accesses();

      end else if (op == "wack") begin
        while (accesses_acked < accesses_issued) begin
          @(posedge clk);
        end

      end else if (op == "slow") begin
        read_values(1, value);
        drop_delay = int'(value[0]);

      end else if (op == "stream") begin
        read_values(5, value);
        milli = 0;
        previous = 0;
        for (int index = 0; index < int'(value[0]); index++) begin
          got = $fscanf(case_file, "%h", word);
          sample.data = word[47:0];
          milli += value[1];
          sample.gap = int'(milli / 1000 - previous / 1000) - 1;
          if (index == 0) begin
            sample.gap = 0;
          end
          previous = milli;
          sample.user = (index == 0) ? value[2][0] : value[3][0];
          sample.last = (index == int'(value[0]) - 1);
          sample.measure = value[4][0];
          stream_queue.push_back(sample);
        end

      end else if (op == "sjoin") begin
        while (stream_queue.size() > 0 || s_axis_tvalid && offer_kind == 1) begin
          @(posedge clk);
        end

      end else if (op == "inreport") begin
        if (beat_queue.size() == 0) begin
          fail("the report ended before the operations meant to fall inside it");
        end

      end else if (op == "inwindow") begin
        if (stream_queue.size() == 0) begin
          fail("the capture ended before the operations meant to fall inside it");
        end

      end else if (op == "flood") begin
        read_values(3, value);
        flood_mode = int'(value[0]);
        flood_limit = value[1];
        flood_counted = value[2][0];
        flood_sent = 0;
        report_seen = 1'b0;
        flood_on = 1'b1;

      end else if (op == "fjoin") begin
        while (flood_on || s_axis_tvalid && offer_kind == 2) begin
          @(posedge clk);
        end
        if (flood_mode != 0 && flood_sent == 0) begin
          fail("no window start could be sent in the busy interval");
        end

      end else if (op == "filler") begin
        read_values(1, value);
        filler_period = int'(value[0]);

      end else if (op == "ready") begin
        read_values(2, value);
        ready_mode = int'(value[0]);
        ready_chance = int'(value[1]);

      end else if (op == "beats") begin
        read_values(1, value);
        for (int index = 0; index < int'(value[0]); index++) begin
          got = $fscanf(case_file, "%h %h %h", flag_last, word, flag_adjust);
          beat.last = flag_last[0];
          beat.data = word;
          beat.adjust = flag_adjust[0];
          beat_queue.push_back(beat);
        end

      end else if (op == "wbeats") begin
        read_values(1, value);
        while (beat_queue.size() > int'(value[0])) begin
          @(posedge clk);
        end

      end else if (op == "pending") begin
        read_values(1, value);
        if (beat_queue.size() != int'(value[0])) begin
          fail($sformatf("%0d report beats outstanding, expected %0d at this point", beat_queue.size(), value[0]));
        end

      end else if (op == "wvalid") begin
        report_seen = 1'b0;
        while (!report_seen) begin
          @(posedge clk);
        end

      end else if (op == "dfe" || op == "dfemaybe") begin
        read_values(3, value);
        correction.freq = value[0][31:0];
        correction.rate = value[1][31:0];
        correction.timing = value[2][15:0];
        correction.optional = (op == "dfemaybe");
        correction_queue.push_back(correction);

      end else if (op == "aim") begin
        read_values(1, value);
        while (!measure_armed) begin
          @(posedge clk);
        end
        aim_delta = longint'(value[0]) - longint'(4096);
        aim_edge = measure_edge + update_last + aim_delta;
        while (cycle < aim_edge - 1) begin
          @(posedge clk);
        end
        $display("[%0d] core reset aimed %0d cycles from the expected first report beat", cycle, aim_delta);
        pulse_resets(1, 8, 0, period_ns - 0.1, 0.0, 1'b0);

      end else if (op == "aimlast") begin
        read_values(1, value);
        do begin
          @(posedge clk);
        end while (!(offer_kind == 1 && offer_taken && stream_queue.size() <= 16));
        aim_delta = longint'(value[0]) - longint'(4096);
        // Offset 0 brings the synchronized reset up at the edge that transfers the last sample
        aim_edge = cycle + 1 + longint'(stream_queue.size()) + aim_delta - 2;
        while (cycle < aim_edge - 1) begin
          @(posedge clk);
        end
        $display("[%0d] core reset aimed %0d cycles from the cycle after the last sample", cycle, aim_delta);
        pulse_resets(1, 8, 0, period_ns - 0.1, 0.0, 1'b0);

      end else if (op == "idle") begin
        check_idle_now(1'b0);

      end else if (op == "idlereset") begin
        check_idle_now(1'b1);

      end else if (op == "testmode") begin
        read_values(1, value);
        @(negedge clk);
        test_mode = value[0][0];
        $display("[%0d] test_mode %b", cycle, test_mode);

      end else if (op == "treset") begin
        read_values(4, value);
        test_reset(int'(value[0]), int'(value[1]), int'(value[2]), int'(value[3]));

      end else if (op == "scan") begin
        read_values(1, value);
        scan_shift(int'(value[0]));

      end else if (op == "midshift") begin
        read_values(1, value);
        scan_cut(int'(value[0]));

      end else if (op == "cutread") begin
        read_values(1, value);
        cut_reads = value[0][0];

      end else if (op == "wdfe") begin
        read_values(1, value);
        while (correction_queue.size() > int'(value[0])) begin
          @(posedge clk);
        end

      end else if (op == "reset") begin
        read_values(6, value);
        if (value[5][1]) begin
          @(posedge cfg_clk);
        end else begin
          @(posedge clk);
        end
        pulse_resets(int'(value[0]), int'(value[1]), int'(value[2]), real'(value[3]) / 1000.0,
                     real'(value[4]) / 1000.0, value[5][0]);

      end else if (op == "arm") begin
        read_values(4, value);
        armed_delay = real'(value[1]) / 1000.0;
        armed_core = int'(value[2]);
        armed_cfg = int'(value[3]);
        armed_which = int'(value[0]);

      end else if (op == "wrel") begin
        while (armed_which != 0 || armed_busy) begin
          @(posedge clk);
        end

      end else if (op == "glitch") begin
        read_values(2, value);
        if (value[0] == 2) begin
          @(posedge cfg_clk);
          @(posedge clk);
          #(period_ns * 0.2);
          cfg_rst_n = 1'b0;
          #(real'(value[1]) / 1000.0);
          cfg_rst_n = 1'b1;
        end else begin
          @(posedge clk);
          #(period_ns * 0.2);
          rst_n = 1'b0;
          #(real'(value[1]) / 1000.0);
          rst_n = 1'b1;
        end

      end else if (op == "figure") begin
        $display("FIGURE update_cycles %0d", update_worst);
        $display("FIGURE lanes %0d", lanes);

      end else if (op == "end") begin
        wait_accesses();
        repeat (20) @(posedge clk);
        if (stream_queue.size() > 0) begin
          fail($sformatf("%0d samples never sent", stream_queue.size()));
        end
        if (beat_queue.size() > 0) begin
          fail($sformatf("%0d expected report beats never arrived", beat_queue.size()));
        end
        if (correction_queue.size() > 0) begin
          fail($sformatf("%0d expected dfe_valid pulses never arrived", correction_queue.size()));
        end
        check_idle();
        $display("[%0d] %0d report beats, %0d cut by resets, %0d dfe_valid pulses, %0d accesses, %0d dropped",
                 cycle, beats_received, beats_cut, corrections_received, accesses_issued, accesses_dropped);
        finish_run();

      end else begin
        fail($sformatf("case file: unknown operation %0s", op));
        finish_run();
      end
    end
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_file = $fopen({"tests/cases/", test_name, ".case"}, "r");
    if (case_file == 0) begin
      fail($sformatf("cannot open tests/cases/%0s.case", test_name));
      finish_run();
    end
    $display("[0] test %0s", test_name);

    // Hold both resets from the start
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(posedge cfg_clk);
    #(0.7);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    after_core_reset();
    run_case();
  end

  // SRAM access checks
  `include "memory_checks.svh"

  // Clock gate checks
  `include "gate_checks.svh"

endmodule
