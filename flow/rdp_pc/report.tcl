# Timing at one corner with the sign-off derates and uncertainty, utilization and Vt split

# Parasitics from placement before and after the trees, or extracted from the routed wires.
# Clocks are propagated once the trees are built.
set parasitics $::env(PC_PARASITICS)
set ::clock_tree_built [expr {$parasitics ne "placement"}]
source $::env(REPO_ROOT)/flow/common/open_stage.tcl
if {$parasitics eq "extracted"} {
  # extract_parasitics alone leaves the timer's nets unannotated: the SPEF is written and read
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  set spef [file rootname $::env(PC_REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

sta::redirect_file_begin $::env(PC_REPORT)

sta::report_line "rdp_pc [file rootname [file tail $::env(PC_INPUT)]], corner $kit_corner, parasitics: $parasitics"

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
  report_worst $group [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 3]
}

# Worst paths into registers, leaving out the output ports
foreach clock [get_clocks *] {
  set name [get_name $clock]
  report_worst "$name reg" \
    [find_timing_paths -path_group $name -to [all_registers -data_pins] -path_delay max -group_path_count 3]
}
sta::report_line ""
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -group_path_count 1

# Area, utilization and threshold voltages
report_design_area
# Cells counted without taps, fill and decap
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

# Trees: latency and skew per clock, and the capture flops' share of the rck tree
if {$::clock_tree_built} {
  sta::report_line ""
  report_clock_latency -include_internal_latency
  report_clock_skew -setup
  report_clock_skew -hold

  # Clock arrival at each capture flop, and its data arrival less clock arrival at the
  # earliest and latest PHY launch
  foreach side {max min} {
    set clock_arrivals {}
    set offsets {}
    foreach end [find_timing_paths -from [get_ports {phy_data[*] phy_valid}] -path_delay $side \
                   -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set clock_arrival [sta::format_time [$end target_clk_delay] 3]
      lappend clock_arrivals $clock_arrival
      lappend offsets [expr {[sta::format_time [$end data_arrival_time] 3] - $clock_arrival}]
    }
    set clock_arrivals [lsort -real $clock_arrivals]
    set offsets [lsort -real $offsets]
    sta::report_line [format "capture %s: %d flops, clock arrival %.1f to %.1f ps, data less clock %.1f to %.1f ps (spread %.1f ps)" \
      $side [llength $clock_arrivals] [lindex $clock_arrivals 0] [lindex $clock_arrivals end] \
      [lindex $offsets 0] [lindex $offsets end] [expr {[lindex $offsets end] - [lindex $offsets 0]}]]
  }
}

sta::redirect_file_end
