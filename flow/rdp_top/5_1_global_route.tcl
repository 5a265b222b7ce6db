# Global route on M2 to M7 beside the NoC bundles, and repair at its parasitics

set ::clock_tree_built 1
set ::env(PC_CORNERS) {SS FF}
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set_wire_rc -clock -layer M5
set_dont_touch [get_cells clock_*]

# Flops on trunk nets
# The tree builder leaves an odd flop on a net that drives leaf buffers; with
# eleven buffer inputs and 50 um of wire there, its clock slew read 157 ps at
# TT (limit 60). Each such flop moves to the nearest tree buffer below that
# net (not to the hung SRAM and gate buffers, which have targets of their own).
set block [ord::get_db_block]
set moved_flops 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaves {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend leaves [$iterm getInst]
    } elseif {[regexp {^(SDFH|DFF)} $master]} {
      lappend flops $iterm
    }
  }
  if {[llength $leaves] == 0 || [llength $flops] == 0} continue
  foreach clock_pin $flops {
    lassign [[$clock_pin getInst] getLocation] x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set leaf_net [[$best findITerm Y] getNet]
    if {$leaf_net eq "NULL"} continue
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    incr moved_flops
  }
}
puts "global route: $moved_flops flops moved from trunk nets to a leaf"

set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments, as in the congestion probe of the placed top. Pin access
# crowds M2 and M3, M6 is the only horizontal layer over the SRAMs, and a
# third of M7 is already blocked by the NoC.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# The tree builder gives its upper nets double spacing. With the top's
# 2,200 clock nets a trial route still overflowed after 30 rounds and began
# to drop those rules itself, so every clock net routes at the default rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "global route: $cleared nets back on the default rule"

# No -allow_congestion: a route that still overflows after 30 rounds of
# rip-up stops the flow here. Pin access is left to the detailed router,
# which works it out again anyway.
set start [clock seconds]
global_route -verbose -congestion_iterations 30 \
  -congestion_report_file $::env(TOP_BUILD)/reports/5_1_congestion.rpt
puts "global route: [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair at global-route parasitics
# Only the nets that the repair or the legalizer changed are routed again.
# Buffers stay: removing two on an SRAM write-address net took the worst
# slack from -149 to -540 ps, and the repair never won it back.
global_route -start_incremental
# Paths from the partitions are repaired against 8% late derate on the
# partitions' arcs in place of the sign-off's 5%. The views read such paths
# about 10 ps better than flat timing does (record 19: u_pc3 burst_valid to
# g_intake[3].u_slot_fifo.head[8], +7.4 ps through the view, -2.7 ps flat),
# and 3% of the 430 ps from the partition's clock pin to that output is 13 ps.
# Only the setup repair sees it: the sign-off's 5% is set back after it.
set_timing_derate -late -cell_delay 1.08 [get_cells {u_pc0 u_pc1 u_pc2 u_pc3}]
set_max_fanout 24 [current_design]
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose
set_timing_derate -late -cell_delay 1.05 [get_cells {u_pc0 u_pc1 u_pc2 u_pc3}]
# Hold is repaired to 12 ps here: a scan hop repaired to 8 ps came out at
# +0.7 ps at FF after detailed routing (record 19, order-queue window[22] to
# a read-port skid register's SI), and the routed Vt ECO had nothing left to
# slow on 18 such endpoints under its 7 ps.
repair_timing -hold -hold_margin 12 -max_buffer_percent 2 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/5_1_congestion_repair.rpt

# Antennas
# The kit's LEFs give no antenna rule and no diode cell, so there is nothing
# for repair_antennas to insert. The check still runs, to show that.
check_antennas -report_file $::env(TOP_BUILD)/reports/5_1_antennas.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(TOP_OUTPUT)
