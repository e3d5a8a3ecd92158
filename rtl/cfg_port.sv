// Register port

module cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        clk,
  input  logic        port_reset,
  input  logic        rst,
  input  logic        scan_en,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_busy,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  // Configuration side

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        ack_held;
  logic [31:0] response_data;
  logic        accept;
  logic        complete;
  logic        capture_read;
  logic        request_clk;
  logic        response_clk;

  sync_cell u_ack_sync (
    .clk (cfg_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Forward a request only once the core's acknowledge is low, so a stale one completes nothing
  assign accept = cfg_req && !request && !ack_held && !acknowledge_seen;
  assign complete = request && acknowledge_seen;
  assign capture_read = complete && !request_write;

  // Drop the request level as soon as the acknowledge arrives
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // Hold cfg_ack until the host drops its request
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      ack_held <= 1'b0;
    end else if (complete) begin
      ack_held <= 1'b1;
    end else if (!cfg_req) begin
      ack_held <= 1'b0;
    end
  end

  assign cfg_ack = ack_held && !cfg_reset;

  // Hold the access stable for the crossing
  clock_gate u_request_gate (
    .clk         (cfg_clk),
    .enable      (accept || cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (cfg_reset) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_write <= cfg_we;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // Capture read data
  clock_gate u_response_gate (
    .clk         (cfg_clk),
    .enable      (capture_read || cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (cfg_reset) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= response_data;
    end
  end

  // Core-side half

  logic request_seen;
  logic held;
  logic issued;
  logic latch_access;
  logic finish;
  logic latch_read;
  logic access_clk;
  logic read_clk;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign latch_access = request_seen && !held && !issued && !acknowledge;
  assign finish = issued && access_done;
  assign latch_read = finish && !access_write;

  // Issue only while the core is out of reset and no dropped access is still running
  assign access_start = held && !rst && !access_busy;

  // Hold the accepted access until it is issued
  always_ff @(posedge clk) begin
    if (port_reset) begin
      held <= 1'b0;
    end else if (latch_access) begin
      held <= 1'b1;
    end else if (access_start) begin
      held <= 1'b0;
    end
  end

  // Drop an access that a core reset cut short, so the request still high latches it again
  always_ff @(posedge clk) begin
    if (port_reset) begin
      issued <= 1'b0;
    end else if (access_start) begin
      issued <= 1'b1;
    end else if (finish || rst) begin
      issued <= 1'b0;
    end
  end

  // Raise the acknowledge level when the access is done
  always_ff @(posedge clk) begin
    if (port_reset) begin
      acknowledge <= 1'b0;
    end else if (finish) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Latch the access on acceptance
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (latch_access || port_reset),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (port_reset) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else begin
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_data;
    end
  end

  // Hold read data for the crossing back
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (latch_read || port_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (port_reset) begin
      response_data <= '0;
    end else begin
      response_data <= access_read_data;
    end
  end

endmodule
