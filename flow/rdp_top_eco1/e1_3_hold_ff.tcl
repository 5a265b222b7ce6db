# ECO 1, last hold stage, third session: func at FF, extracted. Each register that the first two
# sessions kept for RVT (e1_3_hold_pick.tcl) is swapped here again and kept only if the hold at
# each of its inputs stays at the 7 ps margin or, if it was lower, where it was before the swap;
# the slower clock-to-output only adds hold after it. Logic cells pass as they are, since a slower
# cell takes no hold from its inputs. The kept swaps are written for vt_eco_apply.tcl.

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(PC_CORNER) FF
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set ::scan_enable_free 0
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef [file rootname $::env(TOP_OUTPUT)]_ff.spef
write_spef $spef
read_spef $spef
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc

set hold_margin 7.0
proc eco1_input_holds {name} {
  set holds {}
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < 1e5} {
      dict set holds [get_full_name $pin] $slack
    }
  }
  return $holds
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
set stream [open [file rootname $::env(TOP_OUTPUT)].swaps]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line name to
  if {![dict exists $registers $name]} {
    dict set kept $name $to
    continue
  }
  set cell [get_cells $name]
  set from [get_property $cell ref_name]
  set before [eco1_input_holds $name]
  replace_cell $cell $to
  set after [eco1_input_holds $name]
  set fit 1
  dict for {pin was} $before {
    if {[dict exists $after $pin] && [dict get $after $pin] < min($was, $hold_margin)} {
      set fit 0
      puts [format "e1_3 ff: %s: hold at %s %.1f ps (was %.1f)" $name $pin [dict get $after $pin] $was]
    }
  }
  if {$fit} {
    dict set kept $name $to
    puts "e1_3 ff: register $name to $to kept"
  } else {
    replace_cell $cell $from
    puts "e1_3 ff: register $name back to $from"
  }
}
close $stream
report_worst_slack -min
set file [open [file rootname $::env(TOP_OUTPUT)].swaps w]
dict for {name master} $kept {
  puts $file "$name $master"
}
close $file
puts "e1_3 ff: [dict size $kept] swaps kept"
