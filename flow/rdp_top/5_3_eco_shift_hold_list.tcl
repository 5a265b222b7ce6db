# Vt-swap ECO on the routed top: mode shift at FF, the cells near their hold limit, listed only (flow/rdp_top/vt_eco.tcl)
set ::env(TOP_ECO_MODE) shift
set ::env(PC_CORNER) FF
set ::env(TOP_ECO_SETUP) 0
set ::env(TOP_ECO_HOLD) 0
source $::env(REPO_ROOT)/flow/rdp_top/vt_eco.tcl
