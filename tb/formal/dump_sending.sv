// Dump buffer only holds words while a dump is sent

module dump_sending_check (
  input logic       advance,
  input logic       report_next,
  input logic       report_active,
  input logic       out_valid,
  input logic       post_done,
  input logic       track_done,
  input logic       dump_sending,
  input logic       dump_issuing,
  input logic       dump_req,
  input logic [9:0] dump_index,
  input logic [9:0] send_index,
  input logic [2:0] reserved,
  input logic [2:0] fifo_count
);

  // Name the sequencer's POST state by its enum value
  localparam logic [2:0] POST = 3'd5;

  logic       in_post;
  logic       busy;
  logic       pulse;
  logic [3:0] in_flight;

  assign in_post = u_seq.state == POST;
  assign busy = out_valid || report_active || dump_sending;
  assign pulse = u_seq.update_done || u_loops.step_valid || track_done;
  assign in_flight = {3'd0, u_map.dump_stage[0]} + {3'd0, u_map.dump_stage[1]} + {3'd0, u_map.dump_stage[2]};

  // Check that load_dump needs no dump_sending
  always_comb assert ((advance && !report_next && dump_sending && fifo_count != 3'd0)
                      == (advance && !report_next && 1'b1 && fifo_count != 3'd0));

  // Keep the output idle outside POST, because a report or a dump starts only on track_done
  always_comb assert (in_post || !busy);

  // Keep the end of a window a single pulse in POST
  // update_done, step_valid and track_done follow finish one cycle apart. Nothing is sent and post_done stays
  // low until track_done has passed, so a second track_done cannot come during a dump.
  always_comb assert (!pulse || (in_post && !busy && !post_done));
  always_comb assert (!(u_seq.update_done && (u_loops.step_valid || track_done)));
  always_comb assert (!(u_loops.step_valid && track_done));

  // Hold POST while anything is sent, because post_done needs the last beat taken with no report or dump left
  always_comb assert (!busy || !post_done);
  always_comb assert (!post_done || in_post);

  // Count each reserved word in the map's read pipeline or in the buffer
  // A request is made only while reserved_next is below five, so the count never wraps.
  always_comb assert ({1'b0, reserved} == {1'b0, fifo_count} + in_flight);
  always_comb assert (reserved <= 3'd5);
  always_comb assert (!dump_req || reserved <= 3'd4);

  // Keep issued minus sent equal to reserved, modulo 1024, since every grant and every load_dump moves two of them
  always_comb assert (dump_index - send_index == {7'd0, reserved});

  // Order the dump flags, with a request only while issuing and issuing only while sending
  always_comb assert (!dump_req || dump_issuing);
  always_comb assert (!dump_issuing || dump_sending);
  always_comb assert (dump_sending || (!dump_issuing && !dump_req && reserved == 3'd0));

  // Keep the read index ahead of the reserved words while issuing, so send_index cannot reach 1023 too early
  always_comb assert (!dump_issuing || dump_index >= {7'd0, reserved});

  // Hold the index at zero once all 1024 reads are issued
  // The last reserved word then leaves exactly when send_index is 1023, which ends the dump.
  always_comb assert (!dump_sending || dump_issuing || (dump_index == 10'd0 && reserved != 3'd0));

endmodule

bind report dump_sending_check u_dump_sending_check (.*);
