# Hold ECO by threshold-voltage swaps on the routed partition: mode shift at FF (flow/rdp_pc/vt_eco.tcl)
set ::env(PC_ECO_MODE) shift
set ::env(PC_CORNER) FF
source $::env(REPO_ROOT)/flow/rdp_pc/vt_eco.tcl
