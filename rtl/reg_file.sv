// Register file

module reg_file #(
  parameter int LANES = 32
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_reset,
  input  logic                   scan_en,

  input  logic                   access_start,
  input  logic                   access_write,
  input  logic [15:0]            access_address,
  input  logic [31:0]            access_write_data,
  output logic                   access_busy,
  output logic                   access_done,
  output logic [31:0]            access_read_data,

  output logic                   cfg_enable,
  output logic                   cfg_track,
  output logic                   cfg_report,
  output logic                   cfg_dump,
  output logic                   cfg_serving,
  output logic [1:0]             cfg_load,
  output logic [9:0]             cfg_span,
  output logic [9:0]             cfg_gap_start,
  output logic [9:0]             cfg_gap_length,
  output logic [5:0]             cfg_pshift,
  output logic [4:0]             cfg_freq_shift,
  output logic [4:0]             cfg_rate_shift,
  output logic [3:0]             cfg_time_shift,
  output logic [6:0]             cfg_target,
  output logic [15:0]            cfg_thresh,
  output logic [3:0][31:0]       cfg_freq_hyp,
  output logic [3:0][31:0]       cfg_rate_hyp,

  input  logic [6:0]             status,
  input  logic [15:0]            missed_count,
  input  logic [15:0]            update_count,
  input  logic [31:0]            dfe_freq,
  input  logic [31:0]            dfe_rate,
  input  logic [15:0]            dfe_timing,
  input  logic [15:0]            best_power,
  input  logic [6:0]             best_offset,
  input  logic [3:0]             best_hyp,
  input  logic [1:0][3:0][15:0]  cand_value,
  input  logic [1:0][3:0][6:0]   cand_offset,
  input  logic [1:0][3:0][3:0]   cand_hyp,

  output logic                   ref_port_req,
  output logic                   ref_port_write,
  output logic [6:0]             ref_port_address,
  output logic [27:0]            ref_port_write_data,
  input  logic                   ref_port_done,
  input  logic [27:0]            ref_port_read_data,

  output logic                   map_port_req,
  output logic [11:0]            map_port_address,
  input  logic                   map_port_done,
  input  logic [15:0]            map_port_read_data
);

  localparam logic [31:0] IDENTITY = 32'h5353_4254;
  localparam logic [31:0] CAPABILITIES = {6'd0, 10'd896, 8'd16, 8'(LANES)};

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CAPS = 6'h01;
  localparam logic [5:0] ADDRESS_CTRL = 6'h02;
  localparam logic [5:0] ADDRESS_STATUS = 6'h03;
  localparam logic [5:0] ADDRESS_MISSED = 6'h04;
  localparam logic [5:0] ADDRESS_UPDATES = 6'h05;
  localparam logic [5:0] ADDRESS_SPAN = 6'h06;
  localparam logic [5:0] ADDRESS_GAP = 6'h07;
  localparam logic [5:0] ADDRESS_PSHIFT = 6'h08;
  localparam logic [5:0] ADDRESS_LOOP = 6'h09;
  localparam logic [5:0] ADDRESS_THRESH = 6'h0A;
  localparam logic [5:0] ADDRESS_DFE_FREQ = 6'h18;
  localparam logic [5:0] ADDRESS_DFE_RATE = 6'h19;
  localparam logic [5:0] ADDRESS_DFE_TIMING = 6'h1A;
  localparam logic [5:0] ADDRESS_BEST = 6'h1B;

  // Access decode

  logic        is_register;
  logic        is_reference;
  logic        is_map;
  logic        register_pending;
  logic        register_select;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic [2:0]  drop_count;
  logic [5:0]  index;
  logic        register_write;
  logic        held_clk;

  assign is_register = access_address[15:6] == 10'd0;
  assign is_reference = access_address[15:7] == 9'h020;
  assign is_map = access_address[15:12] == 4'h2;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_busy <= 1'b0;
    end else if (access_start) begin
      access_busy <= 1'b1;
    end else if (register_pending || ref_port_done || map_port_done) begin
      access_busy <= 1'b0;
    end else if (drop_count == 3'd1) begin
      access_busy <= 1'b0;
    end
  end

  // Drop a held SRAM access at a reset of the port. One that its unit took
  // in the same cycle still completes within three cycles, so stay busy for five.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 3'd0;
    end else if (port_reset && (ref_port_req || map_port_req)) begin
      drop_count <= 3'd5;
    end else if (drop_count != 3'd0) begin
      drop_count <= drop_count - 3'd1;
    end
  end

  // Keep an own copy of the access, so one already issued to its SRAM survives a reset of the port
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (access_start || rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (rst) begin
      held_write <= 1'b0;
      held_address <= '0;
      held_data <= '0;
      register_select <= 1'b0;
    end else begin
      held_write <= access_write;
      held_address <= access_address[11:0];
      held_data <= access_write_data;
      register_select <= is_register;
    end
  end

  // Route the access
  always_ff @(posedge clk) begin
    if (rst) begin
      register_pending <= 1'b0;
    end else begin
      register_pending <= access_start && !is_reference && !(is_map && !access_write);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_port_req <= 1'b0;
    end else if (port_reset) begin
      ref_port_req <= 1'b0;
    end else if (access_start && is_reference) begin
      ref_port_req <= 1'b1;
    end else if (ref_port_done) begin
      ref_port_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_port_req <= 1'b0;
    end else if (port_reset) begin
      map_port_req <= 1'b0;
    end else if (access_start && is_map && !access_write) begin
      map_port_req <= 1'b1;
    end else if (map_port_done) begin
      map_port_req <= 1'b0;
    end
  end

  assign ref_port_write = held_write;
  assign ref_port_address = held_address[6:0];
  assign ref_port_write_data = held_data[27:0];
  assign map_port_address = held_address;

  assign index = held_address[5:0];
  assign register_write = register_pending && held_write && register_select;

  // Configuration registers

  logic [6:0]  control;
  logic [9:0]  span;
  logic [9:0]  gap_start;
  logic [9:0]  gap_length;
  logic [5:0]  pshift;
  logic [4:0]  freq_shift;
  logic [4:0]  rate_shift;
  logic [3:0]  time_shift;
  logic [6:0]  target;
  logic [15:0] thresh;
  logic        control_clk;
  logic        span_clk;
  logic        gap_clk;
  logic        pshift_clk;
  logic        loop_clk;
  logic        thresh_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((register_write && index == ADDRESS_CTRL) || rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      control <= '0;
    end else begin
      control <= held_data[6:0];
    end
  end

  clock_gate u_span_gate (
    .clk         (clk),
    .enable      ((register_write && index == ADDRESS_SPAN) || rst),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge span_clk) begin
    if (rst) begin
      span <= 10'd896;
    end else begin
      span <= held_data[9:0];
    end
  end

  clock_gate u_gap_gate (
    .clk         (clk),
    .enable      ((register_write && index == ADDRESS_GAP) || rst),
    .test_enable (scan_en),
    .gated_clk   (gap_clk)
  );

  always_ff @(posedge gap_clk) begin
    if (rst) begin
      gap_start <= '0;
      gap_length <= '0;
    end else begin
      gap_start <= held_data[9:0];
      gap_length <= held_data[25:16];
    end
  end

  clock_gate u_pshift_gate (
    .clk         (clk),
    .enable      ((register_write && index == ADDRESS_PSHIFT) || rst),
    .test_enable (scan_en),
    .gated_clk   (pshift_clk)
  );

  always_ff @(posedge pshift_clk) begin
    if (rst) begin
      pshift <= 6'd32;
    end else begin
      pshift <= held_data[5:0];
    end
  end

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      ((register_write && index == ADDRESS_LOOP) || rst),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (rst) begin
      freq_shift <= 5'd2;
      rate_shift <= 5'd20;
      time_shift <= 4'd2;
      target <= 7'd64;
    end else begin
      freq_shift <= held_data[4:0];
      rate_shift <= held_data[12:8];
      time_shift <= held_data[19:16];
      target <= held_data[30:24];
    end
  end

  clock_gate u_thresh_gate (
    .clk         (clk),
    .enable      ((register_write && index == ADDRESS_THRESH) || rst),
    .test_enable (scan_en),
    .gated_clk   (thresh_clk)
  );

  always_ff @(posedge thresh_clk) begin
    if (rst) begin
      thresh <= 16'd1;
    end else begin
      thresh <= held_data[15:0];
    end
  end

  // Hypothesis registers
  for (genvar slot = 0; slot < 4; slot++) begin : g_hypothesis
    logic        freq_clk;
    logic        rate_clk;
    logic [31:0] freq_value;
    logic [31:0] rate_value;

    clock_gate u_freq_gate (
      .clk         (clk),
      .enable      ((register_write && index == 6'(16 + slot)) || rst),
      .test_enable (scan_en),
      .gated_clk   (freq_clk)
    );

    always_ff @(posedge freq_clk) begin
      if (rst) begin
        freq_value <= '0;
      end else begin
        freq_value <= held_data;
      end
    end

    clock_gate u_rate_gate (
      .clk         (clk),
      .enable      ((register_write && index == 6'(20 + slot)) || rst),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    always_ff @(posedge rate_clk) begin
      if (rst) begin
        rate_value <= '0;
      end else begin
        rate_value <= held_data;
      end
    end

    assign cfg_freq_hyp[slot] = freq_value;
    assign cfg_rate_hyp[slot] = rate_value;
  end

  assign cfg_enable = control[0];
  assign cfg_track = control[1];
  assign cfg_report = control[2];
  assign cfg_dump = control[3];
  assign cfg_serving = control[4];
  assign cfg_load = control[6:5];
  assign cfg_span = span;
  assign cfg_gap_start = gap_start;
  assign cfg_gap_length = gap_length;
  assign cfg_pshift = pshift;
  assign cfg_freq_shift = freq_shift;
  assign cfg_rate_shift = rate_shift;
  assign cfg_time_shift = time_shift;
  assign cfg_target = target;
  assign cfg_thresh = thresh;

  // Read multiplexer

  logic [31:0] read_value;
  logic        cand_cell;
  logic [1:0]  cand_entry;

  assign cand_cell = index[2];
  assign cand_entry = index[1:0];

  always_comb begin
    read_value = '0;
    case (index)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_CAPS: read_value = CAPABILITIES;
      ADDRESS_CTRL: read_value = {25'd0, control};
      ADDRESS_STATUS: read_value = {25'd0, status};
      ADDRESS_MISSED: read_value = {16'd0, missed_count};
      ADDRESS_UPDATES: read_value = {16'd0, update_count};
      ADDRESS_SPAN: read_value = {22'd0, span};
      ADDRESS_GAP: read_value = {6'd0, gap_length, 6'd0, gap_start};
      ADDRESS_PSHIFT: read_value = {26'd0, pshift};
      ADDRESS_LOOP: read_value = {1'b0, target, 4'd0, time_shift, 3'd0, rate_shift, 3'd0, freq_shift};
      ADDRESS_THRESH: read_value = {16'd0, thresh};
      6'h10: read_value = cfg_freq_hyp[0];
      6'h11: read_value = cfg_freq_hyp[1];
      6'h12: read_value = cfg_freq_hyp[2];
      6'h13: read_value = cfg_freq_hyp[3];
      6'h14: read_value = cfg_rate_hyp[0];
      6'h15: read_value = cfg_rate_hyp[1];
      6'h16: read_value = cfg_rate_hyp[2];
      6'h17: read_value = cfg_rate_hyp[3];
      ADDRESS_DFE_FREQ: read_value = dfe_freq;
      ADDRESS_DFE_RATE: read_value = dfe_rate;
      ADDRESS_DFE_TIMING: read_value = {{16{dfe_timing[15]}}, dfe_timing};
      ADDRESS_BEST: read_value = {4'd0, best_hyp, 1'b0, best_offset, best_power};
      6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27: begin
        read_value = {4'd0, cand_hyp[cand_cell][cand_entry], 1'b0, cand_offset[cand_cell][cand_entry], cand_value[cand_cell][cand_entry]};
      end
      default: read_value = '0;
    endcase
  end

  // Complete the access
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= register_pending || ref_port_done || map_port_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_read_data <= '0;
    end else if (register_pending) begin
      access_read_data <= register_select ? read_value : 32'd0;
    end else if (ref_port_done) begin
      access_read_data <= {4'd0, ref_port_read_data};
    end else if (map_port_done) begin
      access_read_data <= {16'd0, map_port_read_data};
    end
  end

endmodule
