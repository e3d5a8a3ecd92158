// Lane power and strongest power

module power_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        drain_valid,
  input  logic [23:0] drain_real0,
  input  logic [23:0] drain_imag0,
  input  logic [23:0] drain_real1,
  input  logic [23:0] drain_imag1,
  input  logic        update_start,
  input  logic        step_cell,
  input  logic        snap_serving,
  input  logic [5:0]  snap_pshift,
  output logic        power_valid,
  output logic [15:0] power_value,
  output logic        power_cell,
  output logic [3:0]  power_hyp,
  output logic [6:0]  power_offset,
  output logic [15:0] best_power,
  output logic [6:0]  best_offset,
  output logic [3:0]  best_hyp
);

  logic [3:0][23:0] component;

  logic             part_valid;
  logic             part_clk;
  logic [3:0][11:0] top_square;
  logic [3:0][15:0] middle_square;
  logic [3:0][15:0] bottom_square;
  logic [3:0][16:0] top_middle;
  logic [3:0][16:0] top_bottom;
  logic [3:0][15:0] middle_bottom;

  logic             square_valid;
  logic             square_clk;
  logic [3:0][43:0] square;

  logic        total_valid;
  logic        total_clk;
  logic [45:0] total;

  logic        power_clk;
  logic [45:0] shifted;

  logic [11:0] bin;
  logic        best_clk;
  logic        stronger;

  assign component[0] = drain_real0;
  assign component[1] = drain_imag0;
  assign component[2] = drain_real1;
  assign component[3] = drain_imag1;

  // Track the valid stages
  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      square_valid <= 1'b0;
      total_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      part_valid <= drain_valid;
      square_valid <= part_valid;
      total_valid <= square_valid;
      power_valid <= total_valid;
    end
  end

  // Multiply the bytes of each component
  // The top byte is signed, and the middle and bottom bytes are unsigned.
  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (drain_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  for (genvar n = 0; n < 4; n++) begin : gen_part
    logic signed [7:0] top;
    logic signed [8:0] middle;
    logic signed [8:0] bottom;

    assign top = component[n][23:16];
    assign middle = {1'b0, component[n][15:8]};
    assign bottom = {1'b0, component[n][7:0]};

    always_ff @(posedge part_clk) begin
      top_square[n] <= top * top;
      middle_square[n] <= component[n][15:8] * component[n][15:8];
      bottom_square[n] <= component[n][7:0] * component[n][7:0];
      top_middle[n] <= top * middle;
      top_bottom[n] <= top * bottom;
      middle_bottom[n] <= component[n][15:8] * component[n][7:0];
    end
  end

  // Assemble the squares
  // They are taken modulo 2^44, which loses nothing because |x| <= 896 x 4096.
  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (part_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    for (int n = 0; n < 4; n++) begin
      square[n] <= {top_square[n], middle_square[n], bottom_square[n]}
                 + {{2{top_middle[n][16]}}, top_middle[n], 25'd0}
                 + {{10{top_bottom[n][16]}}, top_bottom[n], 17'd0}
                 + {19'd0, middle_bottom[n], 9'd0};
    end
  end

  // Sum the four squares
  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (square_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= {2'd0, square[0]} + {2'd0, square[1]} + {2'd0, square[2]} + {2'd0, square[3]};
  end

  // Scale and saturate to 16 bits
  assign shifted = total >> snap_pshift;

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (total_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power_value <= (|shifted[45:16]) ? 16'hFFFF : shifted[15:0];
  end

  // Count bins in map order
  // The bins drain in map order, from the cell of the first step on.
  always_ff @(posedge clk) begin
    if (rst) begin
      bin <= 12'd0;
    end else if (update_start) begin
      bin <= {step_cell, 11'd0};
    end else if (power_valid) begin
      bin <= bin + 12'd1;
    end
  end

  assign power_cell = bin[11];
  assign power_hyp = bin[10:7];
  assign power_offset = bin[6:0];

  // Keep the strongest serving power
  assign stronger = power_valid & (power_cell == snap_serving) & (power_value > best_power);

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (update_start | stronger | rst),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (rst | update_start) begin
      best_power <= 16'd0;
      best_offset <= 7'd0;
      best_hyp <= 4'd0;
    end else begin
      best_power <= power_value;
      best_offset <= power_offset;
      best_hyp <= power_hyp;
    end
  end

endmodule
