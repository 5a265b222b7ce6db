# Flat timing of rdp_top with its four partition copies, one mode and corner a session

set repo [pwd]
fconfigure stdout -buffering line
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set step $::env(FLAT_STEP)

# Netlist and parasitics of one level
# Run in openroad on a final database. The netlist is written in the same session as the
# SPEF, so that every net name in the SPEF is found in the netlist.
if {$step eq "write"} {
  set source $::env(FLAT_DB)
  set output $::env(FLAT_OUTPUT)
  if {![file exists $source]} {
    puts "flat_timing: no database $source"
    exit 1
  }
  read_db $source
  set block [ord::get_db_block]

  # A database without signal wires has nothing to extract. Its SPEF would hold pin loads
  # alone, so the session stops here instead of timing an unrouted level as if it were wired.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  file delete $output.estimated
  if {$routed > 0} {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $output.spef
  } elseif {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)} {
    # Placement estimate, only to try the timing step on a level that is not routed yet. The
    # marker file makes every later verdict on it a failure.
    source $repo/flow/common/kit.tcl
    read_liberty $kit_dir/lib/NLDM/fakeregfile_128x64.lib
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $output.spef
    set marker [open $output.estimated w]
    puts $marker "placement estimate of $source"
    close $marker
  } else {
    puts "flat_timing: [$block getName] in $source has no routed signal nets"
    exit 1
  }
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $output.v
  puts "flat_timing: [$block getName] $routed routed nets, wrote $output.spef and $output.v"
  exit 0
}

# Flat design at one corner
# Run in sta. The partition's netlist is read once and linked under each of the four copies,
# and its SPEF is read once for each copy. The SDC is the top's, plus the partition's own
# crossing exceptions, which have no place in the top's SDC but bind inside every copy.
proc flat_require {file} {
  if {![file exists $file]} {
    error "no file $file"
  }
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PC)
set copies {u_pc0 u_pc1 u_pc2 u_pc3}
foreach file [list $top.v $top.spef $partition.v $partition.spef] {
  flat_require $file
}

# The kit's suppression list is written for openroad
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
set ::env(PC_CORNER) $corner
unset -nocomplain ::env(PC_CORNERS)
source $repo/flow/common/kit.tcl
read_liberty $kit_dir/lib/NLDM/fakeregfile_128x64.lib

read_verilog $top.v
read_verilog $partition.v
link_design rdp_top

read_spef $top.spef
foreach copy $copies {
  read_spef -path $copy $partition.spef
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $repo/flow/sdc/rdp_top.sdc

# Partition crossings
# The same bounds as in the partition's own constraints, for each copy's word clock
if {$mode eq "func"} {
  foreach k {0 1 2 3} {
    # Gray pointers, settings handshake and held words cross between the asynchronous clocks
    set_max_delay 900 -ignore_clock_latency -from [get_clocks rck$k] -to [get_clocks core_clk]
    # The same bound from core_clk to the word clock
    set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rck$k]
    # Each FIFO pointer to the other side's first synchronizer flop, 400 ps of the loop's budget
    set_max_delay 400 -ignore_clock_latency -from [get_cells "u_pc$k/u_fifo_write.write_code*"] \
      -to [get_cells "u_pc$k/u_fifo_read.u_write_code_sync.stage1*"]
    set_max_delay 400 -ignore_clock_latency -from [get_cells "u_pc$k/u_fifo_read.read_code*"] \
      -to [get_cells "u_pc$k/u_fifo_write.u_read_code_sync.stage1*"]
    # The synchronizers take care of hold in both directions
    set_false_path -hold -from [get_clocks rck$k] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rck$k]
  }
}

if {$step eq "load"} {
  return
}

# The word clocks and core_clk have no common period. Their crossings are bounded by
# set_max_delay, and every path search would repeat the warning.
suppress_msg 1010

set problems {}
puts "flat timing: rdp_top with $copies, mode $mode, corner $corner"
puts "netlists $top.v and $partition.v"
puts "parasitics $top.spef and $partition.spef, the latter under each copy"
foreach level [list $top $partition] {
  if {[file exists $level.estimated]} {
    lappend problems "[file tail $level].spef is a placement estimate"
  }
}

# Slack per path group
# One path per endpoint, so the failing count is a count of endpoints. Past the cap the TNS
# covers only the worst endpoints and is marked with "<".
proc slack_ps {time} {
  return [format "%.1f" [sta::time_sta_ui $time]]
}

set endpoint_cap 20000
puts ""
puts [format "%-22s %-6s %10s %13s %9s" group check "WNS (ps)" "TNS (ps)" failing]
foreach group [sta::path_group_names] {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [find_timing_paths -path_group [list $group] -path_delay $side]
    if {![llength $worst]} {
      puts [format "%-22s %-6s %10s %13s %9s" $group $check none "" ""]
      continue
    }
    # The next search frees these path ends
    set wns [[lindex $worst 0] slack]
    set ends [find_timing_paths -path_group [list $group] -path_delay $side \
      -group_path_count $endpoint_cap -slack_max 0]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [$end slack]}]
    }
    set capped [expr {[llength $ends] >= $endpoint_cap ? "<" : ""}]
    puts [format "%-22s %-6s %10s %13s %9s" $group $check [slack_ps $wns] "$capped[slack_ps $total]" \
      "[llength $ends]$capped"]
    if {$wns < 0} {
      lappend problems "$group $check WNS [slack_ps $wns] ps"
    }
  }
}

puts ""
report_tns -max
report_tns -min
report_wns -max
report_wns -min

# Paths across a partition boundary
# Paths through the pins of each copy, so that the top's wires and each copy's port logic
# are timed together. Start and end name the level of each side.
proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_pc\d)/} $name -> copy]} {
    return $copy
  }
  return top
}

set crossing_count 5
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts ""
  puts "worst $check paths across a partition boundary"
  puts [format "%-6s %9s  %-8s %-8s %s" copy "slack" from to "startpoint -> endpoint"]
  foreach copy $copies {
    set ends [find_timing_paths -through [get_pins $copy/*] -path_delay $side \
      -group_path_count $crossing_count -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
      lappend problems "no $check path through the pins of $copy"
      continue
    }
    # Up to five a path group, worst first
    set rows {}
    foreach end $ends {
      set start [[[$end path] start_path] pin]
      lappend rows [list [sta::time_sta_ui [$end slack]] [level_of $start] [level_of [$end pin]] \
        [get_full_name $start] [get_full_name [$end pin]]]
    }
    foreach row [lsort -real -index 0 $rows] {
      lassign $row slack from to start end
      puts [format "%-6s %9.1f  %-8s %-8s %s -> %s" $copy $slack $from $to $start $end]
    }
  }
}

# FIFO pointer paths
# Delay from the pointer flop's clock pin to the first synchronizer flop, setup and uncertainty
# included and clock latency ignored, as the bound counts it
if {$mode eq "func"} {
  puts ""
  puts "FIFO pointer paths, worst bit of each"
  puts [format "%-6s %-14s %10s %10s %9s  %s" copy pointer "delay (ps)" "bound (ps)" slack \
    "startpoint -> endpoint"]
  foreach copy $copies {
    foreach {pointer from to} {
      write u_fifo_write.write_code* u_fifo_read.u_write_code_sync.stage1*
      read u_fifo_read.read_code* u_fifo_write.u_read_code_sync.stage1*
    } {
      set ends [find_timing_paths -from [get_cells "$copy/$from"] -to [get_cells "$copy/$to"] \
        -path_delay max]
      if {![llength $ends]} {
        lappend problems "no $pointer pointer path in $copy"
        continue
      }
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      puts [format "%-6s %-14s %10.1f %10.1f %9.1f  %s -> %s" $copy $pointer [expr {400.0 - $slack}] \
        400.0 $slack [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
  }
}

# Worst path in full, each check
puts ""
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded

# Annotation
# A driver without parasitics counts only if its net has a load. CTS dummy loads and unused
# input bits drive nothing. A partly annotated net usually means that a level's netlist and
# SPEF come from different databases.
proc net_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    # An input port's net carries the port's name
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} {
    # A cell output with no net drives nothing
    return [expr {$pin eq ""}]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs]}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set section ""
set unannotated {}
set partial {}
foreach line $annotation {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "unannotated" && [net_loads $driver] > 0} {
      lappend unannotated $driver
    } elseif {$section eq "partial"} {
      lappend partial $driver
    }
  } elseif {[regexp {^  \S} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    lappend problems "unparsed annotation line: $line"
  }
}
puts ""
puts [format "annotation: %d loaded drivers without parasitics, %d partly annotated" \
  [llength $unannotated] [llength $partial]]
foreach driver [lrange [concat $unannotated $partial] 0 9] {
  puts "  $driver"
}
if {[llength $unannotated] || [llength $partial]} {
  lappend problems "[llength $unannotated] unannotated and [llength $partial] partly annotated nets"
}

puts ""
foreach problem $problems {
  puts "problem: $problem"
}
if {[llength $problems]} {
  puts "FLAT TIMING FAIL ($mode, $corner)"
  exit 1
}
puts "FLAT TIMING PASS ($mode, $corner)"
exit 0
