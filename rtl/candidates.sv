// Candidate lists

module candidates (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1:0]            cand_clear,
  input  logic                  offer_valid,
  input  logic                  offer_cell,
  input  logic [3:0]            offer_hyp,
  input  logic [6:0]            offer_offset,
  input  logic [15:0]           offer_value,
  output logic [1:0][3:0][15:0] cand_value,
  output logic [1:0][3:0][6:0]  cand_offset,
  output logic [1:0][3:0][3:0]  cand_hyp
);

  for (genvar list = 0; list < 2; list++) begin : gen_list
    logic             insert;
    logic             list_clk;
    logic [3:0]       above;
    logic [3:0][15:0] value;
    logic [3:0][6:0]  offset;
    logic [3:0][3:0]  hyp;

    assign insert = offer_valid & (offer_cell == list);

    // Compare the offer with each entry
    // An equal value ranks below, so the earlier offer stays first.
    for (genvar entry = 0; entry < 4; entry++) begin : gen_compare
      assign above[entry] = offer_value > value[entry];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (insert | cand_clear[list] | rst),
      .test_enable (scan_en),
      .gated_clk   (list_clk)
    );

    // Insert and drop the last
    always_ff @(posedge list_clk) begin
      if (rst | cand_clear[list]) begin
        value <= '0;
        offset <= '0;
        hyp <= '0;
      end else begin
        if (above[0]) begin
          value[0] <= offer_value;
          offset[0] <= offer_offset;
          hyp[0] <= offer_hyp;
        end
        for (int entry = 1; entry < 4; entry++) begin
          if (above[entry] & !above[entry - 1]) begin
            value[entry] <= offer_value;
            offset[entry] <= offer_offset;
            hyp[entry] <= offer_hyp;
          end else if (above[entry]) begin
            value[entry] <= value[entry - 1];
            offset[entry] <= offset[entry - 1];
            hyp[entry] <= hyp[entry - 1];
          end
        end
      end
    end

    assign cand_value[list] = value;
    assign cand_offset[list] = offset;
    assign cand_hyp[list] = hyp;
  end

endmodule
