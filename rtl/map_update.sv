// Delay-Doppler map update

module map_update (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        power_valid,
  input  logic [15:0] power_value,
  input  logic        power_cell,
  input  logic [3:0]  power_hyp,
  input  logic [6:0]  power_offset,
  input  logic [1:0]  snap_fresh,
  input  logic        map_busy,
  input  logic        clear_valid,
  input  logic [7:0]  clear_address,

  input  logic        map_port_req,
  input  logic [11:0] map_port_address,
  output logic        map_port_done,
  output logic [15:0] map_port_read_data,

  input  logic        dump_req,
  input  logic [9:0]  dump_index,
  output logic        dump_grant,
  output logic        dump_valid,
  output logic [63:0] dump_data,

  output logic        offer_valid,
  output logic        offer_cell,
  output logic [3:0]  offer_hyp,
  output logic [6:0]  offer_offset,
  output logic [15:0] offer_value
);

  logic        word_start;
  logic        word_end;
  logic        word_clk;
  logic        word_cell;
  logic        word_fresh;
  logic [3:0]  word_hyp;
  logic [4:0]  word_index;
  logic        buffer_clk;
  logic [35:0] buffer;
  logic [63:0] old_word;
  logic [63:0] new_word;

  logic        port_serve;
  logic [3:0]  port_stage;
  logic [1:0]  port_bank;
  logic [1:0]  port_bin;
  logic [2:0]  dump_stage;
  logic [2:0][1:0] dump_bank;

  logic [3:0]  access_enable;
  logic        access_write;
  logic        access_clk;
  logic [7:0]  access_address;
  logic [7:0]  next_address;
  logic        write_clk;
  logic [63:0] write_word;
  logic [3:0]  read_pending;

  logic [3:0][63:0] bank_read;
  logic [3:0][63:0] bank_data;

  logic [3:0]  offer_pending;
  logic        offer_clk;
  logic [4:0]  offer_word;
  logic [1:0]  offer_bin;

  // Leak toward the new power
  // The sum cannot pass 65,535, so it needs no saturation.
  function automatic logic [15:0] leak(input logic [15:0] old, input logic [11:0] power);
    leak = old - {4'd0, old[15:4]} + {4'd0, power};
  endfunction

  // Mark the first and last bins
  // The four powers of a word always drain in consecutive cycles.
  assign word_start = power_valid & (power_offset[1:0] == 2'd0);
  assign word_end = power_valid & (power_offset[1:0] == 2'd3);

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_start | rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_cell <= power_cell;
    word_fresh <= snap_fresh[power_cell];
    word_hyp <= power_hyp;
    word_index <= power_offset[6:2];
  end

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      ((power_valid & !word_end) | rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= {power_value[15:4], buffer[35:12]};
  end

  // Leak the old word
  assign old_word = word_fresh ? 64'd0 : bank_data[word_index[4:3]];
  assign new_word = {leak(old_word[63:48], power_value[15:4]),
                     leak(old_word[47:32], buffer[35:24]),
                     leak(old_word[31:16], buffer[23:12]),
                     leak(old_word[15:0], buffer[11:0])};

  // Arbitrate port and dump reads
  // The register port wins over the dump, and neither is served during an update or the clear.
  assign port_serve = map_port_req & !map_busy & !(|port_stage);
  assign dump_grant = dump_req & !map_busy & !port_serve;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_stage <= 4'd0;
      dump_stage <= 3'd0;
    end else begin
      port_stage <= {port_stage[2:0], port_serve};
      dump_stage <= {dump_stage[1:0], dump_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (port_serve) begin
      port_bank <= map_port_address[6:5];
      port_bin <= map_port_address[1:0];
    end
  end

  always_ff @(posedge clk) begin
    dump_bank <= {dump_bank[1:0], dump_index[4:3]};
  end

  assign map_port_done = port_stage[2];
  assign map_port_read_data = bank_data[port_bank][16 * port_bin +: 16];
  assign dump_valid = dump_stage[2];
  assign dump_data = bank_data[dump_bank[2]];

  // Issue one bank access
  always_ff @(posedge clk) begin
    if (rst) begin
      access_enable <= 4'd0;
      access_write <= 1'b0;
    end else if (word_end) begin
      access_enable <= 4'd1 << word_index[4:3];
      access_write <= 1'b1;
    end else if (word_start) begin
      access_enable <= 4'd1 << power_offset[6:5];
      access_write <= 1'b0;
    end else if (clear_valid) begin
      access_enable <= 4'b1111;
      access_write <= 1'b1;
    end else if (port_serve) begin
      access_enable <= 4'd1 << map_port_address[6:5];
      access_write <= 1'b0;
    end else if (dump_grant) begin
      access_enable <= 4'd1 << dump_index[4:3];
      access_write <= 1'b0;
    end else begin
      access_enable <= 4'd0;
      access_write <= 1'b0;
    end
  end

  always_comb begin
    if (word_end) begin
      next_address = {word_cell, word_hyp, word_index[2:0]};
    end else if (word_start) begin
      next_address = {power_cell, power_hyp, power_offset[4:2]};
    end else if (clear_valid) begin
      next_address = clear_address;
    end else if (port_serve) begin
      next_address = {map_port_address[11:7], map_port_address[4:2]};
    end else begin
      next_address = {dump_index[9:5], dump_index[2:0]};
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (word_end | word_start | clear_valid | port_serve | dump_grant | rst),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= next_address;
  end

  // Hold the write word
  // After the write it shifts the new bins out to the candidates.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (word_end | clear_valid | offer_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (word_end) begin
      write_word <= new_word;
    end else if (clear_valid) begin
      write_word <= 64'd0;
    end else begin
      write_word <= {16'd0, write_word[63:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 4'd0;
    end else begin
      read_pending <= access_write ? 4'd0 : access_enable;
    end
  end

  // Register each read beside its bank
  sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (access_enable[0]),
    .write      (access_write),
    .address    (access_address),
    .write_data (write_word),
    .read_data  (bank_read[0])
  );

  sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (access_enable[1]),
    .write      (access_write),
    .address    (access_address),
    .write_data (write_word),
    .read_data  (bank_read[1])
  );

  sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (access_enable[2]),
    .write      (access_write),
    .address    (access_address),
    .write_data (write_word),
    .read_data  (bank_read[2])
  );

  sram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (access_enable[3]),
    .write      (access_write),
    .address    (access_address),
    .write_data (write_word),
    .read_data  (bank_read[3])
  );

  for (genvar bank = 0; bank < 4; bank++) begin : gen_read
    logic        read_clk;
    logic [63:0] read_word;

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

  // Offer the new bins one a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_pending <= 4'd0;
      offer_bin <= 2'd0;
    end else if (word_end) begin
      offer_pending <= 4'b1111;
      offer_bin <= 2'd0;
    end else begin
      offer_pending <= {1'b0, offer_pending[3:1]};
      offer_bin <= offer_bin + {1'b0, offer_valid};
    end
  end

  clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (word_end | rst),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_cell <= word_cell;
    offer_hyp <= word_hyp;
    offer_word <= word_index;
  end

  assign offer_valid = offer_pending[0];
  assign offer_offset = {offer_word, offer_bin};
  assign offer_value = write_word[15:0];

  // Check the word timing that the four-cycle turnover rests on
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    power_valid && (power_offset[1:0] != 2'd0) |-> $past(power_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    power_valid |-> !(port_serve || dump_grant || clear_valid));

endmodule
