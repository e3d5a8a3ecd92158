// Reference feed and lanes as one unit

module reference_unit (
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

  input  logic [13:0] derotated_a0,
  input  logic [13:0] derotated_b0,
  input  logic [13:0] derotated_a1,
  input  logic [13:0] derotated_b1,
  output logic        drain_valid,
  output logic [23:0] drain_real0,
  output logic [23:0] drain_imag0,
  output logic [23:0] drain_real1,
  output logic [23:0] drain_imag1
);

  logic reference_sign_i;
  logic reference_sign_q;
  logic reference_valid;
  logic reference_active;
  logic reference_first;
  logic reference_last;

  ref_feed u_ref (
    .*
  );

  lane_array #(
    .LANES (32)
  ) u_lanes (
    .*
  );

endmodule
