// Register port: four-phase handshake on cfg_req into core_clk

// cfg_req passes a two-flop synchronizer. On its rise the held address and data are captured,
// the access is made in the next cycle, and cfg_ack rises with cfg_rdata one cycle later. cfg_ack
// falls once the synchronized cfg_req has fallen, and the port is then ready for the next access.

module rdp_config_port (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  logic request;
  logic capture;

  rdp_sync2 #(
    .WIDTH(1)
  ) u_request_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(cfg_req),
    .data_out(request)
  );

  assign capture = request & ~cfg_ack & ~access_valid;

  // Held request fields
  logic capture_clock;

  rdp_clock_gate u_capture_gate (
    .clock(clock),
    .enable(capture),
    .test_enable(scan_enable),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    access_write <= cfg_write;
    access_address <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // Handshake
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      access_valid <= capture;
      if (access_valid) begin
        cfg_ack <= 1'b1;
      end else if (!request) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Read data
  logic rdata_clock;

  rdp_clock_gate u_rdata_gate (
    .clock(clock),
    .enable(access_valid | ~reset_n),
    .test_enable(scan_enable),
    .gated_clock(rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (!reset_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= access_write ? 32'd0 : read_data;
    end
  end

endmodule
