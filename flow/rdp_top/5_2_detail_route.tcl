# Detailed route up to M7, around the NoC bundles that the floorplan left as M7 obstructions

set ::clock_tree_built 1
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl

# The router takes its layers from here, M1 serving only pin access
set_routing_layers -signal M2-M7 -clock M4-M7

set start [clock seconds]
detailed_route \
  -output_drc $::env(TOP_BUILD)/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

check_antennas -report_file $::env(TOP_BUILD)/reports/5_2_antennas.rpt

write_db $::env(TOP_OUTPUT)
