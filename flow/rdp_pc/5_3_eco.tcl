# Hold ECO on the routed partition, with parasitics extracted from its wires
# The tree repair stage meets hold on placement estimates. Extracted, a few scan-in port paths
# miss it by up to 9 ps at SS, since the trees' wires move the sinks away from the mean arrival
# that the port budgets count from. This stage repairs hold at SS and FF on the extracted
# parasitics, places the new cells, and routes again only the nets whose pins changed or moved.

set ::clock_tree_built 1
set ::env(PC_CORNERS) {SS FF}
source $::env(REPO_ROOT)/flow/common/open_stage.tcl

set keep_cells [get_cells * -filter "ref_name == HB4xp67_ASAP7_75t_L"]
set_dont_touch $keep_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $keep_cells]]

# The kit's extraction rules hold one corner; its parasitics serve both corners' libraries
set block [ord::get_db_block]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef [file rootname $::env(PC_OUTPUT)].spef
write_spef $spef
foreach corner $kit_corners {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# Cells and their places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Nets of new and moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route \
  -output_drc $::env(PC_REPORTS)/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

check_antennas -report_file $::env(PC_REPORTS)/5_3_antennas.rpt

write_db $::env(PC_OUTPUT)

# Slack after the ECO on freshly extracted parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
foreach corner $kit_corners {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
