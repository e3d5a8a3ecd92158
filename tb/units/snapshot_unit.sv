// Sequencer, loops and report as one unit

module snapshot_unit (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  cfg_enable,
  input  logic                  cfg_track,
  input  logic                  cfg_report,
  input  logic                  cfg_dump,
  input  logic                  cfg_serving,
  input  logic [1:0]            cfg_load,
  input  logic [9:0]            cfg_span,
  input  logic [9:0]            cfg_gap_start,
  input  logic [9:0]            cfg_gap_length,
  input  logic [5:0]            cfg_pshift,
  input  logic [4:0]            cfg_freq_shift,
  input  logic [4:0]            cfg_rate_shift,
  input  logic [3:0]            cfg_time_shift,
  input  logic [6:0]            cfg_target,
  input  logic [15:0]           cfg_thresh,
  input  logic [3:0][31:0]      cfg_freq_hyp,
  input  logic [3:0][31:0]      cfg_rate_hyp,

  output logic                  snap_serving,
  output logic [1:0]            snap_skip,
  output logic [1:0]            snap_fresh,
  output logic [9:0]            snap_span,
  output logic [9:0]            snap_gap_start,
  output logic [9:0]            snap_gap_length,
  output logic [5:0]            snap_pshift,
  output logic [4:0]            snap_freq_shift,
  output logic [4:0]            snap_rate_shift,
  output logic [3:0]            snap_time_shift,
  output logic [6:0]            snap_target,
  output logic [15:0]           snap_thresh,
  output logic [3:0][31:0]      snap_freq_hyp,
  output logic [3:0][31:0]      snap_rate_hyp,

  input  logic                  stream_valid,
  input  logic                  stream_start,
  output logic                  capture_write,
  output logic [9:0]            capture_index,
  output logic                  step_valid,
  output logic                  step_first,
  output logic                  step_shadow,
  output logic                  step_base_zero,
  output logic [3:0]            step_hyp,
  output logic                  step_cell,
  output logic [9:0]            replay_index,
  output logic                  update_start,
  output logic [1:0]            cand_clear,
  output logic                  ref_busy,
  output logic                  map_busy,
  output logic                  clear_valid,
  output logic [7:0]            clear_address,
  input  logic                  offer_valid,
  input  logic                  offer_cell,
  input  logic [3:0]            offer_hyp,
  input  logic [6:0]            offer_offset,
  output logic [15:0]           missed_count,
  output logic [15:0]           update_count,
  output logic [6:0]            status,

  input  logic [15:0]           best_power,
  input  logic [6:0]            best_offset,
  input  logic [3:0]            best_hyp,
  output logic [31:0]           dfe_freq,
  output logic [31:0]           dfe_rate,
  output logic [15:0]           dfe_timing,
  output logic                  dfe_valid,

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
  input  logic                  m_axis_tready
);

  logic snap_track;
  logic snap_report;
  logic snap_dump;
  logic post_done;
  logic update_done;
  logic track_done;
  logic loops_updated;

  sequencer #(
    .LANES (32)
  ) u_seq (
    .*
  );

  track_loops u_loops (
    .*
  );

  report u_report (
    .*
  );

endmodule
