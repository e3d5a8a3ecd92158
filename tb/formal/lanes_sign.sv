// Lanes with the reference signs masked

module lanes_sign_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [13:0] derotated_a0,
  input  logic [13:0] derotated_b0,
  input  logic [13:0] derotated_a1,
  input  logic [13:0] derotated_b1,
  input  logic        reference_sign_i,
  input  logic        reference_sign_q,
  input  logic        reference_valid,
  input  logic        reference_active,
  input  logic        reference_first,
  input  logic        reference_last
);

  localparam int LANES = 32;

  logic        plain_valid;
  logic [23:0] plain_real0;
  logic [23:0] plain_imag0;
  logic [23:0] plain_real1;
  logic [23:0] plain_imag1;
  logic        masked_valid;
  logic [23:0] masked_real0;
  logic [23:0] masked_imag0;
  logic [23:0] masked_real1;
  logic [23:0] masked_imag1;

  // Feed one copy the signs as they come, the other masked with reference_valid
  lane_array #(
    .LANES (LANES)
  ) u_plain (
    .drain_valid (plain_valid),
    .drain_real0 (plain_real0),
    .drain_imag0 (plain_imag0),
    .drain_real1 (plain_real1),
    .drain_imag1 (plain_imag1),
    .*
  );

  lane_array #(
    .LANES (LANES)
  ) u_masked (
    .reference_sign_i (reference_sign_i & reference_valid),
    .reference_sign_q (reference_sign_q & reference_valid),
    .drain_valid      (masked_valid),
    .drain_real0      (masked_real0),
    .drain_imag0      (masked_imag0),
    .drain_real1      (masked_real1),
    .drain_imag1      (masked_imag1),
    .*
  );

  // Outputs of both copies agree in every cycle
  always_comb begin
    assert (plain_valid == masked_valid);
    assert (plain_real0 == masked_real0);
    assert (plain_imag0 == masked_imag0);
    assert (plain_real1 == masked_real1);
    assert (plain_imag1 == masked_imag1);
  end

  // A lane's sign registers differ only where its valid bit is low, because they load beside it, and the
  // accumulators add a term only under valid
  for (genvar k = 0; k < LANES; k++) begin : gen_check
    for (genvar j = 0; j < 2; j++) begin : gen_antenna
      always_comb begin
        assert (!u_plain.gen_lane[k].valid[j]
                || (u_plain.gen_lane[k].sign_i[j] == u_masked.gen_lane[k].sign_i[j]
                    && u_plain.gen_lane[k].sign_q[j] == u_masked.gen_lane[k].sign_q[j]
                    && u_plain.gen_lane[k].same[j] == u_masked.gen_lane[k].same[j]));
        assert (u_plain.gen_lane[k].valid[j] == u_masked.gen_lane[k].valid[j]);
        assert (u_plain.gen_lane[k].first[j] == u_masked.gen_lane[k].first[j]);
      end
    end

    always_comb begin
      assert (u_plain.gen_lane[k].active == u_masked.gen_lane[k].active);
      assert (u_plain.gen_lane[k].last == u_masked.gen_lane[k].last);
      assert (u_plain.gen_lane[k].u_lane.real0 == u_masked.gen_lane[k].u_lane.real0);
      assert (u_plain.gen_lane[k].u_lane.imag0 == u_masked.gen_lane[k].u_lane.imag0);
      assert (u_plain.gen_lane[k].u_lane.real1 == u_masked.gen_lane[k].u_lane.real1);
      assert (u_plain.gen_lane[k].u_lane.imag1 == u_masked.gen_lane[k].u_lane.imag1);
      assert (u_plain.gen_lane[k].u_lane.done == u_masked.gen_lane[k].u_lane.done);
    end

    // Group boundaries hold one more stage of the chain
    if (k > 0 && k % 8 == 0) begin : gen_boundary
      always_comb begin
        assert (!u_plain.gen_lane[k].feed_valid
                || (u_plain.gen_lane[k].feed_sign_i == u_masked.gen_lane[k].feed_sign_i
                    && u_plain.gen_lane[k].feed_sign_q == u_masked.gen_lane[k].feed_sign_q
                    && u_plain.gen_lane[k].feed_same == u_masked.gen_lane[k].feed_same));
        assert (u_plain.gen_lane[k].feed_valid == u_masked.gen_lane[k].feed_valid);
        assert (u_plain.gen_lane[k].feed_first == u_masked.gen_lane[k].feed_first);
        assert (u_plain.gen_lane[k].feed_active == u_masked.gen_lane[k].feed_active);
        assert (u_plain.gen_lane[k].feed_last == u_masked.gen_lane[k].feed_last);
      end
    end
  end

endmodule
