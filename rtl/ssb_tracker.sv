// SSB sync tracker

module ssb_tracker #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] dfe_freq,
  output logic [31:0] dfe_rate,
  output logic [15:0] dfe_timing,
  output logic        dfe_valid,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets

  logic rst;
  logic port_reset;
  logic cfg_reset;

  reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  reset_sync u_port_reset (
    .clk       (clk),
    .reset_n   (cfg_rst_n),
    .test_mode (test_mode),
    .reset     (port_reset)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .reset_n   (cfg_rst_n),
    .test_mode (test_mode),
    .reset     (cfg_reset)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register port and registers

  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_busy;
  logic        access_done;
  logic [31:0] access_read_data;

  cfg_port u_port (
    .cfg_clk           (cfg_clk),
    .cfg_reset         (cfg_reset),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .clk               (clk),
    .port_reset        (port_reset),
    .rst               (rst),
    .scan_en           (scan_en),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_busy       (access_busy),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  logic                  cfg_enable;
  logic                  cfg_track;
  logic                  cfg_report;
  logic                  cfg_dump;
  logic                  cfg_serving;
  logic [1:0]            cfg_load;
  logic [9:0]            cfg_span;
  logic [9:0]            cfg_gap_start;
  logic [9:0]            cfg_gap_length;
  logic [5:0]            cfg_pshift;
  logic [4:0]            cfg_freq_shift;
  logic [4:0]            cfg_rate_shift;
  logic [3:0]            cfg_time_shift;
  logic [6:0]            cfg_target;
  logic [15:0]           cfg_thresh;
  logic [3:0][31:0]      cfg_freq_hyp;
  logic [3:0][31:0]      cfg_rate_hyp;

  logic [6:0]            status;
  logic [15:0]           missed_count;
  logic [15:0]           update_count;
  logic [15:0]           best_power;
  logic [6:0]            best_offset;
  logic [3:0]            best_hyp;
  logic [1:0][3:0][15:0] cand_value;
  logic [1:0][3:0][6:0]  cand_offset;
  logic [1:0][3:0][3:0]  cand_hyp;

  logic                  ref_port_req;
  logic                  ref_port_write;
  logic [6:0]            ref_port_address;
  logic [27:0]           ref_port_write_data;
  logic                  ref_port_done;
  logic [27:0]           ref_port_read_data;
  logic                  map_port_req;
  logic [11:0]           map_port_address;
  logic                  map_port_done;
  logic [15:0]           map_port_read_data;

  reg_file #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (clk),
    .rst                 (rst),
    .port_reset          (port_reset),
    .scan_en             (scan_en),
    .access_start        (access_start),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_busy         (access_busy),
    .access_done         (access_done),
    .access_read_data    (access_read_data),
    .cfg_enable          (cfg_enable),
    .cfg_track           (cfg_track),
    .cfg_report          (cfg_report),
    .cfg_dump            (cfg_dump),
    .cfg_serving         (cfg_serving),
    .cfg_load            (cfg_load),
    .cfg_span            (cfg_span),
    .cfg_gap_start       (cfg_gap_start),
    .cfg_gap_length      (cfg_gap_length),
    .cfg_pshift          (cfg_pshift),
    .cfg_freq_shift      (cfg_freq_shift),
    .cfg_rate_shift      (cfg_rate_shift),
    .cfg_time_shift      (cfg_time_shift),
    .cfg_target          (cfg_target),
    .cfg_thresh          (cfg_thresh),
    .cfg_freq_hyp        (cfg_freq_hyp),
    .cfg_rate_hyp        (cfg_rate_hyp),
    .status              (status),
    .missed_count        (missed_count),
    .update_count        (update_count),
    .dfe_freq            (dfe_freq),
    .dfe_rate            (dfe_rate),
    .dfe_timing          (dfe_timing),
    .best_power          (best_power),
    .best_offset         (best_offset),
    .best_hyp            (best_hyp),
    .cand_value          (cand_value),
    .cand_offset         (cand_offset),
    .cand_hyp            (cand_hyp),
    .ref_port_req        (ref_port_req),
    .ref_port_write      (ref_port_write),
    .ref_port_address    (ref_port_address),
    .ref_port_write_data (ref_port_write_data),
    .ref_port_done       (ref_port_done),
    .ref_port_read_data  (ref_port_read_data),
    .map_port_req        (map_port_req),
    .map_port_address    (map_port_address),
    .map_port_done       (map_port_done),
    .map_port_read_data  (map_port_read_data)
  );

  // Sequencer

  logic             snap_track;
  logic             snap_report;
  logic             snap_dump;
  logic             snap_serving;
  logic [1:0]       snap_skip;
  logic [1:0]       snap_fresh;
  logic [9:0]       snap_span;
  logic [9:0]       snap_gap_start;
  logic [9:0]       snap_gap_length;
  logic [5:0]       snap_pshift;
  logic [4:0]       snap_freq_shift;
  logic [4:0]       snap_rate_shift;
  logic [3:0]       snap_time_shift;
  logic [6:0]       snap_target;
  logic [15:0]      snap_thresh;
  logic [3:0][31:0] snap_freq_hyp;
  logic [3:0][31:0] snap_rate_hyp;

  logic             stream_valid;
  logic             stream_start;
  logic             capture_write;
  logic [9:0]       capture_index;
  logic             step_valid;
  logic             step_first;
  logic             step_shadow;
  logic             step_base_zero;
  logic [3:0]       step_hyp;
  logic             step_cell;
  logic [9:0]       replay_index;
  logic             update_start;
  logic [1:0]       cand_clear;
  logic             ref_busy;
  logic             map_busy;
  logic             clear_valid;
  logic [7:0]       clear_address;
  logic             offer_valid;
  logic             offer_cell;
  logic [3:0]       offer_hyp;
  logic [6:0]       offer_offset;
  logic [15:0]      offer_value;
  logic             post_done;
  logic             update_done;

  sequencer #(
    .LANES (LANES)
  ) u_seq (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_track       (cfg_track),
    .cfg_report      (cfg_report),
    .cfg_dump        (cfg_dump),
    .cfg_serving     (cfg_serving),
    .cfg_load        (cfg_load),
    .cfg_span        (cfg_span),
    .cfg_gap_start   (cfg_gap_start),
    .cfg_gap_length  (cfg_gap_length),
    .cfg_pshift      (cfg_pshift),
    .cfg_freq_shift  (cfg_freq_shift),
    .cfg_rate_shift  (cfg_rate_shift),
    .cfg_time_shift  (cfg_time_shift),
    .cfg_target      (cfg_target),
    .cfg_thresh      (cfg_thresh),
    .cfg_freq_hyp    (cfg_freq_hyp),
    .cfg_rate_hyp    (cfg_rate_hyp),
    .snap_track      (snap_track),
    .snap_report     (snap_report),
    .snap_dump       (snap_dump),
    .snap_serving    (snap_serving),
    .snap_skip       (snap_skip),
    .snap_fresh      (snap_fresh),
    .snap_span       (snap_span),
    .snap_gap_start  (snap_gap_start),
    .snap_gap_length (snap_gap_length),
    .snap_pshift     (snap_pshift),
    .snap_freq_shift (snap_freq_shift),
    .snap_rate_shift (snap_rate_shift),
    .snap_time_shift (snap_time_shift),
    .snap_target     (snap_target),
    .snap_thresh     (snap_thresh),
    .snap_freq_hyp   (snap_freq_hyp),
    .snap_rate_hyp   (snap_rate_hyp),
    .stream_valid    (stream_valid),
    .stream_start    (stream_start),
    .capture_write   (capture_write),
    .capture_index   (capture_index),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_shadow     (step_shadow),
    .step_base_zero  (step_base_zero),
    .step_hyp        (step_hyp),
    .step_cell       (step_cell),
    .replay_index    (replay_index),
    .update_start    (update_start),
    .cand_clear      (cand_clear),
    .ref_busy        (ref_busy),
    .map_busy        (map_busy),
    .clear_valid     (clear_valid),
    .clear_address   (clear_address),
    .offer_valid     (offer_valid),
    .offer_cell      (offer_cell),
    .offer_hyp       (offer_hyp),
    .offer_offset    (offer_offset),
    .post_done       (post_done),
    .update_done     (update_done),
    .missed_count    (missed_count),
    .update_count    (update_count),
    .status          (status)
  );

  // Capture and derotation

  logic [47:0] sample_data;
  logic [13:0] derotated_a0;
  logic [13:0] derotated_b0;
  logic [13:0] derotated_a1;
  logic [13:0] derotated_b1;

  capture u_capture (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .stream_valid  (stream_valid),
    .stream_start  (stream_start),
    .capture_write (capture_write),
    .capture_index (capture_index),
    .step_valid    (step_valid),
    .replay_index  (replay_index),
    .sample_data   (sample_data)
  );

  derotator u_derot (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .step_valid     (step_valid),
    .step_first     (step_first),
    .step_shadow    (step_shadow),
    .step_base_zero (step_base_zero),
    .step_hyp       (step_hyp),
    .snap_freq_hyp  (snap_freq_hyp),
    .snap_rate_hyp  (snap_rate_hyp),
    .sample_data    (sample_data),
    .derotated_a0   (derotated_a0),
    .derotated_b0   (derotated_b0),
    .derotated_a1   (derotated_a1),
    .derotated_b1   (derotated_b1)
  );

  // Reference and lanes

  logic        reference_sign_i;
  logic        reference_sign_q;
  logic        reference_valid;
  logic        reference_active;
  logic        reference_first;
  logic        reference_last;
  logic        drain_valid;
  logic [23:0] drain_real0;
  logic [23:0] drain_imag0;
  logic [23:0] drain_real1;
  logic [23:0] drain_imag1;

  ref_feed u_ref (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .step_valid          (step_valid),
    .step_first          (step_first),
    .step_cell           (step_cell),
    .ref_busy            (ref_busy),
    .snap_span           (snap_span),
    .snap_gap_start      (snap_gap_start),
    .snap_gap_length     (snap_gap_length),
    .ref_port_req        (ref_port_req),
    .ref_port_write      (ref_port_write),
    .ref_port_address    (ref_port_address),
    .ref_port_write_data (ref_port_write_data),
    .ref_port_done       (ref_port_done),
    .ref_port_read_data  (ref_port_read_data),
    .reference_sign_i    (reference_sign_i),
    .reference_sign_q    (reference_sign_q),
    .reference_valid     (reference_valid),
    .reference_active    (reference_active),
    .reference_first     (reference_first),
    .reference_last      (reference_last)
  );

  lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .derotated_a0     (derotated_a0),
    .derotated_b0     (derotated_b0),
    .derotated_a1     (derotated_a1),
    .derotated_b1     (derotated_b1),
    .reference_sign_i (reference_sign_i),
    .reference_sign_q (reference_sign_q),
    .reference_valid  (reference_valid),
    .reference_active (reference_active),
    .reference_first  (reference_first),
    .reference_last   (reference_last),
    .drain_valid      (drain_valid),
    .drain_real0      (drain_real0),
    .drain_imag0      (drain_imag0),
    .drain_real1      (drain_real1),
    .drain_imag1      (drain_imag1)
  );

  // Power, map and candidates

  logic        power_valid;
  logic [15:0] power_value;
  logic        power_cell;
  logic [3:0]  power_hyp;
  logic [6:0]  power_offset;
  logic        dump_req;
  logic [9:0]  dump_index;
  logic        dump_grant;
  logic        dump_valid;
  logic [63:0] dump_data;

  power_unit u_power (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid),
    .drain_real0  (drain_real0),
    .drain_imag0  (drain_imag0),
    .drain_real1  (drain_real1),
    .drain_imag1  (drain_imag1),
    .update_start (update_start),
    .step_cell    (step_cell),
    .snap_serving (snap_serving),
    .snap_pshift  (snap_pshift),
    .power_valid  (power_valid),
    .power_value  (power_value),
    .power_cell   (power_cell),
    .power_hyp    (power_hyp),
    .power_offset (power_offset),
    .best_power   (best_power),
    .best_offset  (best_offset),
    .best_hyp     (best_hyp)
  );

  map_update u_map (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .power_valid        (power_valid),
    .power_value        (power_value),
    .power_cell         (power_cell),
    .power_hyp          (power_hyp),
    .power_offset       (power_offset),
    .snap_fresh         (snap_fresh),
    .map_busy           (map_busy),
    .clear_valid        (clear_valid),
    .clear_address      (clear_address),
    .map_port_req       (map_port_req),
    .map_port_address   (map_port_address),
    .map_port_done      (map_port_done),
    .map_port_read_data (map_port_read_data),
    .dump_req           (dump_req),
    .dump_index         (dump_index),
    .dump_grant         (dump_grant),
    .dump_valid         (dump_valid),
    .dump_data          (dump_data),
    .offer_valid        (offer_valid),
    .offer_cell         (offer_cell),
    .offer_hyp          (offer_hyp),
    .offer_offset       (offer_offset),
    .offer_value        (offer_value)
  );

  candidates u_cand (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cand_clear   (cand_clear),
    .offer_valid  (offer_valid),
    .offer_cell   (offer_cell),
    .offer_hyp    (offer_hyp),
    .offer_offset (offer_offset),
    .offer_value  (offer_value),
    .cand_value   (cand_value),
    .cand_offset  (cand_offset),
    .cand_hyp     (cand_hyp)
  );

  // Loops and report

  logic track_done;
  logic loops_updated;

  track_loops u_loops (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .update_done     (update_done),
    .snap_track      (snap_track),
    .snap_serving    (snap_serving),
    .snap_skip       (snap_skip),
    .snap_thresh     (snap_thresh),
    .snap_freq_shift (snap_freq_shift),
    .snap_rate_shift (snap_rate_shift),
    .snap_time_shift (snap_time_shift),
    .snap_target     (snap_target),
    .snap_freq_hyp   (snap_freq_hyp),
    .best_power      (best_power),
    .best_offset     (best_offset),
    .best_hyp        (best_hyp),
    .dfe_freq        (dfe_freq),
    .dfe_rate        (dfe_rate),
    .dfe_timing      (dfe_timing),
    .dfe_valid       (dfe_valid),
    .track_done      (track_done),
    .loops_updated   (loops_updated)
  );

  report u_report (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .track_done    (track_done),
    .loops_updated (loops_updated),
    .snap_report   (snap_report),
    .snap_dump     (snap_dump),
    .snap_serving  (snap_serving),
    .snap_skip     (snap_skip),
    .update_count  (update_count),
    .missed_count  (missed_count),
    .dfe_freq      (dfe_freq),
    .dfe_rate      (dfe_rate),
    .dfe_timing    (dfe_timing),
    .best_power    (best_power),
    .best_offset   (best_offset),
    .best_hyp      (best_hyp),
    .cand_value    (cand_value),
    .cand_offset   (cand_offset),
    .cand_hyp      (cand_hyp),
    .dump_req      (dump_req),
    .dump_index    (dump_index),
    .dump_grant    (dump_grant),
    .dump_valid    (dump_valid),
    .dump_data     (dump_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .post_done     (post_done)
  );

endmodule
