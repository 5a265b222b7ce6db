// R1: per-lane bit slip. Each physical lane keeps the bits of its last words, shifted every rck
// cycle whether or not the word is valid, and output UI u of lane l is stream bit 8*w - s + u,
// where w is the word now in R0 and s the lane's slip. Any code of the slip field is legal, so
// the history covers 2**SLIP_WIDTH - 1 UI even when DESKEW_UI is not a power of two.

module rdp_pc_slip #(
  parameter int DESKEW_UI = 8,
  localparam int SLIP_WIDTH = $clog2(DESKEW_UI)
) (
  input  logic                     rck_clock,
  input  logic                     rck_run,
  input  logic [335:0]             captured_data,
  input  logic                     captured_valid,
  input  logic                     settings_loaded,
  input  logic [42*SLIP_WIDTH-1:0] slip,
  output logic [335:0]             slipped_data,
  output logic                     slipped_valid
);

  localparam int MAX_SLIP = 2**SLIP_WIDTH - 1;
  localparam int HISTORY_WORDS = (MAX_SLIP + 7) / 8;
  localparam int WINDOW = 8 * HISTORY_WORDS + 8;

  logic [335:0] slipped_next;

  // Lane history
  for (genvar lane = 0; lane < 42; lane++) begin : g_lane
    logic [8*HISTORY_WORDS-1:0] lane_history;
    logic [WINDOW-1:0]          window;
    logic [SLIP_WIDTH-1:0]      lane_slip;

    if (HISTORY_WORDS == 1) begin : g_one_word
      always_ff @(posedge rck_clock) begin
        lane_history <= captured_data[8*lane +: 8];
      end
    end else begin : g_words
      always_ff @(posedge rck_clock) begin
        lane_history <= {captured_data[8*lane +: 8], lane_history[8*HISTORY_WORDS-1:8]};
      end
    end

    // Slip select
    assign window = {captured_data[8*lane +: 8], lane_history};
    assign lane_slip = slip[SLIP_WIDTH*lane +: SLIP_WIDTH];
    assign slipped_next[8*lane +: 8] = 8'((window << lane_slip) >> (8 * HISTORY_WORDS));
  end

  always_ff @(posedge rck_clock) begin
    slipped_data <= slipped_next;
  end

  // Words are taken only once the settings are loaded
  always_ff @(posedge rck_clock) begin
    if (!rck_run) begin
      slipped_valid <= 1'b0;
    end else begin
      slipped_valid <= captured_valid & settings_loaded;
    end
  end

endmodule
