# Last recovery of the ECO's route: every signal and clock net of the patched database is routed
# again from a new global route, with the release's layers and adjustments
set ::clock_tree_built 1
set ::env(PC_CORNERS) {SS FF}
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set block [ord::get_db_block]

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco1 full route: wires of $destroyed nets removed"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

set start [clock seconds]
global_route -verbose -congestion_iterations 30 \
  -congestion_report_file $::env(TOP_BUILD)/reports/e1_2_full_congestion.rpt
puts "eco1 full route: global route [expr {[clock seconds] - $start}] s"

set start [clock seconds]
detailed_route \
  -output_drc $::env(TOP_BUILD)/reports/e1_2_full_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1
puts "eco1 full route: detailed route [expr {[clock seconds] - $start}] s"
check_antennas -report_file $::env(TOP_BUILD)/reports/e1_2_antennas.rpt
write_db $::env(TOP_OUTPUT)
