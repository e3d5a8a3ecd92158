// Last offer of an update, control

// The target of the last-offer proof without the term for an update that skips both cells. It fails in the
// drain of the first such update, about 395 cycles from the reset.

module last_offer_control (
  input logic [2:0] state,
  input logic       offer_valid,
  input logic       offer_cell,
  input logic [6:0] offer_offset,
  input logic [1:0] snap_skip,
  input logic       finish
);

  localparam logic [2:0] DRAIN = 3'd4;

  logic mutant_offer;

  // Check the mutant's finish without the skip term
  assign mutant_offer = offer_valid & (offer_offset == 7'd127) & 1'b1 & (offer_cell | snap_skip[1]);
  always_comb assert (finish == ((state == DRAIN) & mutant_offer));

endmodule

bind update_unit last_offer_control u_last_offer_control (
  .state        (u_seq.state),
  .offer_valid  (u_map.offer_valid),
  .offer_cell   (u_map.offer_cell),
  .offer_offset (u_map.offer_offset),
  .snap_skip    (u_seq.snap_skip),
  .finish       (u_seq.finish)
);
