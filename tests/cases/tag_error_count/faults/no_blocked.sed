# count busy errors of blocked pseudo-channels
s/|| (decide_busy\[lane\] && !decide_blocked\[lane\])));/|| decide_busy[lane]));/
