// Clock gate and SRAM activity
`ifndef ACTIVITY_SVH
`define ACTIVITY_SVH

// The monitors sit in the cell and SRAM models, which stand in the RTL and in a netlist alike: the
// instances keep their names there, but the RTL's own signals are gone. The testbench sets quiet and reads
// the counts.
package activity;

  int    gates = 0;
  int    memories = 0;
  int    port_gates = 0;
  int    faults = 0;
  bit    quiet = 1'b0;
  bit    port_counting = 1'b0;
  int    port_openings = 0;
  string port_last = "";

  function automatic string instance_name(input string path);
    string name;
    int    start;
    name = "";
    foreach (path[index]) begin
      if (path[index] != "\\" && path[index] != " ") begin
        name = {name, path.substr(index, index)};
      end
    end
    start = 0;
    for (int index = 0; index + 4 <= name.len(); index++) begin
      if (name.substr(index, index + 3) == "dut.") begin
        start = index + 4;
        break;
      end
    end
    return name.substr(start, name.len() - 1);
  endfunction

  function automatic void fault(input string text);
    faults++;
    if (faults <= 12) begin
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void gate_opened(input string name, input bit port_access);
    if (quiet) begin
      fault($sformatf("clock gate %s opened while the tracker is idle", name));
    end
    if (port_access && port_counting) begin
      port_openings++;
      port_last = name;
    end
  endfunction

  function automatic void memory_enabled(input string name);
    if (quiet) begin
      fault($sformatf("chip enable of %s high while the tracker is idle", name));
    end
  endfunction

endpackage

`endif
