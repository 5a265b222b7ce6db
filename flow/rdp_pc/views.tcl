# Abstract and timing views of the partition for the top, one corner a session
# With several corners loaded, a view would get the slow corner's clock-to-output.

set corners {slow SS typical TT fast FF}
set view_corner $::env(PC_VIEW_CORNER)
set ::env(PC_CORNER) [dict get $corners $view_corner]

set source [file rootname [file tail $::env(PC_INPUT)]]
set ::clock_tree_built [string match {[456]_*} $source]
set ::timing_view 1
source $::env(REPO_ROOT)/flow/common/open_stage.tcl

if {[string match {5_*} $source] || [string match {6_*} $source]} {
  # extract_parasitics alone leaves the timer's nets unannotated: the SPEF is written and read
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  set spef $::env(PC_VIEWS)/rdp_pc_$view_corner.spef
  file mkdir $::env(PC_VIEWS)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

file mkdir $::env(PC_VIEWS)
write_timing_model -library_name rdp_pc_$view_corner -cell_name rdp_pc \
  $::env(PC_VIEWS)/rdp_pc_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PC_VIEWS)/rdp_pc.lef
}
puts "views: $source at $view_corner"
