# Timing at one corner with the sign-off derates and uncertainty, tree figures, cells and Vt split

set parasitics $::env(TOP_PARASITICS)
set ::clock_tree_built [expr {$parasitics ne "placement"}]
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
# extract_parasitics alone leaves the nets unannotated for timing (the
# partition's reports were timed without wires until its SPEF was written and
# read back), so the extracted parasitics go through a SPEF beside the report.
if {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  set spef [file rootname $::env(TOP_REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

sta::redirect_file_begin $::env(TOP_REPORT)

sta::report_line "rdp_top [file rootname [file tail $::env(TOP_INPUT)]], corner $kit_corner, parasitics: $parasitics"
sta::report_line "partition view [file tail [top_partition_lib $kit_corner]]"

# Slack per clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach side {max min} {
    set ends [find_timing_paths -path_group $name -path_delay $side -group_path_count 100000 -slack_max 0]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [$end slack]}]
    }
    set worst [find_timing_paths -path_group $name -path_delay $side]
    set slack [expr {[llength $worst] ? [sta::format_time [[lindex $worst 0] slack] 1] : "none"}]
    sta::report_line [format "%-9s %s wns %s ps, tns %s ps, %d failing endpoints" $name \
      [expr {$side eq "max" ? "setup" : "hold "}] $slack [sta::format_time $total 1] [llength $ends]]
  }
}
sta::report_line ""
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# Worst paths with their start, end and logic levels
proc report_worst {label ends} {
  foreach end $ends {
    set start [[[$end path] start_path] pin]
    set levels 0
    foreach pin [[$end path] pins] {
      if {$pin eq $start} {
        break
      }
      if {[$pin is_driver]} {
        incr levels
      }
    }
    sta::report_line [format "%-14s slack %8s ps, %2d levels, %s -> %s" $label \
      [sta::format_time [$end slack] 1] $levels [get_full_name $start] [get_full_name [$end pin]]]
  }
}
foreach group [sta::path_group_names] {
  report_worst "$group setup" [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 3]
  report_worst "$group hold" [find_timing_paths -path_group [list $group] -path_delay min -group_path_count 3]
}
sta::report_line ""
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

# Area, utilization and threshold voltages
report_design_area
# Cells counted without taps and fill
set counts {L 0 SL 0 R 0}
set placed_cells 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr placed_cells
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
    dict incr counts $vt
  }
}
sta::report_line [format "cells %d: LVT %d, SLVT %d (%.1f%%), RVT %d" $placed_cells [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $placed_cells}] [dict get $counts R]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Tree: flop arrivals, SRAM clock pins against the flops' mean, partition pins
if {$::clock_tree_built} {
  sta::report_line ""
  set flops [concat [get_cells * -filter "ref_name =~ SDFH*"] [get_cells * -filter "ref_name =~ DFF*"]]
  set arrivals {}
  foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  sta::report_line [format "core tree: %d flops, clock arrival %.1f to %.1f ps (spread %.1f), mean %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $mean]
  set slews {}
  foreach pin [get_pins -of_objects $flops -filter "name == CLK"] {
    lappend slews [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set slews [lsort -real $slews]
  sta::report_line [format "core tree: flop clock slew up to %.1f ps, %d of %d pins over 60 ps" \
    [lindex $slews end] [expr {[llength $slews] - [lsearch -real -bisect $slews 60.0] - 1}] [llength $slews]]
  foreach pin {rclk wclk} {
    set offsets {}
    foreach sram_pin [get_pins -hierarchical */$pin] {
      lappend offsets [expr {[get_property $sram_pin arrival_max_rise] - $mean}]
    }
    set offsets [lsort -real $offsets]
    sta::report_line [format "SRAM %s: %d pins, arrival less flop mean %.1f to %.1f ps" \
      $pin [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
  }
  foreach pin [get_pins u_pc*/core_clk] {
    sta::report_line [format "%s: arrival %.1f ps at the pin" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  report_clock_latency -include_internal_latency
  report_clock_skew -setup
  report_clock_skew -hold
}

sta::redirect_file_end
