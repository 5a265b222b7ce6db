# Timing repair on the built trees
# The SDC is read again with the trees in place, so that clocks are propagated and the port
# budgets count from the trees' mean arrival.

set ::clock_tree_built 1
# Setup is repaired at SS and hold at both SS and FF in one session
set ::env(PC_CORNERS) {SS FF}
source $::env(REPO_ROOT)/flow/common/open_stage.tcl

set keep_cells [get_cells * -filter "ref_name == HB4xp67_ASAP7_75t_L"]
set_dont_touch $keep_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $keep_cells]]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup first, then hold at both corners with 5 ps of margin; the global route stage repairs
# again on the routes' parasitics. About 1,950 scan-in pins miss hold at FF by up to 16 ps before
# repair (neighbours in a chain hang on different leaves), so hold repair may use the smallest
# delay cell, HB1xp67 (0.216 um against BUFx2's 0.27 um): with it the partition stays under 56%
# (55.7% against 56.3% with BUFx2, at 8 ps of margin; 55.4% at 5 ps).
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -max_buffer_percent 15

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(PC_OUTPUT)
