# Final database, DEF and netlist for the stream-out

source $::env(REPO_ROOT)/flow/common/open_stage.tcl

set final [file rootname $::env(PC_OUTPUT)]
write_db $::env(PC_OUTPUT)
write_def $final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final.v
