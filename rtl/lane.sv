// Correlator lane

module lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [13:0] a0,
  input  logic [13:0] b0,
  input  logic [13:0] a1,
  input  logic [13:0] b1,
  input  logic        sign_i,
  input  logic        sign_q,
  input  logic        valid,
  input  logic        active,
  input  logic        first,
  input  logic        last,
  output logic [23:0] real0,
  output logic [23:0] imag0,
  output logic [23:0] real1,
  output logic [23:0] imag1,
  output logic        done
);

  logic accumulate_clk;
  logic same_signs;
  logic negate_real;
  logic negate_imag;

  // Load at the first position, add after it, add zero when masked
  function automatic logic [23:0] accumulate(
    input logic [23:0] total,
    input logic [13:0] term,
    input logic        negate,
    input logic        valid_term,
    input logic        load
  );
    logic [23:0] base;
    logic [23:0] addend;
    base = load ? 24'd0 : total;
    addend = valid_term ? ({{10{term[13]}}, term} ^ {24{negate}}) : 24'd0;
    accumulate = base + addend + {23'd0, valid_term & negate};
  endfunction

  // Pick A or B and its sign from the reference signs
  assign same_signs = sign_i == sign_q;
  assign negate_real = sign_i;
  assign negate_imag = !sign_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    real0 <= accumulate(real0, same_signs ? a0 : b0, negate_real, valid, first);
    imag0 <= accumulate(imag0, same_signs ? b0 : a0, negate_imag, valid, first);
    real1 <= accumulate(real1, same_signs ? a1 : b1, negate_real, valid, first);
    imag1 <= accumulate(imag1, same_signs ? b1 : a1, negate_imag, valid, first);
  end

  // Result ready after the last position
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= active & last;
    end
  end

endmodule
