// R3: FIFO write side. A valid burst is written when the FIFO has room, and otherwise dropped and
// counted in a saturating lost count that rides in the next written entry. When no burst comes
// and bursts were lost, an entry without data carries the count at once. Full is decoded straight
// from the second synchronizer flop of the read pointer, because one more register in the loop
// would drop bursts at the 16:17 clock ratio.

module rdp_pc_fifo_write
  import rdp_pc_pkg::*;
(
  input  logic       rck_clock,
  input  logic       rck_run,
  input  logic       decoded_valid,
  input  logic [7:0] decoded_parity_error,
  input  logic [3:0] read_code,
  output logic       write_enable,
  output logic [2:0] write_index,
  output logic       write_has_data,
  output logic [5:0] write_lost,
  output logic       write_parity_error,
  output logic [3:0] write_code
);

  logic       write_lap;
  logic [3:0] read_code_sync;
  logic       full;
  logic [5:0] lost_count;

  // Read pointer synchronizer
  rdp_sync2 #(
    .WIDTH(4),
    .RESET_VALUE(fifo_code(1'b0, 3'd0))
  ) u_read_code_sync (
    .clock(rck_clock),
    .reset_n(rck_run),
    .data_in(read_code),
    .data_out(read_code_sync)
  );

  assign full = read_code_sync == fifo_code(~write_lap, write_index);

  // Entry fields
  assign write_enable = ~full & (decoded_valid | (lost_count != '0));
  assign write_has_data = decoded_valid;
  assign write_lost = lost_count;
  assign write_parity_error = decoded_valid & (|decoded_parity_error);

  // Write pointer
  always_ff @(posedge rck_clock) begin
    if (!rck_run) begin
      write_lap <= 1'b0;
      write_index <= '0;
      write_code <= fifo_code(1'b0, 3'd0);
    end else if (write_enable) begin
      if (write_index == 3'(FIFO_DEPTH - 1)) begin
        write_lap <= ~write_lap;
        write_index <= '0;
        write_code <= fifo_code(~write_lap, 3'd0);
      end else begin
        write_index <= write_index + 3'd1;
        write_code <= fifo_code(write_lap, write_index + 3'd1);
      end
    end
  end

  // Lost count
  always_ff @(posedge rck_clock) begin
    if (!rck_run) begin
      lost_count <= '0;
    end else if (write_enable) begin
      lost_count <= '0;
    end else if (decoded_valid && lost_count != '1) begin
      lost_count <= lost_count + 6'd1;
    end
  end

endmodule
