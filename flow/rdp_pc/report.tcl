# Placed timing at SS with the sign-off derates and uncertainty, and utilization

source $::env(REPO_ROOT)/flow/common/open_stage.tcl
estimate_parasitics -placement

sta::redirect_file_begin $::env(PC_REPORT)

sta::report_line "rdp_pc placed, corner $kit_corner, parasitics from placement"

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
set counts {L 0 SL 0 R 0}
foreach inst [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [get_property $inst ref_name] -> vt]} {
    dict incr counts $vt
  }
}
sta::report_line "cells by Vt: LVT [dict get $counts L], SLVT [dict get $counts SL], RVT [dict get $counts R]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

sta::redirect_file_end
