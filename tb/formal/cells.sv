// Cell and macro models for proofs

// Latch the enable while the clock is low, as the kit's cell does
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = !A;

endmodule

module AO22x1_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// Pass each SRAM's pins to a box
// Each proof takes the box's pins to the edge of the design. Both designs of a miter then read the same data,
// and a pin is compared only in a cycle where the macro reads it: the enable and the clock always, the address
// and the write enable while enabled, the write data while writing.

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  proof_pins_64x28 u_pins (
    .rd_out  (rd_out),
    .addr_in (addr_in & {6{ce_in}}),
    .we_in   (we_in & ce_in),
    .wd_in   (wd_in & {28{we_in & ce_in}}),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  proof_pins_256x64 u_pins (
    .rd_out  (rd_out),
    .addr_in (addr_in & {8{ce_in}}),
    .we_in   (we_in & ce_in),
    .wd_in   (wd_in & {64{we_in & ce_in}}),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule

(* blackbox *)
module proof_pins_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

(* blackbox *)
module proof_pins_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
