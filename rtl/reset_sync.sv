// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage;
  logic reset_q;

  // Synchronize assertion and release alike
  always_ff @(posedge clk) begin
    stage <= !reset_n;
    reset_q <= stage;
  end

  // Bypass in test mode so scan controls the reset
  assign reset = test_mode ? !reset_n : reset_q;

endmodule
