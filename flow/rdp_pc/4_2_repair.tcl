# Timing repair on the built trees
# The SDC is read again with the trees in place, so that clocks are propagated and the port
# budgets count from the trees' mean arrival.

set ::clock_tree_built 1
source $::env(REPO_ROOT)/flow/common/open_stage.tcl

set keep_cells [get_cells * -filter "ref_name == HB4xp67_ASAP7_75t_L"]
set_dont_touch $keep_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $keep_cells]]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup first, then hold with 15 ps of margin. The flow times only SS, and the margin covers
# part of the shorter paths at FF.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 10

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(PC_OUTPUT)
