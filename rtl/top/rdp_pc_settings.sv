// Slip, repair and DBI settings of one pseudo-channel

// Seven words at 0x100 + 16*PC: SLIP_n (n = 0..5, lanes 8n..8n+7 in 4-bit fields, of which the
// low SLIP_WIDTH bits are kept) and LANE_CTRL. The registers drive the partition directly, and
// any write raises cfg_update for one cycle after the new value is in place.

module rdp_pc_settings #(
  parameter logic [1:0] PC = 2'd0,
  parameter int SLIP_WIDTH = 3
) (
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       scan_enable,

  input  logic                       access_valid,
  input  logic                       access_write,
  input  logic [9:0]                 access_address,
  input  logic [31:0]                access_data,
  output logic [31:0]                read_data,

  output logic [42*SLIP_WIDTH-1:0]   cfg_slip,
  output logic                       cfg_repair_en,
  output logic [5:0]                 cfg_repair_lane,
  output logic                       cfg_dbi_en,
  output logic                       cfg_update
);

  localparam int LANES = 42;
  localparam int SLIP_WORDS = 6;

  logic       selected;
  logic [3:0] offset;
  logic       write_hit;

  assign selected = access_address[9:4] == {4'b0100, PC};
  assign offset = access_address[3:0];
  assign write_hit = access_valid & access_write & selected;

  // Slip words
  for (genvar word = 0; word < SLIP_WORDS; word++) begin : g_slip
    localparam int FIRST = 8 * word;
    localparam int COUNT = (LANES - FIRST) < 8 ? (LANES - FIRST) : 8;

    logic                             word_clock;
    logic [COUNT-1:0][SLIP_WIDTH-1:0] field;

    rdp_clock_gate u_gate (
      .clock(clock),
      .enable((write_hit && offset == 4'(word)) || !reset_n),
      .test_enable(scan_enable),
      .gated_clock(word_clock)
    );

    always_ff @(posedge word_clock) begin
      for (int lane = 0; lane < COUNT; lane++) begin
        if (!reset_n) begin
          field[lane] <= '0;
        end else begin
          field[lane] <= access_data[4*lane +: SLIP_WIDTH];
        end
      end
    end

    assign cfg_slip[SLIP_WIDTH*FIRST +: SLIP_WIDTH*COUNT] = field;
  end

  // Lane control
  logic control_clock;

  rdp_clock_gate u_control_gate (
    .clock(clock),
    .enable((write_hit && offset == 4'd6) || !reset_n),
    .test_enable(scan_enable),
    .gated_clock(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!reset_n) begin
      cfg_dbi_en <= 1'b0;
      cfg_repair_en <= 1'b0;
      cfg_repair_lane <= '0;
    end else begin
      cfg_dbi_en <= access_data[0];
      cfg_repair_en <= access_data[8];
      cfg_repair_lane <= access_data[21:16];
    end
  end

  // Update pulse
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cfg_update <= 1'b0;
    end else begin
      cfg_update <= write_hit && offset <= 4'd6;
    end
  end

  // Read back
  always_comb begin
    read_data = '0;
    if (selected) begin
      for (int word = 0; word < SLIP_WORDS; word++) begin
        if (offset == 4'(word)) begin
          for (int lane = 0; lane < 8; lane++) begin
            if (8 * word + lane < LANES) begin
              read_data[4*lane +: SLIP_WIDTH] = cfg_slip[SLIP_WIDTH*(8*word+lane) +: SLIP_WIDTH];
            end
          end
        end
      end
      if (offset == 4'd6) begin
        read_data[0] = cfg_dbi_en;
        read_data[8] = cfg_repair_en;
        read_data[21:16] = cfg_repair_lane;
      end
    end
  end

endmodule
