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
set library $::env(HANDOFF_LIBRARY)
write_timing_model -library_name rdp_top_$view -cell_name rdp_top $library.raw

# Derated checks
# write_timing_model times the model without the SDC's derates. A session that reads the
# abstract derates its clock-to-output arcs like any cell arc, but none of its check arcs, so
# each check value is raised here by the shift that the derates give the required time at its
# port.
set channel [open $library.raw]
set lines [split [read $channel] "\n"]
close $channel

set checks {}
set port_clocks {}
set check {}
set index 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set clock ""
    set side ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
  } elseif {[regexp {timing_type : (setup|hold|recovery|removal)_} $line -> type]} {
    set side [expr {$type in {setup recovery} ? "max" : "min"}]
  } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
    if {$clock eq "" || $side eq ""} {
      error "timing_model: a constraint of $port has no clock or no setup or hold type"
    }
    set check [list $port $side $edge]
    dict lappend port_clocks $port $clock
  } elseif {[llength $check] && [string match {*values(*} $line]} {
    dict set checks $index $check
    set check {}
  }
  incr index
}
if {![dict size $checks]} {
  error "timing_model: no setup or hold value in $library.raw"
}

# The required time of a port covers every path from it, so it stands for a check only while
# the model checks the port against one clock.
dict for {port clocks} $port_clocks {
  if {[llength [lsort -unique $clocks]] != 1} {
    error "timing_model: $port is checked against [join [lsort -unique $clocks] { and }]"
  }
}

# Latest data arrival at the port that meets its setup (max), earliest that meets its hold (min)
proc port_required {port side edge} {
  set pin [sta::get_port_pin [get_ports $port]]
  set arrival [get_property $pin arrival_${side}_$edge]
  set slack [get_property $pin slack_${side}_$edge]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    error "timing_model: no $side path from a $edge at $port, which the model checks"
  }
  return [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
}

set derated {}
dict for {index check} $checks {
  dict set derated $index [port_required {*}$check]
}
unset_timing_derate
set shifts {}
dict for {index check} $checks {
  set later [expr {[dict get $derated $index] - [port_required {*}$check]}]
  set shift [expr {[lindex $check 1] eq "max" ? -$later : $later}]
  if {![regexp {^(\s*values\(")([-0-9.]+)("\);)$} [lindex $lines $index] -> head value tail]} {
    error "timing_model: [lindex $check 0] has a check table where a single value was expected"
  }
  lset lines $index [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
  lappend shifts $shift
}

set channel [open $library w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file delete $library.raw
puts [format "timing_model: %d check values raised by %.1f to %.1f ps for the derates" [dict size $checks] \
  [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
puts "timing_model: rdp_top at $corner written to $library"
