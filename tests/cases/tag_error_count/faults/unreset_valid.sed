# count with a valid copy that the reset does not clear
s/3'(decide_valid\[lane\] && (decide_position_hit\[lane\]/3'(decide_valid_held[lane] \&\& (decide_position_hit[lane]/
s/^  logic \[3:0\]      decide_blocked;$/&\n  logic [3:0]      decide_valid_held;\n\n  always_ff @(posedge clock) begin\n    decide_valid_held <= input_valid;\n  end/
