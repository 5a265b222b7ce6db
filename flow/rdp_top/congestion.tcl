# Global route of the placed top, to read overflow per layer before the tree is built

source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl

# Signals on M2 to M7 as the limits allow, the clock from M4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(TOP_BUILD)/reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
