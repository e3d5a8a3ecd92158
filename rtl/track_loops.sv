// Tracking loops

module track_loops (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             update_done,
  input  logic             snap_track,
  input  logic             snap_serving,
  input  logic [1:0]       snap_skip,
  input  logic [15:0]      snap_thresh,
  input  logic [4:0]       snap_freq_shift,
  input  logic [4:0]       snap_rate_shift,
  input  logic [3:0]       snap_time_shift,
  input  logic [6:0]       snap_target,
  input  logic [3:0][31:0] snap_freq_hyp,
  input  logic [15:0]      best_power,
  input  logic [6:0]       best_offset,
  input  logic [3:0]       best_hyp,

  output logic [31:0]      dfe_freq,
  output logic [31:0]      dfe_rate,
  output logic [15:0]      dfe_timing,
  output logic             dfe_valid,
  output logic             track_done,
  output logic             loops_updated
);

  // Error terms

  logic               step_valid;
  logic               move;
  logic signed [31:0] freq_error;
  logic [7:0]         offset_error;
  logic signed [15:0] time_error;
  logic signed [31:0] freq_step;
  logic signed [31:0] rate_step;
  logic signed [15:0] timing_step;
  logic               step_clk;

  assign freq_error = snap_freq_hyp[best_hyp[1:0]];
  assign offset_error = {1'b0, best_offset} - {1'b0, snap_target};
  assign time_error = {{8{offset_error[7]}}, offset_error};

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= update_done;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (update_done || rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      move <= 1'b0;
      freq_step <= '0;
      rate_step <= '0;
      timing_step <= '0;
    end else begin
      move <= snap_track && !snap_skip[snap_serving] && best_power >= snap_thresh;
      freq_step <= freq_error >>> snap_freq_shift;
      rate_step <= freq_error >>> snap_rate_shift;
      timing_step <= time_error >>> snap_time_shift;
    end
  end

  // Saturating integrators

  logic signed [32:0] freq_sum;
  logic signed [32:0] rate_sum;
  logic [31:0]        freq_next;
  logic [31:0]        rate_next;
  logic               loop_clk;

  assign freq_sum = {dfe_freq[31], dfe_freq} + {freq_step[31], freq_step};
  assign rate_sum = {dfe_rate[31], dfe_rate} + {rate_step[31], rate_step};

  always_comb begin
    freq_next = freq_sum[31:0];
    if (freq_sum[32] != freq_sum[31]) begin
      freq_next = freq_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  end

  always_comb begin
    rate_next = rate_sum[31:0];
    if (rate_sum[32] != rate_sum[31]) begin
      rate_next = rate_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  end

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      ((step_valid && move) || rst),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (rst) begin
      dfe_freq <= '0;
      dfe_rate <= '0;
      dfe_timing <= '0;
    end else begin
      dfe_freq <= freq_next;
      dfe_rate <= rate_next;
      dfe_timing <= timing_step;
    end
  end

  // Hand-over flags

  logic valid_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pulse <= 1'b0;
      track_done <= 1'b0;
    end else begin
      valid_pulse <= step_valid && move;
      track_done <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loops_updated <= 1'b0;
    end else if (step_valid) begin
      loops_updated <= move;
    end
  end

  assign dfe_valid = valid_pulse && !rst;

endmodule
