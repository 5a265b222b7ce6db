# Hold ECO by threshold-voltage swaps on the routed partition: mode func at SS (flow/rdp_pc/vt_eco.tcl)
set ::env(PC_ECO_MODE) func
set ::env(PC_CORNER) SS
source $::env(REPO_ROOT)/flow/rdp_pc/vt_eco.tcl
