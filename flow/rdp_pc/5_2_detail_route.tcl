# Detailed route and antenna check

set ::clock_tree_built 1
source $::env(REPO_ROOT)/flow/common/open_stage.tcl

detailed_route \
  -output_drc $::env(PC_REPORTS)/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1

check_antennas -report_file $::env(PC_REPORTS)/5_2_antennas.rpt

write_db $::env(PC_OUTPUT)
