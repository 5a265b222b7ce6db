# ECO 1, last hold stage, second session: func at SS, extracted. Each candidate of the first
# session is swapped to RVT and kept only if the slew at every pin of its output net stays under
# 290 ps (the limit is 320) and the setup slack through its output stays at 25 ps or more (the
# ECO's goal is 15 ps); otherwise it goes back. A register's swap must also leave 25 ps of setup
# at each of its inputs. The kept swaps go to the FF session (e1_3_hold_ff.tcl).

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
set registers {}
set stream [open [file rootname $::env(TOP_OUTPUT)].registers]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] ne ""} {
    dict set registers [lindex $line 0] 1
  }
}
close $stream
set kept {}
set stream [open [file rootname $::env(TOP_OUTPUT)].candidates]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line name to
  set cell [get_cells $name]
  set from [get_property $cell ref_name]
  replace_cell $cell $to
  set pin [eco1_output $name]
  set slew [eco1_worst_slew $pin]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || ![string is double -strict $setup]} {
    set setup 1e6
  }
  if {[dict exists $registers $name]} {
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set input_setup [get_property $input slack_max]
      if {[string is double -strict $input_setup] && $input_setup < $setup} {
        set setup $input_setup
      }
    }
  }
  if {$slew < $slew_limit && $setup >= $setup_floor} {
    dict set kept $name $to
    puts [format "e1_3 check: %s to %s kept (slew %.1f ps, setup %.1f ps at SS)" $name $to $slew $setup]
  } else {
    replace_cell $cell $from
    puts [format "e1_3 check: %s back to %s (slew %.1f ps, setup %.1f ps at SS)" $name $from $slew $setup]
  }
}
close $stream
sta::find_requireds
report_worst_slack -max
set file [open [file rootname $::env(TOP_OUTPUT)].swaps w]
dict for {name master} $kept {
  puts $file "$name $master"
}
close $file
puts "e1_3 check: [dict size $kept] swaps kept"
