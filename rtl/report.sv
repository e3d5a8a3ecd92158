// Report and map dump

module report (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  track_done,
  input  logic                  loops_updated,
  input  logic                  snap_report,
  input  logic                  snap_dump,
  input  logic                  snap_serving,
  input  logic [1:0]            snap_skip,
  input  logic [15:0]           update_count,
  input  logic [15:0]           missed_count,
  input  logic [31:0]           dfe_freq,
  input  logic [31:0]           dfe_rate,
  input  logic [15:0]           dfe_timing,
  input  logic [15:0]           best_power,
  input  logic [6:0]            best_offset,
  input  logic [3:0]            best_hyp,
  input  logic [1:0][3:0][15:0] cand_value,
  input  logic [1:0][3:0][6:0]  cand_offset,
  input  logic [1:0][3:0][3:0]  cand_hyp,

  output logic                  dump_req,
  output logic [9:0]            dump_index,
  input  logic                  dump_grant,
  input  logic                  dump_valid,
  input  logic [63:0]           dump_data,

  output logic [63:0]           m_axis_tdata,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tlast,
  input  logic                  m_axis_tready,

  output logic                  post_done
);

  // Keep one dump read a cycle: a word is reserved from its grant, through the three-cycle read,
  // until it leaves the buffer, which takes five words
  localparam int DEPTH = 5;

  logic       out_valid;
  logic       advance;
  logic       report_active;
  logic       report_next;
  logic [2:0] beat;
  logic       dump_sending;
  logic [9:0] send_index;
  logic [2:0] fifo_count;
  logic       load_report;
  logic       load_dump;
  logic       load;

  // Form the first beat in the cycle of track_done, so it holds MISSED of that cycle
  assign advance = !out_valid || m_axis_tready;
  assign report_next = report_active || (track_done && snap_report);
  assign load_report = advance && report_next;
  assign load_dump = advance && !report_next && dump_sending && fifo_count != 3'd0;
  assign load = load_report || load_dump;

  // Report beats

  logic [1:0][3:0][31:0] entry;
  logic [63:0]           report_word;

  for (genvar cell_index = 0; cell_index < 2; cell_index++) begin : g_cell
    for (genvar slot = 0; slot < 4; slot++) begin : g_entry
      assign entry[cell_index][slot] = snap_skip[cell_index] ? 32'd0 : {4'd0, cand_hyp[cell_index][slot], 1'b0, cand_offset[cell_index][slot], cand_value[cell_index][slot]};
    end
  end

  always_comb begin
    case (beat)
      3'd0: report_word = {8'h5B, 20'd0, snap_skip[1], snap_skip[0], loops_updated, snap_serving, missed_count, update_count};
      3'd1: report_word = {dfe_rate, dfe_freq};
      3'd2: report_word = {20'd0, best_hyp, 1'b0, best_offset, best_power, dfe_timing};
      3'd3: report_word = {entry[0][1], entry[0][0]};
      3'd4: report_word = {entry[0][3], entry[0][2]};
      3'd5: report_word = {entry[1][1], entry[1][0]};
      default: report_word = {entry[1][3], entry[1][2]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_active <= 1'b0;
    end else if (load_report && beat == 3'd6) begin
      report_active <= 1'b0;
    end else if (track_done && snap_report) begin
      report_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end else if (load_report) begin
      beat <= beat == 3'd6 ? 3'd0 : beat + 3'd1;
    end
  end

  // Dump reads

  logic        dump_issuing;
  logic        granted;
  logic [2:0]  reserved;
  logic [2:0]  reserved_next;
  logic [10:0] issue_next;

  assign granted = dump_req && dump_grant;
  assign reserved_next = reserved + {2'd0, granted} - {2'd0, load_dump};
  assign issue_next = {1'b0, dump_index} + {10'd0, granted};

  always_ff @(posedge clk) begin
    if (rst) begin
      dump_issuing <= 1'b0;
    end else if (track_done && snap_dump) begin
      dump_issuing <= 1'b1;
    end else if (issue_next[10]) begin
      dump_issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dump_index <= '0;
    end else begin
      dump_index <= issue_next[9:0];
    end
  end

  // Count a word from its grant until it leaves the buffer, and request only while one is free
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dump_req <= 1'b0;
    end else begin
      dump_req <= (dump_issuing || (track_done && snap_dump)) && !issue_next[10] && reserved_next < 3'(DEPTH);
    end
  end

  // Dump buffer, with one-hot pointers so every read selects a written word

  logic [DEPTH-1:0]       write_slot;
  logic [DEPTH-1:0]       read_slot;
  logic [DEPTH-1:0][63:0] selected_word;
  logic [63:0]            fifo_head;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_fifo
    logic        word_clk;
    logic [63:0] word;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((dump_valid && write_slot[slot]) || rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst) begin
        word <= '0;
      end else begin
        word <= dump_data;
      end
    end

    assign selected_word[slot] = word & {64{read_slot[slot]}};
  end

  always_comb begin
    fifo_head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      fifo_head = fifo_head | selected_word[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= DEPTH'(1);
    end else if (dump_valid) begin
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= DEPTH'(1);
    end else if (load_dump) begin
      read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + {2'd0, dump_valid} - {2'd0, load_dump};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dump_sending <= 1'b0;
    end else if (track_done && snap_dump) begin
      dump_sending <= 1'b1;
    end else if (load_dump && send_index == 10'd1023) begin
      dump_sending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_index <= '0;
    end else if (load_dump) begin
      send_index <= send_index + 10'd1;
    end
  end

  // Output register, with its data selected from registers so m_axis_tready reaches only the gate
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load || rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      m_axis_tdata <= '0;
    end else if (report_next) begin
      m_axis_tdata <= report_word;
    end else begin
      m_axis_tdata <= fifo_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (advance) begin
      out_valid <= load;
      m_axis_tlast <= (load_report && beat == 3'd6) || (load_dump && send_index == 10'd1023);
    end
  end

  assign m_axis_tvalid = out_valid && !rst;

  // Finish once the last beat is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      post_done <= 1'b0;
    end else begin
      post_done <= (track_done && !snap_report && !snap_dump) || (out_valid && m_axis_tready && m_axis_tlast && !report_next && !dump_sending);
    end
  end

endmodule
