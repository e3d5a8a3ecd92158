// Reference feed

module ref_feed (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        step_valid,
  input  logic        step_first,
  input  logic        step_cell,
  input  logic        ref_busy,
  input  logic [9:0]  snap_span,
  input  logic [9:0]  snap_gap_start,
  input  logic [9:0]  snap_gap_length,

  input  logic        ref_port_req,
  input  logic        ref_port_write,
  input  logic [6:0]  ref_port_address,
  input  logic [27:0] ref_port_write_data,
  output logic        ref_port_done,
  output logic [27:0] ref_port_read_data,

  output logic        reference_sign_i,
  output logic        reference_sign_q,
  output logic        reference_valid,
  output logic        reference_active,
  output logic        reference_first,
  output logic        reference_last
);

  localparam int FLAG_STAGES = 3;

  logic [1:0]  delay_valid;
  logic [1:0]  delay_first;
  logic [1:0]  delay_cell;

  logic        count_clk;
  logic        count_valid;
  logic        count_cell;
  logic [9:0]  position;
  logic [3:0]  slot;
  logic [5:0]  word;

  logic [9:0]  last_position;
  logic [10:0] gap_end;
  logic        in_span;
  logic        in_gap;
  logic        word_read;

  logic [FLAG_STAGES-1:0]      flag_active;
  logic [FLAG_STAGES-1:0]      flag_first;
  logic [FLAG_STAGES-1:0]      flag_last;
  logic [FLAG_STAGES-1:0]      flag_valid;
  logic [FLAG_STAGES-1:0]      flag_cell;
  logic [FLAG_STAGES-1:0][3:0] flag_slot;

  logic        port_serve;
  logic [3:0]  port_stage;
  logic        port_cell;

  logic        access_clk;
  logic        data_clk;
  logic [1:0]  access_enable;
  logic        access_write;
  logic [5:0]  access_address;
  logic [27:0] access_data;
  logic [1:0]  read_pending;

  logic [1:0][27:0] bank_read;
  logic [1:0][27:0] bank_data;
  logic [31:0]      pass_word;
  logic [1:0]       signs;

  // Delay the steps to meet the samples
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 2'd0;
    end else begin
      delay_valid <= {delay_valid[0], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_first <= {delay_first[0], step_first};
    delay_cell <= {delay_cell[0], step_cell};
  end

  // Count positions, slots and words
  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= delay_valid[1];
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (delay_valid[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_cell <= delay_cell[1];
    if (delay_first[1]) begin
      position <= 10'd0;
      slot <= 4'd0;
      word <= 6'd0;
    end else begin
      position <= position + 10'd1;
      slot <= (slot == 4'd13) ? 4'd0 : slot + 4'd1;
      word <= (slot == 4'd13) ? word + 6'd1 : word;
    end
  end

  // Derive span and gap limits
  always_ff @(posedge clk) begin
    last_position <= snap_span - 10'd1;
    gap_end <= {1'b0, snap_gap_start} + {1'b0, snap_gap_length};
  end

  assign in_span = position < snap_span;
  assign in_gap = (position >= snap_gap_start) & ({1'b0, position} < gap_end);
  assign word_read = count_valid & in_span & (slot == 4'd0);

  // Flag each position
  // The flags wait three cycles for the word read.
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_active <= '0;
      flag_first <= '0;
      flag_last <= '0;
      flag_valid <= '0;
    end else begin
      flag_active <= {flag_active[FLAG_STAGES-2:0], count_valid & in_span};
      flag_first <= {flag_first[FLAG_STAGES-2:0], count_valid & (position == 10'd0)};
      flag_last <= {flag_last[FLAG_STAGES-2:0], count_valid & (position == last_position)};
      flag_valid <= {flag_valid[FLAG_STAGES-2:0], count_valid & in_span & !in_gap};
    end
  end

  always_ff @(posedge clk) begin
    flag_cell <= {flag_cell[FLAG_STAGES-2:0], count_cell};
    flag_slot <= {flag_slot[FLAG_STAGES-2:0], slot};
  end

  // Serve the port between updates
  assign port_serve = ref_port_req & !ref_busy & !(|port_stage);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_stage <= 4'd0;
    end else begin
      port_stage <= {port_stage[2:0], port_serve};
    end
  end

  always_ff @(posedge clk) begin
    if (port_serve) begin
      port_cell <= ref_port_address[6];
    end
  end

  assign ref_port_done = port_stage[2];
  assign ref_port_read_data = bank_data[port_cell];

  // Read a word or serve the port
  always_ff @(posedge clk) begin
    if (rst) begin
      access_enable <= 2'd0;
      access_write <= 1'b0;
    end else if (word_read) begin
      access_enable <= count_cell ? 2'b10 : 2'b01;
      access_write <= 1'b0;
    end else if (port_serve) begin
      access_enable <= ref_port_address[6] ? 2'b10 : 2'b01;
      access_write <= ref_port_write;
    end else begin
      access_enable <= 2'd0;
      access_write <= 1'b0;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (word_read | port_serve | rst),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= word_read ? word : ref_port_address[5:0];
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((port_serve & ref_port_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_data <= ref_port_write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 2'd0;
    end else begin
      read_pending <= access_write ? 2'd0 : access_enable;
    end
  end

  // Register each read beside its bank
  sram_64x28 u_bank0 (
    .clk        (clk),
    .enable     (access_enable[0]),
    .write      (access_write),
    .address    (access_address),
    .write_data (access_data),
    .read_data  (bank_read[0])
  );

  sram_64x28 u_bank1 (
    .clk        (clk),
    .enable     (access_enable[1]),
    .write      (access_write),
    .address    (access_address),
    .write_data (access_data),
    .read_data  (bank_read[1])
  );

  for (genvar bank = 0; bank < 2; bank++) begin : gen_read
    logic        read_clk;
    logic [27:0] read_word;

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending[bank] | rst),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= bank_read[bank];
    end

    assign bank_data[bank] = read_word;
  end

  // Unpack the position's signs
  assign pass_word = {4'd0, bank_data[flag_cell[FLAG_STAGES-1]]};
  assign signs = pass_word[2 * flag_slot[FLAG_STAGES-1] +: 2];

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_valid <= 1'b0;
      reference_active <= 1'b0;
      reference_first <= 1'b0;
      reference_last <= 1'b0;
    end else begin
      reference_valid <= flag_valid[FLAG_STAGES-1];
      reference_active <= flag_active[FLAG_STAGES-1];
      reference_first <= flag_first[FLAG_STAGES-1];
      reference_last <= flag_last[FLAG_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    reference_sign_i <= signs[0];
    reference_sign_q <= signs[1];
  end

endmodule
