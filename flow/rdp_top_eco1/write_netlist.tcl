# Netlist of a database or of a synthesized netlist, in OpenROAD's Verilog, for the ECO's planner
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
write_verilog $::env(ECO_NETLIST)
