# Abstract and timing view of the partition for the top, one corner a session
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, which hides hold at the top. Run once per corner.

set role $::env(VIEW_ROLE)
set ::env(PC_CORNER) [dict get {slow SS typical TT fast FF} $role]
source $::env(REPO_ROOT)/flow/common/kit.tcl
read_db $::env(VIEW_INPUT)
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_pc.sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement

# The top's own cells drive the partition's inputs, so the view must not
# count the SDC's port driver into its arcs as well.
set_drive 0 [all_inputs]

write_timing_model -library_name rdp_pc_$role -cell_name rdp_pc $::env(VIEW_OUTPUT)/rdp_pc_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)/rdp_pc.lef
}
