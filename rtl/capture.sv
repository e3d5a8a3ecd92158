// Sample capture and replay

module capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic        stream_valid,
  output logic        stream_start,
  input  logic        capture_write,
  input  logic [9:0]  capture_index,
  input  logic        step_valid,
  input  logic [9:0]  replay_index,
  output logic [47:0] sample_data
);

  logic        stream_clk;
  logic [47:0] stream_data;

  logic        access_clk;
  logic        data_clk;
  logic [3:0]  access_enable;
  logic        access_write;
  logic [7:0]  access_address;
  logic [47:0] access_data;
  logic [1:0]  access_bank;

  logic [3:0]       read_pending;
  logic [3:0]       read_loaded;
  logic [3:0][63:0] bank_read;
  logic [3:0][47:0] bank_data;
  logic [47:0]      selected;
  logic             sample_clk;

  // Refuse transfers only in reset
  assign s_axis_tready = !rst;

  // Register the stream
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      stream_valid <= s_axis_tvalid;
      stream_start <= s_axis_tvalid & s_axis_tuser;
    end
  end

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (s_axis_tvalid | rst),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_data <= s_axis_tdata;
  end

  // Issue a write or a replay read
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(capture_write && step_valid));

  assign access_bank = capture_write ? capture_index[9:8] : replay_index[9:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      access_enable <= 4'd0;
      access_write <= 1'b0;
    end else begin
      access_enable <= (capture_write | step_valid) ? 4'd1 << access_bank : 4'd0;
      access_write <= capture_write;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (capture_write | step_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= capture_write ? capture_index[7:0] : replay_index[7:0];
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture_write | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_data <= stream_data;
  end

  // Register each read beside its bank
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 4'd0;
      read_loaded <= 4'd0;
    end else begin
      read_pending <= access_write ? 4'd0 : access_enable;
      read_loaded <= read_pending;
    end
  end

  sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (access_enable[0]),
    .write      (access_write),
    .address    (access_address),
    .write_data ({16'd0, access_data}),
    .read_data  (bank_read[0])
  );

  sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (access_enable[1]),
    .write      (access_write),
    .address    (access_address),
    .write_data ({16'd0, access_data}),
    .read_data  (bank_read[1])
  );

  sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (access_enable[2]),
    .write      (access_write),
    .address    (access_address),
    .write_data ({16'd0, access_data}),
    .read_data  (bank_read[2])
  );

  sram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (access_enable[3]),
    .write      (access_write),
    .address    (access_address),
    .write_data ({16'd0, access_data}),
    .read_data  (bank_read[3])
  );

  for (genvar bank = 0; bank < 4; bank++) begin : gen_read
    logic        read_clk;
    logic [47:0] read_word;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending[bank] | rst),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= bank_read[bank][47:0];
    end

    assign bank_data[bank] = read_word;
  end

  // Select the bank just read
  always_comb begin
    selected = 48'd0;
    for (int bank = 0; bank < 4; bank++) begin
      selected = selected | (bank_data[bank] & {48{read_loaded[bank]}});
    end
  end

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      ((|read_loaded) | rst),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= selected;
  end

endmodule
