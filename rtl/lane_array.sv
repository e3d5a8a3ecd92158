// Correlator lane array

module lane_array #(
  parameter int LANES = 32
) (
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
  input  logic        reference_last,
  output logic        drain_valid,
  output logic [23:0] drain_real0,
  output logic [23:0] drain_imag0,
  output logic [23:0] drain_real1,
  output logic [23:0] drain_imag1
);

  localparam int GROUPS = LANES / 8;

  logic [GROUPS-1:0][13:0] bus_a0;
  logic [GROUPS-1:0][13:0] bus_b0;
  logic [GROUPS-1:0][13:0] bus_a1;
  logic [GROUPS-1:0][13:0] bus_b1;

  logic [LANES-2:0] chain_same;
  logic [LANES-2:0] chain_sign_i;
  logic [LANES-2:0] chain_sign_q;
  logic [LANES-2:0] chain_valid;
  logic [LANES-2:0] chain_first;
  logic [LANES-2:0] chain_active;
  logic [LANES-2:0] chain_last;

  logic [LANES-1:0][23:0] lane_real0;
  logic [LANES-1:0][23:0] lane_imag0;
  logic [LANES-1:0][23:0] lane_real1;
  logic [LANES-1:0][23:0] lane_imag1;
  logic [LANES-1:0]       lane_done;

  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0][23:0] group_real0;
  logic [GROUPS-1:0][23:0] group_imag0;
  logic [GROUPS-1:0][23:0] group_real1;
  logic [GROUPS-1:0][23:0] group_imag1;

  logic        drain_clk;
  logic [23:0] gather_real0;
  logic [23:0] gather_imag0;
  logic [23:0] gather_real1;
  logic [23:0] gather_imag1;

  // Pass the bus from group to group
  always_ff @(posedge clk) begin
    bus_a0[0] <= derotated_a0;
    bus_b0[0] <= derotated_b0;
    bus_a1[0] <= derotated_a1;
    bus_b1[0] <= derotated_b1;
    for (int group = 1; group < GROUPS; group++) begin
      bus_a0[group] <= bus_a0[group - 1];
      bus_b0[group] <= bus_b0[group - 1];
      bus_a1[group] <= bus_a1[group - 1];
      bus_b1[group] <= bus_b1[group - 1];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    logic       feed_same;
    logic       feed_sign_i;
    logic       feed_sign_q;
    logic       feed_valid;
    logic       feed_active;
    logic       feed_first;
    logic       feed_last;
    logic [1:0] same;
    logic [1:0] sign_i;
    logic [1:0] sign_q;
    logic [1:0] valid;
    logic [1:0] first;
    logic       active;
    logic       last;

    // Chain the reference through the lanes
    // Each group boundary has one more register, to match the bus.
    if (k == 0) begin : gen_head
      assign feed_same = reference_sign_i == reference_sign_q;
      assign feed_sign_i = reference_sign_i;
      assign feed_sign_q = reference_sign_q;
      assign feed_valid = reference_valid;
      assign feed_active = reference_active;
      assign feed_first = reference_first;
      assign feed_last = reference_last;
    end else if (k % 8 == 0) begin : gen_boundary
      always_ff @(posedge clk) begin
        feed_same <= chain_same[k - 1];
        feed_sign_i <= chain_sign_i[k - 1];
        feed_sign_q <= chain_sign_q[k - 1];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          feed_valid <= 1'b0;
          feed_active <= 1'b0;
          feed_first <= 1'b0;
          feed_last <= 1'b0;
        end else begin
          feed_valid <= chain_valid[k - 1];
          feed_active <= chain_active[k - 1];
          feed_first <= chain_first[k - 1];
          feed_last <= chain_last[k - 1];
        end
      end
    end else begin : gen_link
      assign feed_same = chain_same[k - 1];
      assign feed_sign_i = chain_sign_i[k - 1];
      assign feed_sign_q = chain_sign_q[k - 1];
      assign feed_valid = chain_valid[k - 1];
      assign feed_active = chain_active[k - 1];
      assign feed_first = chain_first[k - 1];
      assign feed_last = chain_last[k - 1];
    end

    // Copy the controls per antenna
    // Each antenna gets its own copy of the lane controls, which halves their loads in front of
    // the accumulator adders.
    always_ff @(posedge clk) begin
      same <= {2{feed_same}};
      sign_i <= {2{feed_sign_i}};
      sign_q <= {2{feed_sign_q}};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 2'd0;
        first <= 2'd0;
        active <= 1'b0;
        last <= 1'b0;
      end else begin
        valid <= {2{feed_valid}};
        first <= {2{feed_first}};
        active <= feed_active;
        last <= feed_last;
      end
    end

    // Feed the next lane from the first copy
    if (k < LANES - 1) begin : gen_tail
      assign chain_same[k] = same[0];
      assign chain_sign_i[k] = sign_i[0];
      assign chain_sign_q[k] = sign_q[0];
      assign chain_valid[k] = valid[0];
      assign chain_first[k] = first[0];
      assign chain_active[k] = active;
      assign chain_last[k] = last;
    end

    lane u_lane (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .a0      (bus_a0[k / 8]),
      .b0      (bus_b0[k / 8]),
      .a1      (bus_a1[k / 8]),
      .b1      (bus_b1[k / 8]),
      .same    (same),
      .sign_i  (sign_i),
      .sign_q  (sign_q),
      .valid   (valid),
      .first   (first),
      .active  (active),
      .last    (last),
      .real0   (lane_real0[k]),
      .imag0   (lane_imag0[k]),
      .real1   (lane_real1[k]),
      .imag1   (lane_imag1[k]),
      .done    (lane_done[k])
    );
  end

  // Gather the finished lane of each group
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [7:0]  done;
    logic        group_clk;
    logic [23:0] held_real0;
    logic [23:0] held_imag0;
    logic [23:0] held_real1;
    logic [23:0] held_imag1;
    logic [23:0] select_real0;
    logic [23:0] select_imag0;
    logic [23:0] select_real1;
    logic [23:0] select_imag1;

    assign done = lane_done[8 * group +: 8];

    always_comb begin
      select_real0 = 24'd0;
      select_imag0 = 24'd0;
      select_real1 = 24'd0;
      select_imag1 = 24'd0;
      for (int k = 0; k < 8; k++) begin
        select_real0 = select_real0 | (lane_real0[8 * group + k] & {24{done[k]}});
        select_imag0 = select_imag0 | (lane_imag0[8 * group + k] & {24{done[k]}});
        select_real1 = select_real1 | (lane_real1[8 * group + k] & {24{done[k]}});
        select_imag1 = select_imag1 | (lane_imag1[8 * group + k] & {24{done[k]}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        group_valid[group] <= 1'b0;
      end else begin
        group_valid[group] <= |done;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((|done) | rst),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      held_real0 <= select_real0;
      held_imag0 <= select_imag0;
      held_real1 <= select_real1;
      held_imag1 <= select_imag1;
    end

    assign group_real0[group] = held_real0;
    assign group_imag0[group] = held_imag0;
    assign group_real1[group] = held_real1;
    assign group_imag1[group] = held_imag1;
  end

  // Gather the finished group
  always_comb begin
    gather_real0 = 24'd0;
    gather_imag0 = 24'd0;
    gather_real1 = 24'd0;
    gather_imag1 = 24'd0;
    for (int group = 0; group < GROUPS; group++) begin
      gather_real0 = gather_real0 | (group_real0[group] & {24{group_valid[group]}});
      gather_imag0 = gather_imag0 | (group_imag0[group] & {24{group_valid[group]}});
      gather_real1 = gather_real1 | (group_real1[group] & {24{group_valid[group]}});
      gather_imag1 = gather_imag1 | (group_imag1[group] & {24{group_valid[group]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= |group_valid;
    end
  end

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      ((|group_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // Check that no two lanes finish together
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(lane_done));

  always_ff @(posedge drain_clk) begin
    drain_real0 <= gather_real0;
    drain_imag0 <= gather_imag0;
    drain_real1 <= gather_real1;
    drain_imag1 <= gather_imag1;
  end

endmodule
