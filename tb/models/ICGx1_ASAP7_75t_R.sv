// Integrated clock gate model
`include "tb/models/activity.svh"
`include "tb/models/gate_activity.svh"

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

  // Report each opening to the activity checks
  string name;
  bit    port_access;
  int    index;

  initial begin
    name = activity::instance_name($sformatf("%m"));
    index = gate_activity::add(name);
    port_access = name == "u_port.u_access_gate.u_cell";
    activity::gates++;
    if (port_access) begin
      activity::port_gates++;
    end
  end

  always @(posedge GCLK) begin
    activity::gate_opened(name, port_access);
    if (gate_activity::recording) begin
      gate_activity::record(index);
    end
  end

endmodule
