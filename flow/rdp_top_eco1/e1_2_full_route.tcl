# Last recovery of the ECO's route: every signal and clock net of the patched database is routed
# again from a new global route, with the release's layers and adjustments
set ::clock_tree_built 1
set ::env(PC_CORNERS) {SS FF}
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set block [ord::get_db_block]

source $::env(REPO_ROOT)/flow/rdp_top_eco1/e1_2_global_route.tcl

# Hold at FF from the global route's parasitics, before the detailed route. Rerouting every net
# moves the clock tree's wires too, and with them the offset between gated branches: the first
# pass of this stage lost 9 ps on a direct scan hop between two branches of a read port and
# missed hold by 1.9 ps, which the routed stages (Vt swaps only) cannot mend. Each endpoint under
# the margin whose setup at SS can spare a delay cell gets one at its pin, placed next to it with
# every other cell locked, and its nets join the global route incrementally. The session times
# func with scan_en free, so shift hops are timed too (on core_clk, whose tree below the root mux
# is the scan clock's). The scan-in hops, which shift reads lower than func, come timed in shift
# from the session before (e1_2_shift_hold.tcl) and get a cell each under their own cap.
set hold_margin_ps 12.0
set setup_spare_ps 60.0
set hold_cap 50
set shift_hold_cap 8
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
# One delay cell at a register's input, placed at the register; returns 1 if it was added
set hold_buffers 0
set skipped 0
set held_pins {}
proc eco1_hold_cell {slack pin_name} {
  global block dbu setup_spare_ps hold_buffers skipped held_pins
  set pin [sta::find_pin $pin_name]
  set inst "NULL"
  if {$pin ne "NULL" && $pin ne ""} {
    # The database escapes the brackets of an instance's name, the timer does not
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
  }
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![string match SDF* [[$inst getMaster] getName]]} {
    puts "eco1 full route: hold [format %.1f $slack] ps at $pin_name, not a register's input: left"
    incr skipped
    return 0
  }
  set setup [find_timing_paths -to $pin -path_delay max -corner SS]
  if {$setup ne "" && [get_property $setup slack] < $setup_spare_ps} {
    puts "eco1 full route: hold [format %.1f $slack] ps at $pin_name, setup [format %.1f [get_property $setup slack]] ps: left"
    incr skipped
    return 0
  }
  lassign [$inst getLocation] x y
  set name eco1_hold_route_$hold_buffers
  insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_L -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "eco1 full route: hold [format %.1f $slack] ps at $pin_name: $name"
  incr hold_buffers
  dict set held_pins $pin_name $name
  return 1
}
foreach entry $endpoints {
  lassign $entry slack pin_name
  if {$hold_buffers == $hold_cap} {
    incr skipped
    continue
  }
  eco1_hold_cell $slack $pin_name
}
# The scan-in hops that the shift session found under its margin (e1_2_shift_hold.tcl), timed
# there in shift; those that got a cell above are not given a second
set func_buffers $hold_buffers
set stream [open [file rootname $::env(TOP_OUTPUT)]_shift_hold.txt]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line slack pin_name start
  if {[dict exists $held_pins $pin_name]} {
    puts "eco1 full route: shift hold [format %.1f $slack] ps at $pin_name from $start: has [dict get $held_pins $pin_name]"
    continue
  }
  if {$hold_buffers - $func_buffers == $shift_hold_cap} {
    puts "eco1 full route: shift hold [format %.1f $slack] ps at $pin_name from $start: over the cap, left"
    incr skipped
    continue
  }
  puts "eco1 full route: shift hold [format %.1f $slack] ps at $pin_name from $start"
  eco1_hold_cell $slack $pin_name
}
close $stream
puts "eco1 full route: [expr {$hold_buffers - $func_buffers}] delay cells on scan-in hops in shift"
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
