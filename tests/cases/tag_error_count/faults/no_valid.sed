# count the decision registers of idle lanes
s/3'(decide_valid\[lane\] && (decide_position_hit\[lane\]/3'((decide_position_hit[lane]/
