# Vt-swap ECO on the routed top: mode shift at SS, hold (flow/rdp_top/vt_eco.tcl)
set ::env(TOP_ECO_MODE) shift
set ::env(PC_CORNER) SS
set ::env(TOP_ECO_SETUP) 0
set ::env(TOP_ECO_HOLD) 1
source $::env(REPO_ROOT)/flow/rdp_top/vt_eco.tcl
