# ECO 1, last hold stage, second session: func at SS, extracted. The candidates of the first
# session (e1_3_hold_pick.tcl) are tried in its order, each swapped to RVT and kept only if the
# slew at every pin of its output net stays under 290 ps (the limit is 320) and the setup slack
# through its output, and for a register at each of its inputs, stays at 25 ps or more (the
# ECO's goal is 15 ps); otherwise it goes back and the endpoint's next candidate is tried. An
# endpoint takes one candidate at most. The kept swaps go to the hold sessions after it
# (e1_3_hold_ff.tcl).

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(PC_CORNER) SS
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set ::scan_enable_free 0
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef [file rootname $::env(TOP_OUTPUT)]_check.spef
write_spef $spef
read_spef $spef
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
source $::env(REPO_ROOT)/flow/rdp_top_eco1/e1_3_common.tcl

set slew_limit 290.0
set setup_floor 25.0
proc eco1_output {name} {
  return [lindex [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] 0]
}
proc eco1_worst_slew {pin} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    set slew [get_property $load slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set kept {}
set served {}
foreach line [eco1_read_lines [file rootname $::env(TOP_OUTPUT)].candidates] {
  lassign $line end kind name to
  if {[dict exists $served $end]} {
    continue
  }
  set cell [get_cells $name]
  set from [get_property $cell ref_name]
  replace_cell $cell $to
  set pin [eco1_output $name]
  set slew [eco1_worst_slew $pin]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || ![string is double -strict $setup]} {
    set setup 1e6
  }
  if {$kind eq "register"} {
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set input_setup [get_property $input slack_max]
      if {[string is double -strict $input_setup] && $input_setup < $setup} {
        set setup $input_setup
      }
    }
  }
  if {$slew < $slew_limit && $setup >= $setup_floor} {
    lappend kept [list $name $to $kind]
    dict set served $end 1
    puts [format "e1_3 check: %s %s to %s kept for %s (slew %.1f ps, setup %.1f ps at SS)" $kind $name $to $end $slew $setup]
  } else {
    replace_cell $cell $from
    puts [format "e1_3 check: %s %s back to %s (slew %.1f ps, setup %.1f ps at SS)" $kind $name $from $slew $setup]
  }
}
sta::find_requireds
report_worst_slack -max
set file [open [file rootname $::env(TOP_OUTPUT)].swaps w]
foreach entry $kept {
  puts $file $entry
}
close $file
puts "e1_3 check: [llength $kept] swaps kept"
