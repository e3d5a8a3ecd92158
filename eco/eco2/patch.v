// ECO 2 patch in spare cells

// Ports are taps and break points as in ECO 1's patch. A tap marked tree reads the nearest net of the named
// reset's buffer tree to the spare, of the root's polarity (same) or the other (inverted). The read data
// registers lose their reset by moving pins in metal alone, which the ECO script does after this patch.

module eco2_patch (
  (* tap = "u_core_reset.u_bypass/Y" *)
  input  wire rst,
  (* tap = "u_port_reset.u_bypass/Y", tree = "same" *)
  input  wire port_reset,
  (* tap = "u_port_reset.u_bypass/Y", tree = "inverted" *)
  input  wire port_reset_n,

  (* tap = "u_regs.access_busy$_SDFFE_PP0P_/QN" *) input wire busy_n,

  (* break = "u_regs.access_busy$_SDFFE_PP0P_/D" *) input  wire busy_d_old,
  (* break = "u_regs.access_busy$_SDFFE_PP0P_/D" *) output wire busy_d_new,
  (* break = "u_regs.register_pending$_SDFF_PP0_/D" *) input  wire pending_d_old,
  (* break = "u_regs.register_pending$_SDFF_PP0_/D" *) output wire pending_d_new,
  (* break = "u_regs.u_held_gate.u_cell/ENA" *) input  wire held_enable_old,
  (* break = "u_regs.u_held_gate.u_cell/ENA" *) output wire held_enable_new
);

  wire busy_keep;
  wire busy_d_short;
  wire pending_d_n;
  wire held_cut;
  wire held_enable_n;

  // Busy is set by an issue only, which the port reset now blocks: keep the old D unless the reset meets an idle port
  (* site = "busy" *) NAND2x1_ASAP7_75t_L u_busy_keep (.A(port_reset), .B(busy_n), .Y(busy_keep));
  (* site = "busy" *) NAND2x1_ASAP7_75t_L u_busy_short (.A(busy_d_old), .B(busy_keep), .Y(busy_d_short));
  (* site = "busy" *) INVx2_ASAP7_75t_L u_busy_d (.A(busy_d_short), .Y(busy_d_new));

  // A register access issues only outside the port reset
  (* site = "pending" *) INVx2_ASAP7_75t_L u_pending_invert (.A(pending_d_old), .Y(pending_d_n));
  (* site = "pending" *) NOR2x1_ASAP7_75t_L u_pending_d (.A(pending_d_n), .B(port_reset), .Y(pending_d_new));

  // The held copy takes an access only when it issues, or at a core reset
  (* site = "held" *) NOR2x1_ASAP7_75t_L u_held_cut (.A(rst), .B(port_reset_n), .Y(held_cut));
  (* site = "held" *) INVx2_ASAP7_75t_L u_held_invert (.A(held_enable_old), .Y(held_enable_n));
  (* site = "held" *) NOR2x1_ASAP7_75t_L u_held_enable (.A(held_enable_n), .B(held_cut), .Y(held_enable_new));

endmodule
