# ECO 1's route, first step, shared by the route session (e1_2_full_route.tcl) and the shift
# session before it (e1_2_shift_hold.tcl), so that both time the same global route: every wire
# of the patched database is removed and every signal and clock net is routed globally again,
# with the release's layers and adjustments. Needs the variable block; eco1_gr_tag names the
# congestion report (full unless set).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco1 global route: wires of $destroyed nets removed"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

set start [clock seconds]
global_route -verbose -congestion_iterations 30 \
  -congestion_report_file $::env(TOP_BUILD)/reports/e1_2_[expr {[info exists eco1_gr_tag] ? $eco1_gr_tag : {full}}]_congestion.rpt
puts "eco1 global route: global route [expr {[clock seconds] - $start}] s"
