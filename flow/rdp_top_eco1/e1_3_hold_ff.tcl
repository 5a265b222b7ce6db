# ECO 1, last hold stage, hold sessions after the check (E1_3_MODE at E1_3_CORNER, extracted):
# func at FF, then shift at SS. Each register that the earlier sessions kept for RVT
# (e1_3_hold_pick.tcl, e1_3_hold_check.tcl) is swapped here again and kept only if the hold at
# each of its inputs stays at the 7 ps margin or, if it was lower, where it was before the swap;
# a slower clock-to-output only adds hold after it. Logic cells pass as they are, since a slower
# cell takes no hold from its inputs. The list of swaps is written again; the last session's is
# the one that vt_eco_apply.tcl applies.

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(E1_3_MODE)
set ::env(PC_CORNER) $::env(E1_3_CORNER)
if {$::env(E1_3_MODE) eq "shift"} {
  set ::env(KIT_UNGATED_DIR) [file join [file dirname $::env(TOP_OUTPUT)] kit_ungated]
}
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set ::scan_enable_free 0
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set tag [string tolower $::env(E1_3_MODE)_$::env(E1_3_CORNER)]
set spef [file rootname $::env(TOP_OUTPUT)]_$tag.spef
write_spef $spef
read_spef $spef
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
source $::env(REPO_ROOT)/flow/rdp_top_eco1/e1_3_common.tcl

set hold_margin 7.0
set kept {}
foreach line [eco1_read_lines [file rootname $::env(TOP_OUTPUT)].swaps] {
  lassign $line name to kind
  if {$kind ne "register"} {
    lappend kept $line
    continue
  }
  set cell [get_cells $name]
  set from [get_property $cell ref_name]
  set before [eco1_input_holds $name]
  replace_cell $cell $to
  set after [eco1_input_holds $name]
  set fit 1
  dict for {pin was} $before {
    set now [expr {[dict exists $after $pin] ? [dict get $after $pin] : 1e6}]
    puts [format "e1_3 %s: %s: hold at %s %.1f ps, was %.1f" $tag $name $pin $now $was]
    if {$now < min($was, $hold_margin)} {
      set fit 0
    }
  }
  if {$fit} {
    lappend kept $line
    puts "e1_3 $tag: register $name to $to kept"
  } else {
    replace_cell $cell $from
    puts "e1_3 $tag: register $name back to $from"
  }
}
report_worst_slack -min
set file [open [file rootname $::env(TOP_OUTPUT)].swaps w]
foreach entry $kept {
  puts $file $entry
}
close $file
puts "e1_3 $tag: [llength $kept] swaps kept"
