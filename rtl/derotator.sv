// Chirp derotator

module derotator (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             step_valid,
  input  logic             step_first,
  input  logic             step_shadow,
  input  logic             step_base_zero,
  input  logic [3:0]       step_hyp,
  input  logic [3:0][31:0] snap_freq_hyp,
  input  logic [3:0][31:0] snap_rate_hyp,
  input  logic [47:0]      sample_data,
  output logic [13:0]      derotated_a0,
  output logic [13:0]      derotated_b0,
  output logic [13:0]      derotated_a1,
  output logic [13:0]      derotated_b1
);

  logic        stage_valid;
  logic        stage_first;
  logic        stage_shadow;
  logic        stage_base_zero;
  logic [3:0]  stage_hyp;

  logic        nco_clk;
  logic        rate_clk;
  logic        shadow_clk;
  logic [23:0] phase;
  logic [31:0] freq;
  logic [31:0] rate;
  logic [23:0] shadow_phase;
  logic [31:0] shadow_freq;
  logic [23:0] phase_next;
  logic [31:0] freq_next;

  logic        nco_valid;
  logic        address_valid;
  logic        table_valid;
  logic        product_valid;
  logic        iq_valid;

  logic        address_clk;
  logic [9:0]  table_step;
  logic [10:0] table_mirror;
  logic [10:0] cosine_address;
  logic [10:0] sine_address;
  logic        address_negate_cosine;
  logic        address_negate_sine;
  logic [10:0] cosine_magnitude;
  logic [10:0] sine_magnitude;
  logic        negate_cosine;
  logic        negate_sine;

  logic               product_clk;
  logic [1:0][11:0]   x;
  logic [1:0][11:0]   y;
  logic signed [5:0]  cosine_high;
  logic signed [6:0]  cosine_low;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  sine_low;
  logic [1:0][16:0]   x_cosine_high;
  logic [1:0][17:0]   x_cosine_low;
  logic [1:0][16:0]   y_sine_high;
  logic [1:0][17:0]   y_sine_low;
  logic [1:0][16:0]   y_cosine_high;
  logic [1:0][17:0]   y_cosine_low;
  logic [1:0][16:0]   x_sine_high;
  logic [1:0][17:0]   x_sine_low;
  logic               product_negate_cosine;
  logic               product_negate_sine;

  logic        iq_clk;
  logic [12:0] i0_next;
  logic [12:0] q0_next;
  logic [12:0] i1_next;
  logic [12:0] q1_next;
  logic [12:0] i0;
  logic [12:0] q0;
  logic [12:0] i1;
  logic [12:0] q1;

  logic        output_clk;

  // Register the step controls
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_shadow <= 1'b0;
    end else begin
      stage_valid <= step_valid;
      stage_first <= step_valid & step_first;
      stage_shadow <= step_valid & step_shadow;
    end
  end

  always_ff @(posedge clk) begin
    stage_base_zero <= step_base_zero;
    stage_hyp <= step_hyp;
  end

  // Advance the NCO or start a pass
  always_comb begin
    if (stage_first) begin
      phase_next = stage_base_zero ? 24'd0 : shadow_phase;
      freq_next = stage_base_zero ? snap_freq_hyp[stage_hyp[1:0]] : shadow_freq;
    end else begin
      phase_next = phase + {{8{freq[31]}}, freq[31:16]};
      freq_next = freq + rate;
    end
  end

  clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (stage_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (nco_clk)
  );

  always_ff @(posedge nco_clk) begin
    phase <= phase_next;
    freq <= freq_next;
  end

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (stage_first | rst),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate <= snap_rate_hyp[stage_hyp[3:2]];
  end

  // Save the next pass's start
  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (stage_shadow | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_phase <= phase_next;
    shadow_freq <= freq_next;
  end

  // Track the valid stages
  always_ff @(posedge clk) begin
    if (rst) begin
      nco_valid <= 1'b0;
      address_valid <= 1'b0;
      table_valid <= 1'b0;
      product_valid <= 1'b0;
      iq_valid <= 1'b0;
    end else begin
      nco_valid <= stage_valid;
      address_valid <= nco_valid;
      table_valid <= address_valid;
      product_valid <= table_valid;
      iq_valid <= product_valid;
    end
  end

  // Fold the phase into a quadrant
  assign table_step = phase[21:12];
  assign table_mirror = 11'd1024 - {1'b0, table_step};

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (nco_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    cosine_address <= phase[22] ? table_mirror : {1'b0, table_step};
    sine_address <= phase[22] ? {1'b0, table_step} : table_mirror;
    address_negate_cosine <= phase[23] ^ phase[22];
    address_negate_sine <= phase[23];
  end

  sincos_table u_table (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .enable           (address_valid),
    .cosine_address   (cosine_address),
    .sine_address     (sine_address),
    .cosine_magnitude (cosine_magnitude),
    .sine_magnitude   (sine_magnitude)
  );

  always_ff @(posedge clk) begin
    negate_cosine <= address_negate_cosine;
    negate_sine <= address_negate_sine;
  end

  // Multiply by the magnitude halves
  // Each magnitude is split into its upper five and lower six bits, so that no stage holds a
  // 12-bit multiplier. The quadrant signs are applied in the next stage.
  assign x[0] = sample_data[11:0];
  assign y[0] = sample_data[23:12];
  assign x[1] = sample_data[35:24];
  assign y[1] = sample_data[47:36];
  assign cosine_high = {1'b0, cosine_magnitude[10:6]};
  assign cosine_low = {1'b0, cosine_magnitude[5:0]};
  assign sine_high = {1'b0, sine_magnitude[10:6]};
  assign sine_low = {1'b0, sine_magnitude[5:0]};

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (table_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar antenna = 0; antenna < 2; antenna++) begin : gen_product
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;

    assign sample_i = x[antenna];
    assign sample_q = y[antenna];

    always_ff @(posedge product_clk) begin
      x_cosine_high[antenna] <= sample_i * cosine_high;
      x_cosine_low[antenna] <= sample_i * cosine_low;
      y_sine_high[antenna] <= sample_q * sine_high;
      y_sine_low[antenna] <= sample_q * sine_low;
      y_cosine_high[antenna] <= sample_q * cosine_high;
      y_cosine_low[antenna] <= sample_q * cosine_low;
      x_sine_high[antenna] <= sample_i * sine_high;
      x_sine_low[antenna] <= sample_i * sine_low;
    end
  end

  always_ff @(posedge product_clk) begin
    product_negate_cosine <= negate_cosine;
    product_negate_sine <= negate_sine;
  end

  // Rotate and round half up
  function automatic logic [12:0] rotate(
    input logic [16:0] first_high,
    input logic [17:0] first_low,
    input logic        negate_first,
    input logic [16:0] second_high,
    input logic [17:0] second_low,
    input logic        negate_second
  );
    logic [23:0] first_high_term;
    logic [23:0] first_low_term;
    logic [23:0] second_high_term;
    logic [23:0] second_low_term;
    logic [23:0] rounding;
    // A term is negated by inverting its bits, and the four ones that this leaves out join the
    // rounding constant.
    first_high_term = {first_high[16], first_high, 6'd0} ^ {24{negate_first}};
    first_low_term = {{6{first_low[17]}}, first_low} ^ {24{negate_first}};
    second_high_term = {second_high[16], second_high, 6'd0} ^ {24{negate_second}};
    second_low_term = {{6{second_low[17]}}, second_low} ^ {24{negate_second}};
    rounding = {13'd0, 1'b1, 7'd0, negate_first & negate_second, negate_first ^ negate_second, 1'b0};
    rotate = 13'((first_high_term + first_low_term + second_high_term + second_low_term + rounding) >> 11);
  endfunction

  assign i0_next = rotate(x_cosine_high[0], x_cosine_low[0], product_negate_cosine,
                          y_sine_high[0], y_sine_low[0], product_negate_sine);
  assign q0_next = rotate(y_cosine_high[0], y_cosine_low[0], product_negate_cosine,
                          x_sine_high[0], x_sine_low[0], !product_negate_sine);
  assign i1_next = rotate(x_cosine_high[1], x_cosine_low[1], product_negate_cosine,
                          y_sine_high[1], y_sine_low[1], product_negate_sine);
  assign q1_next = rotate(y_cosine_high[1], y_cosine_low[1], product_negate_cosine,
                          x_sine_high[1], x_sine_low[1], !product_negate_sine);

  clock_gate u_iq_gate (
    .clk         (clk),
    .enable      (product_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (iq_clk)
  );

  always_ff @(posedge iq_clk) begin
    i0 <= i0_next;
    q0 <= q0_next;
    i1 <= i1_next;
    q1 <= q1_next;
  end

  // Form A and B for the lanes
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (iq_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    derotated_a0 <= {i0[12], i0} + {q0[12], q0};
    derotated_b0 <= {i0[12], i0} - {q0[12], q0};
    derotated_a1 <= {i1[12], i1} + {q1[12], q1};
    derotated_b1 <= {i1[12], i1} - {q1[12], q1};
  end

endmodule
