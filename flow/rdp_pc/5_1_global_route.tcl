# Global route on M2 to M6

set ::clock_tree_built 1
source $::env(REPO_ROOT)/flow/common/open_stage.tcl

# A quarter of each layer's tracks is held back for the detailed router, as in the platform
set_global_routing_layer_adjustment M2-M6 0.25

pin_access
global_route -verbose \
  -congestion_report_file $::env(PC_REPORTS)/5_1_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(PC_OUTPUT)
