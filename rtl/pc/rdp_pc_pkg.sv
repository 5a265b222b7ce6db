// Shared constants and functions of the partition

package rdp_pc_pkg;

  // FIFO entry: {has_data, lost[5:0], parity_error, check[31:0], data[255:0]}
  localparam int ENTRY_WIDTH = 296;
  localparam int FIFO_DEPTH = 6;

  // Pointer n = 6*lap + index (0..11) is coded gray(n + 2), a cyclic code of period 12
  function automatic logic [3:0] fifo_code(input logic lap, input logic [2:0] index);
    logic [3:0] position;
    position = (lap ? 4'd8 : 4'd2) + {1'b0, index};
    return position ^ (position >> 1);
  endfunction

  // Hsiao (72,64) column of data bit i: the 3-subsets of rows 0..7 in lexicographic order,
  // then the first eight 5-subsets
  function automatic logic [7:0] hsiao_column(input int data_bit);
    int count;
    logic [7:0] column;
    count = 0;
    column = '0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          if (count == data_bit) begin
            column = 8'(1 << a) | 8'(1 << b) | 8'(1 << c);
          end
          count++;
        end
      end
    end
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          for (int d = c + 1; d < 8; d++) begin
            for (int e = d + 1; e < 8; e++) begin
              if (count == data_bit) begin
                column = 8'(1 << a) | 8'(1 << b) | 8'(1 << c) | 8'(1 << d) | 8'(1 << e);
              end
              count++;
            end
          end
        end
      end
    end
    return column;
  endfunction

  // Data bits that check row k covers
  function automatic logic [63:0] hsiao_row(input logic [2:0] row);
    logic [63:0] mask;
    logic [7:0]  column;
    for (int data_bit = 0; data_bit < 64; data_bit++) begin
      column = hsiao_column(data_bit);
      mask[data_bit] = column[row];
    end
    return mask;
  endfunction

endpackage
