# Route of the nets that the patch added or changed, on the routed database
# The global router works incrementally from the routed design; each listed net loses its old
# wires and is marked changed by reconnecting one pin, so that only these nets get new guides.
# The detailed router then routes what has no wires. Should it stop on a pin without an access
# point (DRT-1231, seen on nets that the patch did not touch), the nets it names lose their
# wires too and the route runs again, once. On the release database each such run stopped at
# another untouched pin, so a second stop ends this session with exit code 3, and e1_2_route.sh
# then routes every net again in a session of its own (e1_2_full_route.tcl).

set ::clock_tree_built 1
set ::env(PC_CORNERS) {SS FF}
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

set nets_file [file rootname $::env(TOP_INPUT)].nets
if {[info exists ::env(ECO1_NETS)]} {
  set nets_file $::env(ECO1_NETS)
}
set stream [open $nets_file]
set net_names [split [string trim [read $stream]] "\n"]
close $stream

proc eco1_unroute {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    incr count
  }
  return $count
}

set start [clock seconds]
global_route -start_incremental
puts "eco1 route: [eco1_unroute $net_names] nets unrouted"
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/e1_2_congestion.rpt
puts "eco1 route: global route [expr {[clock seconds] - $start}] s"

set attempts 0
while 1 {
  set start [clock seconds]
  set failed [catch {
    detailed_route \
      -output_drc $::env(TOP_BUILD)/reports/e1_2_route_drc.rpt \
      -drc_report_iter_step 5 \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  puts "eco1 route: detailed route [expr {[clock seconds] - $start}] s"
  if {!$failed} break
  incr attempts
  # The router names the pin in its output, not in the error (ECO1_LOG is the session's standard
  # output, which is written at once, unlike the log file)
  set stream [open $::env(ECO1_LOG)]
  set log [read $stream]
  close $stream
  set names {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  set names [lsort -unique $names]
  puts "eco1 route: detailed route stopped ($message) at pins of [llength $names] nets: $names"
  if {$attempts > 1 || [llength $names] == 0} {
    puts "eco1 route: incremental route given up after $attempts stops; every net is routed again"
    exit 3
  }
  puts "eco1 route: [eco1_unroute $names] more nets unrouted"
}
check_antennas -report_file $::env(TOP_BUILD)/reports/e1_2_antennas.rpt
write_db $::env(TOP_OUTPUT)
