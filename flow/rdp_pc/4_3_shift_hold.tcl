# Hold repair in the shift mode, after the functional repair
# In shift both trees carry scan_clk: the rck registers through the test mux, the core registers
# through their own tree. Paths between the two trees, which are asynchronous crossings in the
# functional mode, are timed in shift, and so are the scan ports against scan_clk. The flow's
# other stages time the functional mode, so this stage repairs the shift mode's hold at SS and
# FF on its own.

set ::clock_tree_built 1
set ::env(PC_CORNERS) {SS FF}
set ::env(SIGNOFF_MODE) shift
source $::env(REPO_ROOT)/flow/common/open_stage.tcl

set keep_cells [get_cells * -filter "ref_name == HB4xp67_ASAP7_75t_L"]
set_dont_touch $keep_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $keep_cells]]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 8 -max_buffer_percent 5

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(PC_OUTPUT)
