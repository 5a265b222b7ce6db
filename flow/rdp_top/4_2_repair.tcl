# Timing repair on the built tree, setup at SS and hold at SS and FF in one session
# The SDC is read again with the tree in place, so that clocks are propagated
# and the port budgets count from the tree's mean arrival.

set ::clock_tree_built 1
set ::env(PC_CORNERS) {SS FF}
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set_wire_rc -clock -layer M5

# The clock buffers that 4_1 added after the tree keep their cells
set_dont_touch [get_cells clock_*]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup first, then hold at both corners. The partitions' views leave their
# own paths out, and flat timing reads hold inside a partition a few ps worse,
# so the top keeps a margin of 10 ps on hold, for 5 ps at sign-off. Setup is repaired to 25 ps:
# at global-route parasitics the same database read 150 ps worse than here
# (record 11), mostly on the slot FIFOs' read-pointer fanout and the wires to
# the SRAM address pins, and repair there is slow at this size.
# Slew and capacitance keep a margin, since at extraction long nets behind
# small drivers came out up to 60 ps over the 320 ps limit (record 13), and
# at 20% three pins still came out at 322.9 ps in a clean build.
# Paths from the partitions are repaired against 8% late derate on the
# partitions' arcs in place of the sign-off's 5%. The views read such paths
# about 10 ps better than flat timing does (record 19: u_pc3 burst_valid to
# g_intake[3].u_slot_fifo.head[8], +7.4 ps through the view, -2.7 ps flat),
# and 3% of the 430 ps from the partition's clock pin to that output is 13 ps.
# Only the setup repair sees it: the sign-off's 5% is set back after it.
set_timing_derate -late -cell_delay 1.08 [get_cells {u_pc0 u_pc1 u_pc2 u_pc3}]
set_max_fanout 24 [current_design]
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 25 -verbose
set_timing_derate -late -cell_delay 1.05 [get_cells {u_pc0 u_pc1 u_pc2 u_pc3}]
# Hold buffers: the platform bars the HB delay cells (*xp*), so hold repair took
# 2,539 BUFx2 (185 um2, 1.2% of the rows, record 17), most on scan hops. A
# delay cell gives more delay for less area, as in 4_3_shift_hold. The tag
# inputs' paths have too little setup room for a delay cell (-84.7 ps left on
# u_tag_pipeline.input_index), so a second pass mends them with BUFx2.
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose
set_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Nets on paths with under 50 ps of setup at SS, for 4_3_shift_hold. That
# session times the shift mode, whose setup budgets are wide, so its hold
# buffers on the tag inputs took tag0_ready from +4 to -34 ps of functional
# setup at placement (an HB1xp67 between tag0_valid[1] and its port buffer)
# and to -5.5 ps after the repair at global route (trial of commit c41539c).
# A net is listed when any of its load pins has under 50 ps of setup slack.
set setup_nets {}
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq "" || $slack >= 50.0} continue
  foreach net [get_nets -quiet -of_objects $pin] {
    dict set setup_nets [get_full_name $net] 1
  }
}
set stream [open $::env(TOP_BUILD)/4_2_setup_nets.txt w]
puts $stream [join [lsort [dict keys $setup_nets]] "\n"]
close $stream
puts "repair: [dict size $setup_nets] nets on paths with under 50 ps of setup at SS"

write_db $::env(TOP_OUTPUT)
