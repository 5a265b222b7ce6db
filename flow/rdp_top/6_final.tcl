# Final database, DEF and netlist for the stream-out

source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl

set final [file rootname $::env(TOP_OUTPUT)]
write_db $::env(TOP_OUTPUT)
write_def $final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final.v
