// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage;
  logic reset_q;
  logic pin_reset;
  logic functional;

  // Synchronize assertion and release alike
  always_ff @(posedge clk) begin
    stage <= !reset_n;
    reset_q <= stage;
  end

  // Bypass in test mode so scan controls the reset. Kit cells keep the
  // structure, so the pin reaches nothing but the chain while test_mode is 0.
  INVx1_ASAP7_75t_R u_pin_invert (
    .A (reset_n),
    .Y (pin_reset)
  );

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (functional),
    .B2 (reset_q),
    .Y  (reset)
  );

endmodule
