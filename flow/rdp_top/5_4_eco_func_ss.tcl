# Vt-swap ECO on the routed top: mode func at SS, setup, then hold (flow/rdp_top/vt_eco.tcl)
set ::env(TOP_ECO_MODE) func
set ::env(PC_CORNER) SS
set ::env(TOP_ECO_SETUP) 1
set ::env(TOP_ECO_HOLD) 1
# Paths from a partition get 47 ps: the 15 ps setup margin of the specification (Closure
# margins) plus the 32 ps by which flat timing read such paths below this session on record 17's
# routed database (g_intake[2]'s head from burst_valid: -3.0 ps flat, +26.1 ps here).
set ::env(TOP_ECO_PARTITION_MARGIN) 47.0
# Every other path gets 20 ps: the same 15 ps plus 5 ps for the port budgets' reference register,
# which flat timing and this session pick a few ps apart (record 18's trial: 2.2 ps)
set ::env(TOP_ECO_SETUP_MARGIN) 20.0
source $::env(REPO_ROOT)/flow/rdp_top/vt_eco.tcl
