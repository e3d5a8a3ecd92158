// Last offer of an update

// last_offer is read only by finish in the sequencer, so the mutant that drops (offer_hyp == 4'd15) is
// equivalent when finish comes out the same with and without it. The lemmas under the target follow each
// pass's last-position mark from flag_last[0] on, by its age in cycles, and are proved together with it.

module last_offer_check (
  input logic [2:0]  state,
  input logic        step_valid,
  input logic        step_first,
  input logic [9:0]  step_index,
  input logic [6:0]  step_base,
  input logic [3:0]  step_hyp,
  input logic        step_cell,
  input logic [9:0]  pass_last,
  input logic [9:0]  snap_span,
  input logic [1:0]  snap_skip,
  input logic [9:0]  capture_count,
  input logic [9:0]  capture_last,
  input logic        update_start,
  input logic        finish,

  input logic [1:0]  delay_valid,
  input logic [1:0]  delay_first,
  input logic        count_valid,
  input logic [9:0]  position,
  input logic [9:0]  last_position,
  input logic [2:0]  flag_last,
  input logic [2:0]  flag_active,
  input logic        reference_last,
  input logic        reference_active,

  input logic [31:0] lane_last,
  input logic [31:0] lane_active,
  input logic [2:0]  boundary_last,
  input logic [2:0]  boundary_active,
  input logic [31:0] lane_done,
  input logic [3:0]  group_valid,
  input logic        drain_valid,

  input logic        part_valid,
  input logic        square_valid,
  input logic        total_valid,
  input logic        power_valid,
  input logic [11:0] bin,

  input logic        word_cell,
  input logic [3:0]  word_hyp,
  input logic [4:0]  word_index,
  input logic [3:0]  offer_pending,
  input logic        offer_valid,
  input logic        offer_cell,
  input logic [3:0]  offer_hyp,
  input logic [6:0]  offer_offset
);

  localparam logic [2:0] CAPTURE = 3'd2;
  localparam logic [2:0] PASSES = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] POST = 3'd5;
  localparam int AGES = 50;

  // Age of the mark in lane k
  // The group boundaries at lanes 8, 16 and 24 add one register each.
  function automatic int lane_age(input int k);
    return 4 + k + k / 8;
  endfunction

  function automatic int word_end_age(input int w);
    return lane_age(4 * w + 3) + 7;
  endfunction

  function automatic int drained(input int age);
    drained = 0;
    for (int k = 0; k < 32; k++) begin
      if (lane_age(k) + 7 < age) drained++;
    end
  endfunction

  function automatic int offer_word(input int age);
    offer_word = -1;
    for (int w = 0; w < 8; w++) begin
      if (age > word_end_age(w) && age <= word_end_age(w) + 4) offer_word = w;
    end
  endfunction

  function automatic int offer_slot(input int age);
    return age - word_end_age(offer_word(age)) - 1;
  endfunction

  logic             first_pass;
  logic [11:0]      pass_base;
  logic [11:0]      last_base;
  logic             drain_run;
  logic [AGES-1:28] drain_marks;
  logic [AGES-1:0]  held;
  logic             mutant_offer;

  assign first_pass = {step_cell, step_hyp, step_base} == {snap_skip[0], 4'd0, 7'd0};
  assign pass_base = {step_cell, step_hyp, step_base};
  assign last_base = {snap_skip != 2'b10, 4'd15, 7'd96};
  assign drain_run = (state == DRAIN) & (snap_skip != 2'b11);

  // Name the stage of each age from 28 on
  always_comb begin
    for (int age = 28; age <= 38; age++) begin
      drain_marks[age] = 1'b0;
      for (int k = 0; k < 32; k++) begin
        if (lane_age(k) == age) drain_marks[age] = lane_last[k];
      end
      for (int b = 0; b < 3; b++) begin
        if (lane_age(8 * b + 8) - 1 == age) drain_marks[age] = boundary_last[b];
      end
    end
    drain_marks[39] = lane_done[31];
    drain_marks[40] = group_valid[3];
    drain_marks[41] = drain_valid;
    drain_marks[42] = part_valid;
    drain_marks[43] = square_valid;
    drain_marks[44] = total_valid;
    drain_marks[45] = power_valid;
    drain_marks[46] = offer_pending == 4'b1111;
    drain_marks[47] = offer_pending == 4'b0111;
    drain_marks[48] = offer_pending == 4'b0011;
    drain_marks[49] = offer_pending == 4'b0001;
  end

  // Place the marks by age
  // In the passes the current pass's mark is at most 27 cycles old and the previous pass's at least 28.
  // In the drain the youngest busy stage gives the age, because the later stages stay busy behind it.
  for (genvar age = 0; age < AGES; age++) begin : gen_age
    if (age <= 27) begin : gen_current
      assign held[age] = (state == PASSES) & (step_index == snap_span + 10'(age + 3));
    end else if (age == 28) begin : gen_youngest
      assign held[age] = ((state == PASSES) & !first_pass & (step_index == 10'd0))
                       | (drain_run & drain_marks[age]);
    end else begin : gen_previous
      assign held[age] = ((state == PASSES) & !first_pass & (step_index == 10'(age - 28)))
                       | (drain_run & drain_marks[age] & !(|drain_marks[age - 1:28]));
    end
  end

  // Check the mutant's finish
  assign mutant_offer = offer_valid & (offer_offset == 7'd127) & 1'b1 & (offer_cell | snap_skip[1]);
  always_comb assert (finish == ((state == DRAIN) & (mutant_offer | (snap_skip == 2'b11))));

  // Hold the sequencer to its six states, one run of passes at a time
  always_comb assert (state <= POST);
  always_comb assert (step_valid == (state == PASSES));
  always_comb assert ((state != PASSES) | ((step_index <= pass_last) & (step_base[4:0] == 5'd0)
                                          & (step_first == (step_index == 10'd0)) & (snap_skip != 2'b11)
                                          & (!snap_skip[0] | step_cell) & (!snap_skip[1] | !step_cell)));

  // Keep the span in its clamped range from the window start on
  always_comb assert (!((state == CAPTURE) | (state == PASSES) | (state == DRAIN))
                      | ((snap_span >= 10'd8) & (snap_span <= 10'd896)));

  // Follow the span in pass_last and last_position
  // Both copy snap_span every cycle, and the capture lasts at least 134 cycles after the snapshot.
  always_comb assert (!((state == PASSES) | (state == DRAIN))
                      | ((pass_last == snap_span + 10'd30) & (last_position == snap_span - 10'd1)));
  always_comb assert ((state != CAPTURE)
                      | ((capture_last == snap_span + 10'd126) & (capture_count >= 10'd1)
                         & (capture_count <= capture_last)
                         & ((capture_count == 10'd1)
                            | ((pass_last == snap_span + 10'd30) & (last_position == snap_span - 10'd1)))));

  // Load the bin counter once, in the first step of the first pass
  always_comb assert (update_start == (((state == PASSES) & first_pass & (step_index == 10'd0))
                                       | ((state == DRAIN) & (snap_skip == 2'b11))));

  // Delay the steps three cycles in the reference feed
  // Past the first pass, the first three steps of a pass still show the previous pass's last three.
  always_comb assert ((state != PASSES)
                      | ((delay_valid[0] == (!first_pass | (step_index >= 10'd1)))
                         & (delay_valid[1] == (!first_pass | (step_index >= 10'd2)))
                         & (count_valid == (!first_pass | (step_index >= 10'd3)))
                         & (!delay_valid[0] | (delay_first[0] == (step_index == 10'd1)))
                         & (!delay_valid[1] | (delay_first[1] == (step_index == 10'd2)))));
  always_comb assert (!((state == PASSES) & count_valid & (step_index >= 10'd3))
                      | (position == step_index - 10'd3));
  always_comb assert (!((state == PASSES) & count_valid & (step_index < 10'd3))
                      | (position == pass_last + step_index - 10'd2));

  // Empty the feed in the first three cycles of the drain
  always_comb assert (!drain_run
                      | ((delay_valid[0] == held[28]) & (delay_valid[1] == (held[28] | held[29]))
                         & (count_valid == (held[28] | held[29] | held[30]))
                         & (!delay_valid[0] | !delay_first[0]) & (!delay_valid[1] | !delay_first[1])));
  always_comb assert (!(drain_run & count_valid)
                      | (position == pass_last - (held[28] ? 10'd2 : held[29] ? 10'd1 : 10'd0)));
  always_comb assert ((state == PASSES) | drain_run | ((delay_valid == 2'd0) & !count_valid));

  // Keep a mark in every run of the drain
  always_comb assert (!drain_run | (|drain_marks));

  // Pair each mark with its active flag
  // The mark is set at position snap_span - 1, which is inside the span.
  always_comb assert ((flag_last & ~flag_active) == 3'd0);
  always_comb assert (!reference_last | reference_active);
  always_comb assert ((lane_last & ~lane_active) == 32'd0);
  always_comb assert ((boundary_last & ~boundary_active) == 3'd0);

  // Shift the mark through the feed and the lane chain
  always_comb assert (flag_last == held[2:0]);
  always_comb assert (reference_last == held[3]);

  for (genvar k = 0; k < 32; k++) begin : gen_lane
    always_comb assert (lane_last[k] == held[lane_age(k)]);
    always_comb assert (lane_done[k] == held[lane_age(k) + 1]);
  end

  for (genvar b = 0; b < 3; b++) begin : gen_boundary
    always_comb assert (boundary_last[b] == held[lane_age(8 * b + 8) - 1]);
  end

  // Gather one lane a cycle
  // The two marks in flight are at least 39 cycles apart, so no group sees two finished lanes at once.
  for (genvar g = 0; g < 4; g++) begin : gen_group
    logic expected;
    always_comb begin
      expected = 1'b0;
      for (int k = 8 * g; k < 8 * g + 8; k++) expected = expected | held[lane_age(k) + 2];
    end
    always_comb assert (group_valid[g] == expected);
  end

  for (genvar stage = 3; stage <= 7; stage++) begin : gen_stage
    logic expected;
    always_comb begin
      expected = 1'b0;
      for (int k = 0; k < 32; k++) expected = expected | held[lane_age(k) + stage];
    end
    if (stage == 3) begin : gen_drain
      always_comb assert (drain_valid == expected);
    end else if (stage == 4) begin : gen_part
      always_comb assert (part_valid == expected);
    end else if (stage == 5) begin : gen_square
      always_comb assert (square_valid == expected);
    end else if (stage == 6) begin : gen_total
      always_comb assert (total_valid == expected);
    end else begin : gen_power
      always_comb assert (power_valid == expected);
    end
  end

  // Count the bins of the pass that drains
  // The previous pass drains until age 45, and the current pass reaches the power unit only at age 11.
  logic previous_draining;
  logic current_counting;
  assign previous_draining = (state == PASSES) & (|held[45:28]);
  assign current_counting = (state == PASSES) & (|held[27:0]);

  for (genvar age = 0; age < AGES; age++) begin : gen_bin
    if (age <= 27) begin : gen_current
      always_comb assert (!(held[age] & !previous_draining)
                          | (bin == {pass_base[11:5], 5'(drained(age))}));
    end else if (age <= 45) begin : gen_draining
      always_comb assert (!((state == PASSES) & held[age])
                          | (bin == {pass_base[11:5] - 7'd1, 5'(drained(age))}));
      always_comb assert (!((state == DRAIN) & held[age]) | (bin == {last_base[11:5], 5'(drained(age))}));
    end else begin : gen_drained
      always_comb assert (!((state == DRAIN) & held[age]) | (bin == {last_base[11:5] + 7'd1, 5'd0}));
    end
  end

  always_comb assert (!((state == PASSES) & !previous_draining & !current_counting
                        & !(first_pass & (step_index == 10'd0)))
                      | (bin == pass_base));

  // Keep the word's place while its four powers arrive
  always_comb assert (!(power_valid & (bin[1:0] != 2'd0)) | ({word_cell, word_hyp, word_index} == bin[11:2]));

  // Offer each word's four bins in the four cycles after its last power
  logic [AGES-1:0] offer_ages;
  for (genvar age = 0; age < AGES; age++) begin : gen_offer
    if (offer_word(age) >= 0) begin : gen_valid
      logic [6:0] pass_number;
      assign offer_ages[age] = held[age];
      assign pass_number = (age <= 27) ? pass_base[11:5]
                         : (state == PASSES) ? pass_base[11:5] - 7'd1 : last_base[11:5];
      always_comb assert (!held[age]
                          | ((offer_pending == 4'b1111 >> offer_slot(age))
                             & (offer_offset[1:0] == 2'(offer_slot(age)))
                             & ({offer_cell, offer_hyp, offer_offset[6:2]}
                                == {pass_number, 3'(offer_word(age))})));
    end else begin : gen_none
      assign offer_ages[age] = 1'b0;
    end
  end

  always_comb assert ((|offer_ages) | (offer_pending == 4'd0));

endmodule

bind update_unit last_offer_check u_last_offer_check (
  .state            (u_seq.state),
  .step_valid       (u_seq.step_valid),
  .step_first       (u_seq.step_first),
  .step_index       (u_seq.step_index),
  .step_base        (u_seq.step_base),
  .step_hyp         (u_seq.step_hyp),
  .step_cell        (u_seq.step_cell),
  .pass_last        (u_seq.pass_last),
  .snap_span        (u_seq.snap_span),
  .snap_skip        (u_seq.snap_skip),
  .capture_count    (u_seq.capture_count),
  .capture_last     (u_seq.capture_last),
  .update_start     (u_seq.update_start),
  .finish           (u_seq.finish),
  .delay_valid      (u_ref.delay_valid),
  .delay_first      (u_ref.delay_first),
  .count_valid      (u_ref.count_valid),
  .position         (u_ref.position),
  .last_position    (u_ref.last_position),
  .flag_last        (u_ref.flag_last),
  .flag_active      (u_ref.flag_active),
  .reference_last   (u_ref.reference_last),
  .reference_active (u_ref.reference_active),
  .lane_last        ({u_lanes.gen_lane[31].last, u_lanes.chain_last}),
  .lane_active      ({u_lanes.gen_lane[31].active, u_lanes.chain_active}),
  .boundary_last    ({u_lanes.gen_lane[24].feed_last, u_lanes.gen_lane[16].feed_last,
                      u_lanes.gen_lane[8].feed_last}),
  .boundary_active  ({u_lanes.gen_lane[24].feed_active, u_lanes.gen_lane[16].feed_active,
                      u_lanes.gen_lane[8].feed_active}),
  .lane_done        (u_lanes.lane_done),
  .group_valid      (u_lanes.group_valid),
  .drain_valid      (u_lanes.drain_valid),
  .part_valid       (u_power.part_valid),
  .square_valid     (u_power.square_valid),
  .total_valid      (u_power.total_valid),
  .power_valid      (u_power.power_valid),
  .bin              (u_power.bin),
  .word_cell        (u_map.word_cell),
  .word_hyp         (u_map.word_hyp),
  .word_index       (u_map.word_index),
  .offer_pending    (u_map.offer_pending),
  .offer_valid      (u_map.offer_valid),
  .offer_cell       (u_map.offer_cell),
  .offer_hyp        (u_map.offer_hyp),
  .offer_offset     (u_map.offer_offset)
);
