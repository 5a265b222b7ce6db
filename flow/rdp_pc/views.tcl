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
set view $::env(PC_VIEWS)/rdp_pc_$view_corner.lib
write_timing_model -library_name rdp_pc_$view_corner -cell_name rdp_pc $view.raw
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PC_VIEWS)/rdp_pc.lef
}

# Derated setup and hold
# write_timing_model times the model without the SDC's derates. The top derates the model's
# delay arcs, but never its setup and hold arcs, so each check value is raised here by the
# shift that the derates give the required time at its port in this session.
set stream [open $view.raw]
set lines [split [read $stream] "\n"]
close $stream

set checks {}
set check ""
set index 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
  } elseif {[regexp {timing_type : (setup|hold|recovery|removal)_} $line -> type]} {
    set side [expr {$type in {setup recovery} ? "max" : "min"}]
  } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
    set check [list $pin $clock $side $edge]
  } elseif {$check ne "" && [string match {*values(*} $line]} {
    dict set checks $index $check
    set check ""
  }
  incr index
}

proc view_required {pin clock side edge} {
  set ends [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] \
    -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    error "views: no $side path from a $edge at $pin to $clock, which the model checks"
  }
  set end [lindex $ends 0]
  set arrival [get_property [lindex [get_property $end points] 0] arrival]
  set slack [get_property $end slack]
  return [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
}

# rck and core_clk have no common period, and every path search would repeat the warning
suppress_message STA 1010

dict for {index check} $checks {
  dict set derated $index [view_required {*}$check]
}
foreach type {cell_delay net_delay} {
  set_timing_derate -early -$type 1.0
  set_timing_derate -late -$type 1.0
}
dict for {index check} $checks {
  set later [expr {[dict get $derated $index] - [view_required {*}$check]}]
  set shift [expr {[lindex $check 2] eq "max" ? -$later : $later}]
  if {![regexp {^(\s*values\(")([-0-9.]+)("\);)$} [lindex $lines $index] -> head value tail]} {
    error "views: [lindex $check 0] has a check table where a single value was expected"
  }
  lset lines $index [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
}

set stream [open $view w]
puts -nonewline $stream [join $lines "\n"]
close $stream
file delete $view.raw
puts "views: $source at $view_corner, [dict size $checks] check values derated"
