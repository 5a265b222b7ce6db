# count one cycle early from the lookup stage
s/3'(decide_valid\[lane\] && (decide_position_hit\[lane\]/3'(input_valid[lane] \&\& (lookup_position[lane]/
s/|| (decide_busy\[lane\] && !decide_blocked\[lane\])));/|| (lookup_busy[lane] \&\& !lookup_blocked[lane])));/
