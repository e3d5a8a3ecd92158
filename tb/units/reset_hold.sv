// Registered reset of minimum length

module reset_hold #(
  parameter int CYCLES = 7
) (
  input  logic clk,
  input  logic request,
  output logic rst
);

  localparam int WIDTH = $clog2(CYCLES);

  logic [WIDTH-1:0] left;

  // Hold the reset for CYCLES cycles from each request
  always_ff @(posedge clk) begin
    if (request) begin
      rst <= 1'b1;
      left <= WIDTH'(CYCLES - 1);
    end else if (left != '0) begin
      rst <= 1'b1;
      left <= left - 1'b1;
    end else begin
      rst <= 1'b0;
    end
  end

endmodule
