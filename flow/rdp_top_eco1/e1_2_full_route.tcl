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

# Hold at FF from the global route's parasitics, before the detailed route. Rerouting every net
# moves the clock tree's wires too, and with them the offset between gated branches: the first
# pass of this stage lost 9 ps on a direct scan hop between two branches of a read port and
# missed hold by 1.9 ps, which the routed stages (Vt swaps only) cannot mend. Each endpoint under
# the margin whose setup at SS can spare a delay cell gets one at its pin, placed next to it with
# every other cell locked, and its nets join the global route incrementally. The session times
# func with scan_en free, so shift hops are timed too (on core_clk, whose tree below the root mux
# is the scan clock's).
set hold_margin_ps 12.0
set setup_spare_ps 60.0
set hold_cap 50
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $hold_margin_ps] {
  lappend endpoints [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set endpoints [lsort -real -index 0 $endpoints]
puts "eco1 full route: [llength $endpoints] endpoints under $hold_margin_ps ps of hold at FF"
# The placer's grid must be built before insert_buffer places a cell (else it stops on a division
# by zero): a legalisation with every cell locked builds it and moves nothing
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -start_incremental
set hold_buffers 0
set skipped 0
foreach entry $endpoints {
  lassign $entry slack pin_name
  if {$hold_buffers == $hold_cap} {
    incr skipped
    continue
  }
  set pin [sta::find_pin $pin_name]
  set inst "NULL"
  if {$pin ne "NULL" && $pin ne ""} {
    # The database escapes the brackets of an instance's name, the timer does not
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
  }
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![string match SDF* [[$inst getMaster] getName]]} {
    puts "eco1 full route: hold [format %.1f $slack] ps at $pin_name, not a register's input: left"
    incr skipped
    continue
  }
  set setup [find_timing_paths -to $pin -path_delay max -corner SS]
  if {$setup ne "" && [get_property $setup slack] < $setup_spare_ps} {
    puts "eco1 full route: hold [format %.1f $slack] ps at $pin_name, setup [format %.1f [get_property $setup slack]] ps: left"
    incr skipped
    continue
  }
  lassign [$inst getLocation] x y
  set name eco1_hold_route_$hold_buffers
  insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_L -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "eco1 full route: hold [format %.1f $slack] ps at $pin_name: $name"
  incr hold_buffers
}
if {$hold_buffers > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_hold_route_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/e1_2_hold_congestion.rpt
estimate_parasitics -global_routing
set worst [lindex [find_timing_paths -path_delay min -corner FF -group_path_count 1] 0]
puts [format "eco1 full route: %d hold buffers, %d endpoints left; worst hold at FF from the global route %s ps" \
  $hold_buffers $skipped [expr {$worst eq "" ? "(no path)" : [format %.1f [get_property $worst slack]]}]]

set start [clock seconds]
detailed_route \
  -output_drc $::env(TOP_BUILD)/reports/e1_2_full_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1
puts "eco1 full route: detailed route [expr {[clock seconds] - $start}] s"
check_antennas -report_file $::env(TOP_BUILD)/reports/e1_2_antennas.rpt
write_db $::env(TOP_OUTPUT)
