// False twin of the dump_sending check

module dump_sending_control_check (
  input logic       advance,
  input logic       report_next,
  input logic       dump_sending,
  input logic [2:0] fifo_count
);

  // Check load_dump without the report's priority, which differs once a dump word waits behind a report beat
  always_comb assert ((advance && !report_next && dump_sending && fifo_count != 3'd0)
                      == (advance && 1'b1 && dump_sending && fifo_count != 3'd0));

endmodule

bind report dump_sending_control_check u_dump_sending_control_check (.*);
