// ECO 1 patch in spare cells

// Each port is a tap or a break point on the base layout. A tap reads the net on the named pin. A break
// point moves the named pin off its net: the old net enters as an input, and the output drives the pin.
// The core reset may be tapped on any net of its buffer tree with the same polarity, and the ECO script
// takes the one nearest the spare that reads it. Every instance is given the nearest free spare of its kind
// to its site, and a spare flip-flop keeps its clock and scan connections. A flip-flop names the register of
// the patched RTL that it implements, for the equivalence check.

module eco1_patch (
  (* tap = "clk" *)
  input  wire        clk,
  (* tap = "u_core_reset.u_bypass/Y" *)
  input  wire        rst,

  (* tap = "u_power.power_value[0]$_DFF_P_/QN" *)   input wire power_value_n0,
  (* tap = "u_power.power_value[1]$_DFF_P_/QN" *)   input wire power_value_n1,
  (* tap = "u_power.power_value[2]$_DFF_P_/QN" *)   input wire power_value_n2,
  (* tap = "u_power.power_value[3]$_DFF_P_/QN" *)   input wire power_value_n3,
  (* tap = "u_power.power_value[4]$_DFF_P_/QN" *)   input wire power_value_n4,
  (* tap = "u_power.power_value[5]$_DFF_P_/QN" *)   input wire power_value_n5,
  (* tap = "u_power.power_value[6]$_DFF_P_/QN" *)   input wire power_value_n6,
  (* tap = "u_power.power_value[7]$_DFF_P_/QN" *)   input wire power_value_n7,
  (* tap = "u_power.power_value[8]$_DFF_P_/QN" *)   input wire power_value_n8,
  (* tap = "u_power.power_value[9]$_DFF_P_/QN" *)   input wire power_value_n9,
  (* tap = "u_power.power_value[10]$_DFF_P_/QN" *)  input wire power_value_n10,
  (* tap = "u_power.power_value[11]$_DFF_P_/QN" *)  input wire power_value_n11,
  (* tap = "u_power.power_value[12]$_DFF_P_/QN" *)  input wire power_value_n12,
  (* tap = "u_power.power_value[13]$_DFF_P_/QN" *)  input wire power_value_n13,
  (* tap = "u_power.power_value[14]$_DFF_P_/QN" *)  input wire power_value_n14,
  (* tap = "u_power.power_value[15]$_DFF_P_/QN" *)  input wire power_value_n15,
  (* tap = "u_power.power_valid$_SDFF_PP0_/QN" *)   input wire power_valid_n,

  // finish & ~rst
  (* tap = "u_seq.update_done$_SDFF_PP0_/D" *)      input wire finish_kept,

  (* tap = "u_regs.held_address[0]$_SDFF_PP0_/QN" *)  input wire held_address_n0,
  (* tap = "u_regs.held_address[1]$_SDFF_PP0_/QN" *)  input wire held_address_n1,
  (* tap = "u_regs.held_address[2]$_SDFF_PP0_/QN" *)  input wire held_address_n2,
  (* tap = "u_regs.held_address[3]$_SDFF_PP0_/QN" *)  input wire held_address_n3,
  (* tap = "u_regs.held_address[4]$_SDFF_PP0_/QN" *)  input wire held_address_n4,
  (* tap = "u_regs.held_address[5]$_SDFF_PP0_/QN" *)  input wire held_address_n5,
  (* tap = "u_regs.register_pending$_SDFF_PP0_/QN" *) input wire register_pending_n,
  (* tap = "u_regs.register_select$_SDFF_PP0_/QN" *)  input wire register_select_n,
  (* break = "u_regs.access_read_data[7]$_SDFFE_PP0P_/D" *) input  wire read_data_old,
  (* break = "u_regs.access_read_data[7]$_SDFFE_PP0P_/D" *) output wire read_data_new,

  (* tap = "u_report.report_active$_SDFFE_PP0P_/QN" *) input wire report_active_n,
  (* tap = "u_loops.track_done$_SDFF_PP0_/QN" *)       input wire track_done_n,
  (* tap = "u_seq.snap_report$_SDFF_PP0_/QN" *)        input wire snap_report_n,
  (* tap = "u_report.beat[0]$_SDFFE_PP0P_/QN" *)       input wire beat_n0,
  (* tap = "u_report.beat[1]$_SDFFE_PP0P_/QN" *)       input wire beat_n1,
  (* tap = "u_report.beat[2]$_SDFFE_PP0P_/QN" *)       input wire beat_n2,
  (* break = "u_report.m_axis_tdata[36]$_SDFF_PP0_/D" *) input  wire tdata_old,
  (* break = "u_report.m_axis_tdata[36]$_SDFF_PP0_/D" *) output wire tdata_new
);

  wire [7:0] pair_full;
  wire [3:0] quad_short;
  wire [1:0] octet_full;
  wire       power_short;
  wire       full_hit;
  wire       full_hit_n;
  wire       finish_far;
  wire       finish_far_n;
  wire       keep;
  wire       keep_n;
  wire       seen_or_hit;
  wire       seen_or_hit_n;
  wire       seen_next;
  wire       flag_next;
  wire       full_seen_n;
  wire       full_flag_n;
  wire       full_flag_far_n;

  // Detect a full power, 16'hFFFF while power_valid
  (* site = "power" *) NOR2x1_ASAP7_75t_L u_pair0 (.A(power_value_n0), .B(power_value_n1), .Y(pair_full[0]));
  (* site = "power" *) NOR2x1_ASAP7_75t_L u_pair1 (.A(power_value_n2), .B(power_value_n3), .Y(pair_full[1]));
  (* site = "power" *) NOR2x1_ASAP7_75t_L u_pair2 (.A(power_value_n4), .B(power_value_n5), .Y(pair_full[2]));
  (* site = "power" *) NOR2x1_ASAP7_75t_L u_pair3 (.A(power_value_n6), .B(power_value_n7), .Y(pair_full[3]));
  (* site = "power" *) NOR2x1_ASAP7_75t_L u_pair4 (.A(power_value_n8), .B(power_value_n9), .Y(pair_full[4]));
  (* site = "power" *) NOR2x1_ASAP7_75t_L u_pair5 (.A(power_value_n10), .B(power_value_n11), .Y(pair_full[5]));
  (* site = "power" *) NOR2x1_ASAP7_75t_L u_pair6 (.A(power_value_n12), .B(power_value_n13), .Y(pair_full[6]));
  (* site = "power" *) NOR2x1_ASAP7_75t_L u_pair7 (.A(power_value_n14), .B(power_value_n15), .Y(pair_full[7]));

  (* site = "power" *) NAND2x1_ASAP7_75t_L u_quad0 (.A(pair_full[0]), .B(pair_full[1]), .Y(quad_short[0]));
  (* site = "power" *) NAND2x1_ASAP7_75t_L u_quad1 (.A(pair_full[2]), .B(pair_full[3]), .Y(quad_short[1]));
  (* site = "power" *) NAND2x1_ASAP7_75t_L u_quad2 (.A(pair_full[4]), .B(pair_full[5]), .Y(quad_short[2]));
  (* site = "power" *) NAND2x1_ASAP7_75t_L u_quad3 (.A(pair_full[6]), .B(pair_full[7]), .Y(quad_short[3]));

  (* site = "power" *) NOR2x1_ASAP7_75t_L u_octet0 (.A(quad_short[0]), .B(quad_short[1]), .Y(octet_full[0]));
  (* site = "power" *) NOR2x1_ASAP7_75t_L u_octet1 (.A(quad_short[2]), .B(quad_short[3]), .Y(octet_full[1]));

  (* site = "power" *) NAND2x1_ASAP7_75t_L u_word (.A(octet_full[0]), .B(octet_full[1]), .Y(power_short));
  (* site = "power" *) NOR2x1_ASAP7_75t_L u_hit (.A(power_short), .B(power_valid_n), .Y(full_hit));
  (* site = "power" *) INVx2_ASAP7_75t_L u_hit_invert (.A(full_hit), .Y(full_hit_n));

  // Carry finish from the sequencer
  (* site = "finish_repeater" *) BUFx4_ASAP7_75t_L u_finish_repeater (.A(finish_kept), .Y(finish_far));

  // Keep the flags between finishes, clear both at reset
  (* site = "power" *) NOR2x1_ASAP7_75t_L u_keep (.A(rst), .B(finish_far), .Y(keep));
  (* site = "power" *) INVx2_ASAP7_75t_L u_keep_invert (.A(keep), .Y(keep_n));
  (* site = "power" *) INVx2_ASAP7_75t_L u_finish_invert (.A(finish_far), .Y(finish_far_n));

  // Set full_seen on a hit and clear it at finish
  (* site = "power" *) AOI22x1_ASAP7_75t_L u_seen_next (.A1(keep_n), .A2(keep_n), .B1(full_hit_n), .B2(full_seen_n), .Y(seen_next));
  (* site = "power", register = "u_power.full_seen" *) SDFHx1_ASAP7_75t_L u_full_seen (.CLK(clk), .D(seen_next), .QN(full_seen_n));

  // Load full_flag from full_seen | full_hit at finish
  (* site = "power" *) NAND2x1_ASAP7_75t_L u_seen_or_hit (.A(full_hit_n), .B(full_seen_n), .Y(seen_or_hit));
  (* site = "power" *) INVx2_ASAP7_75t_L u_seen_or_hit_invert (.A(seen_or_hit), .Y(seen_or_hit_n));
  (* site = "power" *) OAI22x1_ASAP7_75t_L u_flag_next (.A1(finish_far_n), .A2(seen_or_hit_n), .B1(keep_n), .B2(full_flag_n), .Y(flag_next));
  (* site = "power", register = "u_power.full_flag" *) SDFHx1_ASAP7_75t_L u_full_flag (.CLK(clk), .D(flag_next), .QN(full_flag_n));

  // Drive full_flag to the register file and the report
  (* site = "flag_repeater" *) BUFx4_ASAP7_75t_L u_flag_repeater (.A(full_flag_n), .Y(full_flag_far_n));

  // STATUS[7]: add full_flag to the read data on a STATUS read
  // The old D is 0 whenever the term is 1, so an XOR serves as the OR with one gate on the old D's path.
  wire request;
  wire index_low;
  wire index_mid_short;
  wire index_high_short;
  wire status_flag;
  wire request_short;
  wire index_upper;
  wire status_short;
  wire status_term;

  (* site = "regs" *) NOR2x1_ASAP7_75t_L u_request (.A(register_pending_n), .B(register_select_n), .Y(request));
  (* site = "regs" *) NOR2x1_ASAP7_75t_L u_index_low (.A(held_address_n0), .B(held_address_n1), .Y(index_low));
  (* site = "regs" *) NAND2x1_ASAP7_75t_L u_index_mid (.A(held_address_n2), .B(held_address_n3), .Y(index_mid_short));
  (* site = "regs" *) NAND2x1_ASAP7_75t_L u_index_high (.A(held_address_n4), .B(held_address_n5), .Y(index_high_short));
  (* site = "regs" *) NOR2x1_ASAP7_75t_L u_status_flag (.A(rst), .B(full_flag_far_n), .Y(status_flag));
  (* site = "regs" *) NAND2x1_ASAP7_75t_L u_request_short (.A(request), .B(index_low), .Y(request_short));
  (* site = "regs" *) NOR2x1_ASAP7_75t_L u_index_upper (.A(index_mid_short), .B(index_high_short), .Y(index_upper));
  (* site = "regs" *) NAND2x1_ASAP7_75t_L u_status_short (.A(index_upper), .B(status_flag), .Y(status_short));
  (* site = "regs" *) NOR2x1_ASAP7_75t_L u_status_term (.A(request_short), .B(status_short), .Y(status_term));
  (* site = "read_data" *) XOR2x1_ASAP7_75t_L u_read_data (.A(read_data_old), .B(status_term), .Y(read_data_new));

  // Beat 0 bit 36: add full_flag to the output data on a report's first beat, again by an XOR
  wire report_next;
  wire report_flag;
  wire beat_low_short;
  wire first_short;
  wire first_beat;
  wire tdata_short;
  wire tdata_term;

  (* site = "report" *) OAI22x1_ASAP7_75t_L u_report_next (.A1(report_active_n), .A2(report_active_n), .B1(track_done_n), .B2(snap_report_n), .Y(report_next));
  (* site = "report" *) NOR2x1_ASAP7_75t_L u_report_flag (.A(rst), .B(full_flag_far_n), .Y(report_flag));
  (* site = "report" *) NAND2x1_ASAP7_75t_L u_beat_low (.A(beat_n0), .B(beat_n1), .Y(beat_low_short));
  (* site = "report" *) NAND2x1_ASAP7_75t_L u_first_short (.A(beat_n2), .B(report_next), .Y(first_short));
  (* site = "report" *) NOR2x1_ASAP7_75t_L u_first_beat (.A(beat_low_short), .B(first_short), .Y(first_beat));
  (* site = "report" *) NAND2x1_ASAP7_75t_L u_tdata_short (.A(first_beat), .B(report_flag), .Y(tdata_short));
  (* site = "report" *) INVx2_ASAP7_75t_L u_tdata_term (.A(tdata_short), .Y(tdata_term));
  (* site = "report_data" *) XOR2x1_ASAP7_75t_L u_tdata (.A(tdata_old), .B(tdata_term), .Y(tdata_new));

endmodule
