# ECO 1's route, shift session before the route session: the same global route as the route
# session's (e1_2_global_route.tcl), timed in shift at FF from the global route's parasitics.
# The route session times func with scan_en free, which times the shift hops between registers
# as shift does, but not the scan-in hops from the scan_in ports: their budget counts from the
# mean arrival of scan_clk in shift and of core_clk in func, and shift reads them 4.6 ps lower
# (records 22 and 24). In record 24 one of them, scan_in[40] through the release's hold cell
# hold9857 to the first flop of chain 40, went from +11.8 ps to +4.0 ps at FF when the route moved
# the clock wires at that flop, which no routed stage could mend without a new route.
# This session lists each register input under 16 ps of hold whose worst path starts at a
# scan_in port, with its slack, in e1_2_route_shift_hold.txt beside the stage's database; the route session gives each a
# delay cell, as it does in func, up to its own cap. The margin is wider than func's 12 ps, since
# the route can move such a hop by 8 ps (above) and these hops have hundreds of ps of setup.

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
set ::env(PC_CORNER) FF
set ::env(KIT_UNGATED_DIR) [file join [file dirname $::env(TOP_OUTPUT)] kit_ungated]
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set ::scan_enable_free 0
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
set block [ord::get_db_block]

set eco1_gr_tag shift
source $::env(REPO_ROOT)/flow/rdp_top_eco1/e1_2_global_route.tcl
estimate_parasitics -global_routing

set margin 16.0
set entries {}
set other 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin] {
  set start [get_property $path startpoint]
  set end [get_full_name [get_property $path endpoint]]
  if {[$start is_top_level_port] && [string match scan_in* [get_full_name $start]]} {
    lappend entries [list [get_property $path slack] $end [get_full_name $start]]
  } else {
    incr other
  }
}
set entries [lsort -real -index 0 $entries]
set file [open [file rootname $::env(TOP_OUTPUT)]_shift_hold.txt w]
foreach entry $entries {
  lassign $entry slack end start
  puts $file [format "%.2f %s %s" $slack $end $start]
  puts [format "eco1 shift hold: %.1f ps at %s from %s" $slack $end $start]
}
close $file
puts "eco1 shift hold: [llength $entries] scan-in hops under $margin ps of hold at FF in shift; $other other endpoints under it (timed in func by the route session)"
