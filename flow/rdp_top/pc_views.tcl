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

set view $::env(VIEW_OUTPUT)/rdp_pc_$role.lib
write_timing_model -library_name rdp_pc_$role -cell_name rdp_pc $view

# Clock tree arcs
# Before the tree is built each clock reaches its registers on one unbuffered
# net, whose delay (up to 4.6 ns at SS) is no insertion delay. A view of such
# a database gets no clock tree arcs, so that the top times the partition with
# ideal clocks, as it times its own registers before its tree.
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  dict incr sinks [[$clock_pin getNet] getName]
}
set largest [tcl::mathfunc::max 0 {*}[dict values $sinks]]
if {$largest > 200} {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![regexp {_clock_tree_path;} [join $group]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set file [open $view w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "pc_views: no clock tree ($largest registers on one clock net), clock tree arcs left out"
}

if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)/rdp_pc.lef
}
