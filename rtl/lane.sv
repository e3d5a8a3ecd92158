// Correlator lane

module lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [13:0] a0,
  input  logic [13:0] b0,
  input  logic [13:0] a1,
  input  logic [13:0] b1,
  input  logic [1:0]  same,
  input  logic [1:0]  sign_i,
  input  logic [1:0]  sign_q,
  input  logic [1:0]  valid,
  input  logic [1:0]  first,
  input  logic        active,
  input  logic        last,
  output logic [23:0] real0,
  output logic [23:0] imag0,
  output logic [23:0] real1,
  output logic [23:0] imag1,
  output logic        done
);

  logic accumulate_clk;

  // Load at position 0, then add
  // A masked position adds zero.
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

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // Select and sign each term
  always_ff @(posedge accumulate_clk) begin
    real0 <= accumulate(real0, same[0] ? a0 : b0, sign_i[0], valid[0], first[0]);
    imag0 <= accumulate(imag0, same[0] ? b0 : a0, !sign_q[0], valid[0], first[0]);
    real1 <= accumulate(real1, same[1] ? a1 : b1, sign_i[1], valid[1], first[1]);
    imag1 <= accumulate(imag1, same[1] ? b1 : a1, !sign_q[1], valid[1], first[1]);
  end

  // Flag the finished result
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= active & last;
    end
  end

endmodule
