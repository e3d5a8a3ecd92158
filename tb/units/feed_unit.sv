// Sequencer, derotator and reference feed as one unit

module feed_unit (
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
  output logic             step_cell,
  output logic [9:0]       replay_index,
  input  logic [47:0]      sample_data,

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
  output logic [6:0]       status,

  input  logic             ref_port_req,
  input  logic             ref_port_write,
  input  logic [6:0]       ref_port_address,
  input  logic [27:0]      ref_port_write_data,
  output logic             ref_port_done,
  output logic [27:0]      ref_port_read_data,

  output logic [13:0]      derotated_a0,
  output logic [13:0]      derotated_b0,
  output logic [13:0]      derotated_a1,
  output logic [13:0]      derotated_b1,
  output logic             reference_sign_i,
  output logic             reference_sign_q,
  output logic             reference_valid,
  output logic             reference_active,
  output logic             reference_first,
  output logic             reference_last
);

  logic        step_first;
  logic        step_shadow;
  logic        step_base_zero;
  logic [3:0]  step_hyp;

  sequencer #(
    .LANES (32)
  ) u_seq (
    .*
  );

  derotator u_derot (
    .*
  );

  logic        feed_sign_i;
  logic        feed_sign_q;

  ref_feed u_ref (
    .reference_sign_i (feed_sign_i),
    .reference_sign_q (feed_sign_q),
    .*
  );

  // Mask the signs as the lanes read them
  // The lanes add a term only under reference_valid (checker lanes_sign_pair), so two designs that agree at
  // these outputs agree at the lanes' outputs too.
  assign reference_sign_i = feed_sign_i & reference_valid;
  assign reference_sign_q = feed_sign_q & reference_valid;

endmodule
