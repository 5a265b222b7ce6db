# Global route of the placed top, to read overflow per layer before the tree is built

source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl

# Signals on M2 to M7 as the limits allow, the clock from M4
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# Set here only, so that the placer never sees them. Pin access crowds M2 and
# M3. The crossing nets need M4 and M6, and M6 is the only horizontal layer
# over the SRAMs, so those keep more of their tracks. M7 is already a third
# blocked by the NoC.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# A route that has not converged after 30 rounds of rip-up will not, so it
# stops there and reports what is left.
set start [clock seconds]
global_route -allow_congestion -verbose -congestion_iterations 30 \
  -congestion_report_file $::env(TOP_BUILD)/reports/congestion.rpt
puts "global route: [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay max -to [get_pins -hierarchical */raddr_in*] -fields {slew cap fanout}
report_checks -path_delay max -to [get_pins -hierarchical */waddr_in*] -fields {slew cap fanout}
