# count one cycle late through an extra register
/^    tag_error_count = '0;$/,/^  end$/ s/tag_error_count/error_sum/g
s/^  logic \[3:0\]      decide_blocked;$/&\n  logic [2:0]      error_sum;\n\n  always_ff @(posedge clock) begin\n    tag_error_count <= error_sum;\n  end/
