# Hold repair of the scan hops in the shift mode, at SS and FF
# The functional repair leaves hops from a flop's QN straight to the next SI
# with a few ps of hold, and routing took 8 of them to -5.5 ps at FF (record
# 16), where no cell on the hop has a slower twin for the routed ECO. So the
# hops get their hold buffers here, before routing, with the margin below.

set ::clock_tree_built 1
set ::env(PC_CORNERS) {SS FF}
set ::env(SIGNOFF_MODE) shift
set ::env(KIT_UNGATED_DIR) [file join [file dirname $::env(TOP_OUTPUT)] kit_ungated]
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set_wire_rc -clock -layer M5
set_dont_touch [get_cells clock_*]

estimate_parasitics -placement
report_worst_slack -min

# Only the scan hops are repaired here. The functional data pins were
# repaired in 4_2_repair with its own margin, and in shift they see the same
# tree, so this session leaves their hold to that stage.
set data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"]
# Paths from input ports keep their shift budgets at scan_clk, which the functional repair never
# sees: a clean build left a tag input 0.02 ps short of hold in shift at FF
set_false_path -hold -from [all_registers -clock_pins] -to $data_pins
set_false_path -hold -through [get_pins -of_objects [get_cells -filter "ref_name == rdp_pc || ref_name == fakeregfile_128x64"] -filter "direction == output"] -to $data_pins
puts "shift hold: [llength $data_pins] data pins left to the functional repair"

# No hold buffer goes on a net of a functional path with under 50 ps of setup
# at SS, as 4_2_repair found them: this session cannot see that setup.
set stream [open $::env(TOP_BUILD)/4_2_setup_nets.txt]
set setup_nets [get_nets [split [string trim [read $stream]] "\n"]]
close $stream
set_dont_touch $setup_nets
puts "shift hold: [llength $setup_nets] nets of setup-critical functional paths left alone"

unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 12 -max_buffer_percent 5 -verbose

# Paths from input ports, a second pass to 25 ps. Repaired to 12 ps here,
# the read port's status registers behind rd1_ready came out at -3.4 ps at FF
# in shift after routing (rd_poison[0], rd_valid[1]; trial of commit
# f00d073), with 229 ps of functional setup at SS on the same paths.
set_false_path -hold -from [all_registers -clock_pins]
set_false_path -hold -through [get_pins -of_objects [get_cells -filter "ref_name == rdp_pc || ref_name == fakeregfile_128x64"] -filter "direction == output"]
repair_timing -hold -hold_margin 25 -max_buffer_percent 2 -verbose
unset_dont_touch $setup_nets

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_tns

write_db $::env(TOP_OUTPUT)
