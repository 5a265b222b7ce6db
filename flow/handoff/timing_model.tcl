# Timing abstract of rdp_top at one corner, from the flat netlists and SPEFs of both levels, in sta
# With several corners loaded, the fast abstract would get the slow corner's delays, so every
# corner has a session of its own.

set repo [pwd]
fconfigure stdout -buffering line
set corner $::env(HANDOFF_CORNER)
set views {SS slow TT typical FF fast}
if {![dict exists $views $corner]} {
  error "timing_model: HANDOFF_CORNER must be SS, TT or FF"
}
set view [dict get $views $corner]
set work $::env(HANDOFF_WORK)

# Flat design in mode func
# The SDC's driving cell is left out, because write_timing_model would count its delay into every
# input arc, and the chip's own cells drive these pins.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::env(FLAT_STEP) load
set ::env(FLAT_CORNER) $corner
set ::env(FLAT_MODE) func
set ::env(FLAT_TOP) $work/rdp_top
set ::env(FLAT_PC) $work/rdp_pc
source $repo/scripts/flat_timing.tcl
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
suppress_msg 1010

# Port slacks of the flat design, which the abstract is compared against
source $repo/flow/handoff/port_slack.tcl
write_port_slacks $work/ports_flat_$corner.tsv
report_wns -max
report_wns -min

# Constraints and reference arrivals for the abstract's read-back
# The core-side budgets count from a reference register's clock pin. Its clock arrival at this
# corner goes into the read-back's wrapper constraints, since the abstract has no such pin.
write_sdc -no_timestamp -digits 4 $work/ports_flat_$corner.sdc
set channel [open $work/ports_flat_$corner.sdc]
set text [read $channel]
close $channel
set references [open $work/references_$corner.tsv w]
foreach name [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $text]] {
  regexp {\{([^\}]*)\}} $name -> name
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "timing_model: reference pin $name not found"
  }
  puts $references [join [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
}
close $references

# Abstract
# write_timing_model leaves the derates out of its arcs and gives each output the delay of its
# slowest path. The read-back in flow/handoff/abstract_check.tcl states what that costs against
# the flat timing.
write_timing_model -library_name rdp_top_$view -cell_name rdp_top $::env(HANDOFF_LIBRARY)
puts "timing_model: rdp_top at $corner written to $::env(HANDOFF_LIBRARY)"
