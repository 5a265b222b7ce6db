# Clock skew and insertion at the registers, and the PHY capture arrival spread, in sta

set repo [pwd]
fconfigure stdout -buffering line
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(CLOCK_LEVEL)
set report $::env(CLOCK_REPORT)
set corner $::env(CLOCK_CORNER)
if {$level ni {partition block} || $report ni {skew spread} || $corner ni {SS FF}} {
  error "clock_report: CLOCK_LEVEL partition or block, CLOCK_REPORT skew or spread, CLOCK_CORNER SS or FF"
}

# Design, parasitics and the functional constraints
# Both levels are read from the netlist and SPEF that scripts/flat_timing.tcl writes from a
# routed database, so the figures come from extracted wires.
if {$level eq "block"} {
  set ::env(FLAT_STEP) load
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_MODE) func
  source $repo/scripts/flat_timing.tcl
  set source "$::env(FLAT_TOP) with $::env(FLAT_PC) under each copy"
  set estimated [expr {[file exists $::env(FLAT_TOP).estimated] || [file exists $::env(FLAT_PC).estimated]}]
} else {
  set partition $::env(FLAT_PC)
  foreach file [list $partition.v $partition.spef] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
  }
  set ::env(PC_CORNER) $corner
  unset -nocomplain ::env(PC_CORNERS)
  source $repo/flow/common/kit.tcl
  read_verilog $partition.v
  link_design rdp_pc
  read_spef $partition.spef
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $repo/flow/sdc/rdp_pc.sdc
  set source $partition
  set estimated [file exists $partition.estimated]
}

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "clock_report: expected a time unit of 1 ps, found [sta::unit_scale time] s"
}

set problems {}
if {$estimated} {
  lappend problems "parasitics are a placement estimate"
}

proc judge {ok text} {
  upvar problems problems
  if {!$ok} {
    lappend problems $text
  }
  return [expr {$ok ? "pass" : "FAIL"}]
}

proc range_text {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {abs($high - $low) < 0.05} {
    return [format "%.1f" $low]
  }
  return [format "%.1f..%.1f" $low $high]
}

# Late and early arrival of the rising edge at a pin, in ps
proc rise_arrivals {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list $late $early]
}

if {$report eq "skew"} {
  # Sinks are the clock pins of flip-flops. Clock gates and the SRAMs are no sinks of the
  # balanced tree, and the SRAMs are listed on their own below.
  # all_registers -clock ignores case analysis, so it would count the rck registers behind the
  # test mux as core_clk sinks too. The clocks that reach each pin are used instead.
  set pins_of {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    foreach clock [get_property $pin clocks] {
      dict lappend pins_of [get_name $clock] $pin
    }
  }

  proc flop_sinks {clock} {
    upvar pins_of pins_of
    set sinks {}
    if {![dict exists $pins_of $clock]} {
      return {}
    }
    foreach pin [dict get $pins_of $clock] {
      if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
      }
    }
    return $sinks
  }

  # Pins whose full name matches the pattern, or with keep 0 those whose name does not
  proc named {pins pattern {keep 1}} {
    set found {}
    foreach pin $pins {
      if {[string match $pattern [get_full_name $pin]] == $keep} {
        lappend found $pin
      }
    }
    return $found
  }

  # One row: late and early spread of a set of sinks, and the latest arrival
  proc sink_row {clock group pins skew_limit insertion_limit} {
    upvar problems problems
    if {![llength $pins]} {
      lappend problems "$clock $group: no flip-flop sinks"
      puts [format "%-9s %-7s %6d  no sinks" $clock $group 0]
      return
    }
    set lates {}
    set earlies {}
    foreach pin $pins {
      lassign [rise_arrivals $pin] late early
      lappend lates $late
      lappend earlies $early
    }
    set late_skew [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
    set early_skew [expr {[tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies]}]
    set insertion [tcl::mathfunc::max {*}$lates]
    set verdict pass
    if {$skew_limit ne "-" && max($late_skew, $early_skew) > $skew_limit} {
      set verdict FAIL
      lappend problems [format "%s %s skew %.1f ps over %s" $clock $group [expr {max($late_skew, $early_skew)}] $skew_limit]
    }
    if {$insertion_limit ne "-" && $insertion > $insertion_limit} {
      set verdict FAIL
      lappend problems [format "%s %s insertion %.1f ps over %s" $clock $group $insertion $insertion_limit]
    }
    puts [format "%-9s %-7s %6d %15s %7.1f %15s %7.1f %9.1f %7s %7s  %s" $clock $group [llength $pins] \
      [range_text $lates] $late_skew [range_text $earlies] $early_skew $insertion $skew_limit $insertion_limit $verdict]
  }

  puts "clock sinks: rdp_$level, corner $corner, mode func, $source"
  puts "arrival of the rising edge at each flip-flop's clock pin from the clock's own port, in ps"
  puts [format "%-9s %-7s %6s %15s %7s %15s %7s %9s %7s %7s  %s" clock group sinks "late" skew "early" skew \
    insertion "limit" "limit" ""]
  puts [format "%-9s %-7s %6s %15s %7s %15s %7s %9s %7s %7s" "" "" "" "" "" "" "" "" skew insert]

  if {$level eq "partition"} {
    set sinks [flop_sinks rck]
    sink_row rck all $sinks 80 350
    set sinks [flop_sinks core_clk]
    # The partition's share of the core_clk insertion is bound only by the block's 590 ps
    sink_row core_clk all $sinks 80 -
  } else {
    for {set k 0} {$k < 4} {incr k} {
      set sinks [flop_sinks rck$k]
      sink_row rck$k u_pc$k [named $sinks "u_pc$k/*"] 80 350
      set strays [named $sinks "u_pc$k/*" 0]
      if {[llength $strays]} {
        lappend problems "rck$k reaches [llength $strays] flip-flops outside u_pc$k"
      }
    }
    set sinks [flop_sinks core_clk]
    set top_sinks $sinks
    for {set k 0} {$k < 4} {incr k} {
      sink_row core_clk u_pc$k [named $sinks "u_pc$k/*"] 80 590
      set top_sinks [named $top_sinks "u_pc$k/*" 0]
    }
    sink_row core_clk top $top_sinks - 590
    sink_row core_clk block $sinks 100 590

    # SRAM clock pins against the mean flip-flop arrival. The write clocks are planned about
    # 100 ps early and the read clocks level with the port registers, so they are not judged
    # as sinks here.
    set total 0.0
    foreach pin $sinks {
      set total [expr {$total + [lindex [rise_arrivals $pin] 0]}]
    }
    set mean [expr {$total / [llength $sinks]}]
    puts ""
    puts [format "SRAM clock pins against the mean flip-flop arrival (late) of %.1f ps" $mean]
    # The write clock pin has timing checks only, so all_registers leaves it out
    set srams [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
    foreach name {wclk rclk} {
      set offsets {}
      foreach sram $srams {
        set pin [get_pins [get_full_name $sram]/$name]
        if {[catch {rise_arrivals $pin} arrivals]} {
          lappend problems "no clock arrival at [get_full_name $pin]"
          continue
        }
        lappend offsets [expr {[lindex $arrivals 0] - $mean}]
      }
      if {[llength $offsets]} {
        puts [format "  %-4s %2d pins, offset %s ps" $name [llength $offsets] [range_text $offsets]]
      }
    }
    if {[llength $srams] != 16} {
      lappend problems "[llength $srams] SRAMs found instead of 16"
    }
  }

  # OpenSTA's own view, for comparison: report_clock_skew takes launch and capture pairs only,
  # counts clock gates as sinks, and removes the common path pessimism and adds uncertainty.
  puts ""
  puts "report_clock_skew, for comparison"
  report_clock_skew -setup
  report_clock_skew -hold
} else {
  # Capture arrival spread
  # For each PHY input, the register that its path ends on, the data arrival at its D pin
  # (from the rck edge at the port, with the PHY's clock-to-output as input delay), and the
  # clock arrival at its clock pin, late and early. One path search covers a whole word.
  proc capture_offsets {ports} {
    upvar problems problems
    upvar registers registers
    set found {}
    set count [expr {2 * [llength $ports]}]
    set ends [find_timing_paths -from $ports -path_delay max -group_path_count $count \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    # Arrival queries may free the path ends, so the pins are taken first
    set pairs {}
    foreach end $ends {
      lappend pairs [list [get_full_name [[[$end path] start_path] pin]] [$end pin]]
    }
    foreach pair $pairs {
      lassign $pair name data_pin
      if {[dict exists $found $name]} {
        lappend problems "$name reaches more than one endpoint"
        continue
      }
      set flop [get_cells -of_objects $data_pin]
      set clock_pin [get_pins -quiet [get_full_name $flop]/CLK]
      if {$clock_pin eq "" || ![dict exists $registers [get_full_name $flop]]} {
        lappend problems "$name ends on [get_full_name $data_pin], which is no flip-flop"
        continue
      }
      lassign [rise_arrivals $clock_pin] clock_late clock_early
      set late [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
      set early [expr {min([get_property $data_pin arrival_min_rise], [get_property $data_pin arrival_min_fall])}]
      dict set found $name [list $clock_late $late $clock_early $early]
    }
    return $found
  }

  # One row per lane: each figure as its range over the lane's bits
  proc capture_row {row names} {
    upvar problems problems
    upvar arrivals arrivals
    set columns {{} {} {} {} {} {}}
    foreach name $names {
      if {![dict exists $arrivals $name]} {
        lappend problems "$name reaches no capture register"
        continue
      }
      lassign [dict get $arrivals $name] clock_late late clock_early early
      set values [list $clock_late $late [expr {$late - $clock_late}] $clock_early $early [expr {$early - $clock_early}]]
      set index 0
      foreach value $values {
        lset columns $index [concat [lindex $columns $index] $value]
        incr index
      }
    }
    if {![llength [lindex $columns 0]]} {
      return
    }
    puts [format "%-10s %4d %13s %13s %13s %13s %13s %13s" $row [llength [lindex $columns 0]] \
      {*}[lmap column $columns {range_text $column}]]
  }

  # rck and core_clk have no common period. Their crossings are bounded by set_max_delay, and
  # every path search here would repeat the warning.
  suppress_msg 1010

  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }

  # PHY ports of each partition: the partition's own pins, or the top's pins of each copy
  if {$level eq "partition"} {
    set words {{"" phy_data phy_valid}}
  } else {
    set words {}
    for {set k 0} {$k < 4} {incr k} {
      lappend words [list "u_pc$k " phy${k}_data phy${k}_valid]
    }
  }

  puts "capture arrival spread: rdp_$level, corner $corner, mode func, $source"
  puts "times in ps from the rck edge at the port, data with the PHY's clock-to-output (380 ps late, 60 ps early)"
  puts "lane l is phy_data\[8l+7:8l\], each figure the range over its bits"

  # Every measured bit, for the lane table of scripts/arrival_table.py
  if {[info exists ::env(CLOCK_TABLE)]} {
    set table [open $::env(CLOCK_TABLE) w]
    puts $table "# capture arrivals in ps: rdp_$level, corner $corner, mode func, $source"
    puts $table [join {copy port clock_late data_late clock_early data_early} "\t"]
  }
  foreach word $words {
    lassign $word label data_port valid_port
    puts ""
    puts [format "%-10s %4s %13s %13s %13s %13s %13s %13s" "${label}lane" bits "clock late" "data late" \
      "data-clock" "clock early" "data early" "data-clock"]
    set ports [get_ports [list "${data_port}\[*\]" $valid_port]]
    if {[llength $ports] != 337} {
      lappend problems "${label}[llength $ports] PHY ports instead of 337"
    }
    set arrivals [capture_offsets $ports]
    if {[info exists table]} {
      set copy [expr {$label eq "" ? "rdp_pc" : [string trim $label]}]
      dict for {name values} $arrivals {
        puts $table [join [list $copy $name {*}[lmap value $values {format %.2f $value}]] "\t"]
      }
    }
    for {set lane 0} {$lane < 42} {incr lane} {
      set names {}
      for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend names "${data_port}\[$bit\]"
      }
      capture_row "lane $lane" $names
    }
    capture_row $valid_port [list $valid_port]

    set offsets {}
    dict for {name values} $arrivals {
      lassign $values clock_late late clock_early early
      dict set offsets $name [list [expr {$late - $clock_late}] [expr {$early - $clock_early}]]
    }
    if {[dict size $offsets] != 337} {
      lappend problems "${label}[dict size $offsets] of 337 capture registers measured"
    }
    foreach side {late early} index {0 1} {
      set all {}
      set lanes {}
      dict for {name pair} $offsets {
        lappend all [list [lindex $pair $index] $name]
        if {$name ne $valid_port} {
          lappend lanes [lindex $pair $index]
        }
      }
      if {![llength $all]} {
        continue
      }
      set all [lsort -real -index 0 $all]
      lassign [lindex $all 0] low low_name
      lassign [lindex $all end] high high_name
      set spread [expr {$high - $low}]
      set lane_spread [expr {[tcl::mathfunc::max {*}$lanes] - [tcl::mathfunc::min {*}$lanes]}]
      set verdict [judge [expr {$spread <= 40.0}] [format "%s%s spread %.1f ps over 40" $label $side $spread]]
      puts [format "%s%-5s spread %5.1f ps (limit 40) %s: %s %.1f to %s %.1f; the 42 lanes alone %.1f ps" \
        $label $side $spread $verdict $low_name $low $high_name $high $lane_spread]
    }
  }
}

if {[info exists table]} {
  close $table
}

puts ""
foreach problem $problems {
  puts "problem: $problem"
}
set title [expr {$report eq "skew" ? "CLOCK SKEW" : "ARRIVAL SPREAD"}]
if {[llength $problems]} {
  puts "$title FAIL (rdp_$level, $corner)"
  exit 1
}
puts "$title PASS (rdp_$level, $corner)"
exit 0
