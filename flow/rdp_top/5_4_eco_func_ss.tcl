# Vt-swap ECO on the routed top: mode func at SS, setup, then hold (flow/rdp_top/vt_eco.tcl)
set ::env(TOP_ECO_MODE) func
set ::env(PC_CORNER) SS
set ::env(TOP_ECO_SETUP) 1
set ::env(TOP_ECO_HOLD) 1
# Paths from a partition get 32 ps. On record 17's routed database flat timing read such paths
# up to 29 ps below this session (g_intake[2]'s head from burst_valid: -3.0 ps flat, +26.1 ps
# here), since the partition's view leaves its derates out.
set ::env(TOP_ECO_PARTITION_MARGIN) 32.0
# Every other path gets 5 ps: flat timing read the tag interface's worst path 2.2 ps below zero
# where this session read it at zero or more (record 18's trial)
set ::env(TOP_ECO_SETUP_MARGIN) 5.0
source $::env(REPO_ROOT)/flow/rdp_top/vt_eco.tcl
