# Hold repair in the shift mode, after the functional repair
# In shift both trees carry scan_clk: the rck registers through the test mux, the core registers
# through their own tree. Paths between the two trees, which are asynchronous crossings in the
# functional mode, are timed in shift, and so are the scan ports against scan_clk. The flow's
# other stages time the functional mode, so this stage repairs the shift mode's hold at SS and
# FF on its own.

set ::clock_tree_built 1
set ::env(PC_CORNERS) {SS FF}
set ::env(SIGNOFF_MODE) shift

# The shift mode is timed with the clock gate's timing condition removed, as sign-off times it
# (flow/common/kit_ungated.tcl); the rest is flow/common/open_stage.tcl.
set ::env(KIT_UNGATED_DIR) [file join [file dirname $::env(PC_OUTPUT)] kit_ungated]
source $::env(REPO_ROOT)/flow/common/kit_ungated.tcl
read_db $::env(PC_INPUT)
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_pc.sdc
set_dont_use $::env(PC_DONT_USE)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

set keep_cells [get_cells * -filter "ref_name == HB4xp67_ASAP7_75t_L"]
set_dont_touch $keep_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $keep_cells]]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]
# Margin 5 ps, as in the functional repair: with the gated registers timed, a margin of 8 ps took
# 619 hold buffers for 436 endpoints (+1.4% area, worst miss -3.3 ps), which would have put the
# partition over its 56% utilization.
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(PC_OUTPUT)
