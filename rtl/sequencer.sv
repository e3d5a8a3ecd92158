// Window and pass sequencer

module sequencer #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             cfg_enable,
  input  logic             cfg_track,
  input  logic             cfg_report,
  input  logic             cfg_dump,
  input  logic             cfg_serving,
  input  logic [1:0]       cfg_load,
  input  logic [9:0]       cfg_span,
  input  logic [9:0]       cfg_gap_start,
  input  logic [9:0]       cfg_gap_length,
  input  logic [5:0]       cfg_pshift,
  input  logic [4:0]       cfg_freq_shift,
  input  logic [4:0]       cfg_rate_shift,
  input  logic [3:0]       cfg_time_shift,
  input  logic [6:0]       cfg_target,
  input  logic [15:0]      cfg_thresh,
  input  logic [3:0][31:0] cfg_freq_hyp,
  input  logic [3:0][31:0] cfg_rate_hyp,

  output logic             snap_track,
  output logic             snap_report,
  output logic             snap_dump,
  output logic             snap_serving,
  output logic [1:0]       snap_skip,
  output logic [1:0]       snap_fresh,
  output logic [9:0]       snap_span,
  output logic [9:0]       snap_gap_start,
  output logic [9:0]       snap_gap_length,
  output logic [5:0]       snap_pshift,
  output logic [4:0]       snap_freq_shift,
  output logic [4:0]       snap_rate_shift,
  output logic [3:0]       snap_time_shift,
  output logic [6:0]       snap_target,
  output logic [15:0]      snap_thresh,
  output logic [3:0][31:0] snap_freq_hyp,
  output logic [3:0][31:0] snap_rate_hyp,

  input  logic             stream_valid,
  input  logic             stream_start,
  output logic             capture_write,
  output logic [9:0]       capture_index,

  output logic             step_valid,
  output logic             step_first,
  output logic             step_shadow,
  output logic             step_base_zero,
  output logic [3:0]       step_hyp,
  output logic             step_cell,
  output logic [9:0]       replay_index,

  output logic             update_start,
  output logic [1:0]       cand_clear,
  output logic             ref_busy,
  output logic             map_busy,
  output logic             clear_valid,
  output logic [7:0]       clear_address,

  input  logic             offer_valid,
  input  logic             offer_cell,
  input  logic [3:0]       offer_hyp,
  input  logic [6:0]       offer_offset,
  input  logic             post_done,

  output logic             update_done,
  output logic [15:0]      missed_count,
  output logic [15:0]      update_count,
  output logic [6:0]       status
);

  localparam logic [9:0] PASS_TAIL = 10'(LANES - 2);
  localparam logic [6:0] LAST_BASE = 7'(128 - LANES);
  localparam logic [6:0] BASE_STEP = 7'(LANES);
  localparam logic [9:0] SHADOW_STEP = 10'(LANES);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    CAPTURE,
    PASSES,
    DRAIN,
    POST
  } state_t;

  state_t      state;
  logic        accept;
  logic        snap_clk;
  logic [9:0]  span_limited;
  logic [9:0]  capture_count;
  logic [9:0]  capture_last;
  logic        capture_end;
  logic [9:0]  pass_last;

  logic [9:0]  step_index;
  logic [6:0]  step_base;
  logic        pass_end;
  logic        last_pass;
  logic        next_cell;
  logic        last_offer;
  logic        finish;
  logic [1:0]  fresh;

  // Accept a window start when idle
  assign accept = (state == IDLE) & cfg_enable & stream_valid & stream_start;

  // Take the snapshot
  always_comb begin
    if (cfg_span < 10'd8) begin
      span_limited = 10'd8;
    end else if (cfg_span > 10'd896) begin
      span_limited = 10'd896;
    end else begin
      span_limited = cfg_span;
    end
  end

  clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (rst) begin
      snap_track <= 1'b0;
      snap_report <= 1'b0;
      snap_dump <= 1'b0;
      snap_serving <= 1'b0;
      snap_skip <= 2'd0;
      snap_fresh <= 2'd0;
      snap_span <= 10'd8;
      snap_gap_start <= 10'd0;
      snap_gap_length <= 10'd0;
      snap_pshift <= 6'd0;
      snap_freq_shift <= 5'd0;
      snap_rate_shift <= 5'd0;
      snap_time_shift <= 4'd0;
      snap_target <= 7'd0;
      snap_thresh <= 16'd0;
      snap_freq_hyp <= '0;
      snap_rate_hyp <= '0;
      capture_last <= 10'd0;
    end else begin
      snap_track <= cfg_track;
      snap_report <= cfg_report;
      snap_dump <= cfg_dump;
      snap_serving <= cfg_serving;
      snap_skip <= cfg_load;
      snap_fresh <= fresh;
      snap_span <= span_limited;
      snap_gap_start <= cfg_gap_start;
      snap_gap_length <= cfg_gap_length;
      snap_pshift <= cfg_pshift;
      snap_freq_shift <= cfg_freq_shift;
      snap_rate_shift <= cfg_rate_shift;
      snap_time_shift <= cfg_time_shift;
      snap_target <= cfg_target;
      snap_thresh <= cfg_thresh;
      snap_freq_hyp <= cfg_freq_hyp;
      snap_rate_hyp <= cfg_rate_hyp;
      capture_last <= span_limited + 10'd126;
    end
  end

  // Derive the last step of a pass
  always_ff @(posedge clk) begin
    pass_last <= snap_span + PASS_TAIL;
  end

  // Count captured samples
  assign capture_write = accept | ((state == CAPTURE) & stream_valid);
  assign capture_index = accept ? 10'd0 : capture_count;
  assign capture_end = (state == CAPTURE) & stream_valid & (capture_count == capture_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_count <= 10'd0;
    end else if (accept) begin
      capture_count <= 10'd1;
    end else if (capture_write) begin
      capture_count <= capture_count + 10'd1;
    end
  end

  // Step through cell, hypothesis and base
  assign pass_end = step_index == pass_last;
  assign next_cell = !step_cell & !snap_skip[1];
  assign last_pass = (step_base == LAST_BASE) & (step_hyp == 4'd15) & !next_cell;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_shadow <= 1'b0;
      step_index <= 10'd0;
      step_base <= 7'd0;
      step_hyp <= 4'd0;
      step_cell <= 1'b0;
      replay_index <= 10'd0;
    end else if (capture_end) begin
      step_valid <= snap_skip != 2'b11;
      step_first <= 1'b1;
      step_shadow <= 1'b0;
      step_index <= 10'd0;
      step_base <= 7'd0;
      step_hyp <= 4'd0;
      step_cell <= snap_skip[0];
      replay_index <= 10'd0;
    end else if (step_valid & !pass_end) begin
      step_first <= 1'b0;
      step_shadow <= (step_index + 10'd1) == SHADOW_STEP;
      step_index <= step_index + 10'd1;
      replay_index <= replay_index + 10'd1;
    end else if (step_valid) begin
      step_valid <= !last_pass;
      step_first <= 1'b1;
      step_shadow <= 1'b0;
      step_index <= 10'd0;
      if (step_base != LAST_BASE) begin
        step_base <= step_base + BASE_STEP;
        replay_index <= {3'd0, step_base + BASE_STEP};
      end else begin
        step_base <= 7'd0;
        replay_index <= 10'd0;
        step_hyp <= step_hyp + 4'd1;
        if (step_hyp == 4'd15) begin
          step_cell <= 1'b1;
        end
      end
    end
  end

  assign step_base_zero = step_base == 7'd0;

  // Mark the update and cell starts
  // A skipped cell's list is emptied at the start of the update.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_start <= 1'b0;
      cand_clear <= 2'd0;
    end else begin
      update_start <= capture_end;
      cand_clear[0] <= capture_end;
      cand_clear[1] <= (capture_end & (snap_skip != 2'b00))
                     | (step_valid & pass_end & (step_base == LAST_BASE) & (step_hyp == 4'd15) & next_cell);
    end
  end

  // Spot the last candidate offer
  assign last_offer = offer_valid & (offer_offset == 7'd127) & (offer_hyp == 4'd15) & (offer_cell | snap_skip[1]);
  assign finish = (state == DRAIN) & (last_offer | (snap_skip == 2'b11));

  // Advance the state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      clear_address <= 8'd0;
    end else begin
      case (state)
        CLEAR: begin
          clear_address <= clear_address + 8'd1;
          if (clear_address == 8'd255) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (accept) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (capture_end) begin
            state <= (snap_skip == 2'b11) ? DRAIN : PASSES;
          end
        end
        PASSES: begin
          if (step_valid & pass_end & last_pass) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (finish) begin
            state <= POST;
          end
        end
        POST: begin
          if (post_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign clear_valid = state == CLEAR;
  assign ref_busy = (state == CAPTURE) | (state == PASSES) | (state == DRAIN);
  assign map_busy = (state == CLEAR) | (state == PASSES) | (state == DRAIN);

  // Pulse update_done and count
  always_ff @(posedge clk) begin
    if (rst) begin
      update_done <= 1'b0;
      update_count <= 16'd0;
      missed_count <= 16'd0;
    end else begin
      update_done <= finish;
      if (finish) begin
        update_count <= update_count + 16'd1;
      end
      if (stream_valid & stream_start & cfg_enable & (state != IDLE) & (missed_count != 16'hFFFF)) begin
        missed_count <= missed_count + 16'd1;
      end
    end
  end

  // Follow the load bits
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 2'd0;
    end else begin
      fresh <= cfg_load | (fresh & ~({2{finish}} & ~snap_skip));
    end
  end

  assign status = {fresh, state == IDLE, state == POST, (state == PASSES) | (state == DRAIN),
                   state == CAPTURE, state == CLEAR};

endmodule
