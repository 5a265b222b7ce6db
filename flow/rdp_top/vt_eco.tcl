# Threshold-voltage ECO on the routed top, one mode and corner a session
# A cell swapped between flavours keeps its footprint and pin shapes, so no wire is redone and no
# detailed route is rerun (on the partition a buffer ECO crashed the router, exit 139).
# TOP_ECO_MODE names the mode (func or shift), PC_CORNER the corner, TOP_ECO_SETUP (1 or 0)
# whether this session speeds up setup misses and TOP_ECO_HOLD (1 or 0) whether it repairs hold.
# The stages 5_3 to 5_7 source this script in this order: func FF (the list of hold-limited
# cells only), func SS (setup, then hold), func FF, shift FF, shift SS.
# - Hold: for each endpoint under the hold margin, the first cell of its path, from the launch on,
#   whose LVT master has an RVT twin and whose output keeps the setup room, goes to RVT (slower).
# - Setup: for each endpoint under zero, every LVT cell of its path that has an SLVT twin and is
#   not on a path within 10 ps of its hold limit at FF goes to SLVT (faster). The func FF
#   session lists those hold-limited cells, and the func SS session lists the cells whose setup
#   slack is small, which no later hold session slows.
# extract_parasitics drops the router's patches from the database in memory, so this session never
# writes its database: the swaps go to a list, and a fresh session applies them to the routed
# database as it was read (flow/rdp_pc/vt_eco_apply.tcl).

set ::clock_tree_built 1
set mode $::env(TOP_ECO_MODE)
set ::env(SIGNOFF_MODE) $mode
set corner $::env(PC_CORNER)
if {$mode eq "shift"} {
  set ::env(KIT_UNGATED_DIR) [file join [file dirname $::env(TOP_OUTPUT)] kit_ungated]
}
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
# Sign-off holds scan_en by case analysis in both modes
set ::scan_enable_free 0
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Closure margins (specification, Closure margins): hold is mended to 7 ps so that 5 ps stand at
# sign-off, and cells with under 60 ps of setup slack at SS are never slowed for hold, since
# paths from a partition are sped up to 47 ps here.
set hold_margin 7.0
set setup_room [dict get {SS 60.0 FF 140.0} $corner]
# Drivers of nets whose slew at SS comes within this of the 320 ps limit are never slowed either:
# a hold swap to RVT took three pins from under 320 ps to 322.9 ps in a clean build.
set slew_room 240.0
set spef [file rootname $::env(TOP_OUTPUT)].spef
set reports $::env(TOP_BUILD)/reports

# TOP_ECO_ESTIMATE set: a dry run of the script on a placed database, with estimated wires
if {[info exists ::env(TOP_ECO_ESTIMATE)]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
# Read again with the extracted trees, so that the port budgets count from the register that
# sign-off picks
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
report_worst_slack -max
report_worst_slack -min

# Instance names along a path, from the launch on: a path result is freed by the next query
proc path_cells {end} {
  set names {}
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port]} {
      set name [get_full_name [$pin instance]]
      if {[lindex $names end] ne $name} {
        lappend names $name
      }
    }
  }
  return $names
}
proc write_list {path names} {
  set file [open $path w]
  puts $file [join [lsort -unique $names] "\n"]
  close $file
}
proc read_list {path} {
  if {![file exists $path]} {
    error "vt_eco: $path is missing; an earlier session writes it"
  }
  set file [open $path]
  set names {}
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $file
  return $names
}
# The flavour twin of an LVT cell, or "" when there is none or the cell is not to be touched
proc twin {name flavour} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return ""
  }
  # Nothing on a clock net: a slower clock buffer or the root mux moves the capture edge too
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  if {[regexp {^(ICG|SDF|DFF|FILL|TAP|DECAP)} $base]} {
    return ""
  }
  if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour]]} {
    return ""
  }
  return ${base}_ASAP7_75t_$flavour
}

set hold_file $reports/vt_eco_hold_critical.txt
set setup_file $reports/vt_eco_setup_critical.txt
set swapped {}

if {$mode eq "func" && $corner eq "FF" && !$::env(TOP_ECO_HOLD)} {
  set limited {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max 10.0] {
    lappend limited {*}[path_cells $end]
  }
  write_list $hold_file $limited
  puts "vt_eco: [llength [lsort -unique $limited]] cells on paths within 10 ps of hold at FF"
}

# Paths launched inside a partition are timed here through its Liberty view, whose arcs leave
# out the derates on the partition's own cells and wires. Flat timing read the worst of them
# 8.6 ps worse than this session (record 17: -6.9 ps flat, +1.7 ps here, burst_valid into the
# slot FIFO head). TOP_ECO_PARTITION_MARGIN (ps) is the setup slack that such paths are sped up
# to.
set partition_margin 0.0
if {[info exists ::env(TOP_ECO_PARTITION_MARGIN)]} {
  set partition_margin $::env(TOP_ECO_PARTITION_MARGIN)
}
# The port budgets count from the register at the mean arrival of core_clk, which flat timing
# picks among the partitions' registers and this session among the top's, a few ps apart.
# TOP_ECO_SETUP_MARGIN (ps) is the setup slack that every other path is sped up to.
set ::setup_margin 0.0
if {[info exists ::env(TOP_ECO_SETUP_MARGIN)]} {
  set ::setup_margin $::env(TOP_ECO_SETUP_MARGIN)
}
# The worst path into an endpoint can be the top's own, so paths through a partition's outputs
# are asked for apart
set partition_outputs [get_pins -of_objects [get_cells -filter "ref_name == rdp_pc"] \
  -filter "direction == output"]
# A path result is freed by the next query, so each query's paths are read before the next
proc setup_paths {margin} {
  set paths {}
  foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                 -slack_max $::setup_margin] {
    lappend paths [path_cells $end]
  }
  if {$margin > 0.0} {
    foreach end [find_timing_paths -path_delay max -through $::partition_outputs \
                   -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      lappend paths [path_cells $end]
    }
  }
  return $paths
}

if {$::env(TOP_ECO_SETUP)} {
  set limited [read_list $hold_file]
  if {$partition_margin > 0.0} {
    set partition_ends [find_timing_paths -path_delay max -through $partition_outputs \
                          -group_path_count 5000 -endpoint_path_count 1 -slack_max $partition_margin]
    puts "vt_eco: [format %.1f $partition_margin] ps setup margin on paths from a partition,\
      [llength $partition_ends] endpoints under it"
  }
  for {set round 1} {$round <= 8} {incr round} {
    set paths [setup_paths $partition_margin]
    if {![llength $paths]} {
      break
    }
    set count 0
    foreach names $paths {
      foreach name $names {
        if {[dict exists $swapped $name] || [dict exists $limited $name]} {
          continue
        }
        set to [twin $name SL]
        if {$to eq ""} {
          continue
        }
        set from [get_property [get_cells $name] ref_name]
        replace_cell [get_cells $name] $to
        dict set swapped $name $to
        dict set round_swaps $name $from
        incr count
      }
    }
    # A swapped cell whose output then has under 5 ps of hold slack here goes back, and stays
    set reverted 0
    if {[info exists round_swaps]} {
      dict for {name from} $round_swaps {
        set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
        set slack [get_property [lindex $output 0] slack_min]
        if {$slack ne "" && $slack < 5.0} {
          replace_cell [get_cells $name] $from
          dict unset swapped $name
          dict set limited $name 1
          incr reverted
        }
      }
      unset round_swaps
    }
    puts "vt_eco: setup round $round: [llength $paths] paths under their margin, $count cells swapped to SLVT, $reverted back for hold"
    if {$count == $reverted} {
      break
    }
  }
  # After replace_cell the worst-slack summary can keep a required time of zero on an endpoint
  # whose paths were rebuilt, and then reads minus its arrival (-588 ps where the paths and a
  # fresh session read -58.7). Required times are brought up to date in full before each summary.
  sta::find_requireds
  report_worst_slack -max
  report_worst_slack -min
}

if {$mode eq "func" && $corner eq "SS"} {
  set critical {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_room} {
      lappend critical [get_full_name [$pin instance]]
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $slew_room} {
      lappend critical [get_full_name [$pin instance]]
    }
  }
  write_list $setup_file $critical
}
set protected {}
if {[file exists $setup_file]} {
  set protected [read_list $setup_file]
}
puts "vt_eco: [dict size $protected] cells with little setup slack or a slow output in func at SS are kept"

# Each round picks one cell for each endpoint with the slacks as they stand, then swaps them
# all, so that the timer updates once a round and not once a cell.
set held 0
for {set round 1} {$::env(TOP_ECO_HOLD) && $round <= 16} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 3000 -endpoint_path_count 1 \
              -slack_max $hold_margin]
  if {![llength $ends]} {
    break
  }
  set paths {}
  foreach end $ends {
    lappend paths [path_cells $end]
  }
  set picks {}
  foreach names $paths {
    foreach name $names {
      if {[dict exists $swapped $name] || [dict exists $protected $name] || [dict exists $picks $name]} {
        continue
      }
      set to [twin $name R]
      if {$to eq ""} {
        continue
      }
      set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
      if {![llength $output]} {
        continue
      }
      set room [get_property [lindex $output 0] slack_max]
      if {$room eq "" || $room < $setup_room} {
        continue
      }
      dict set picks $name $to
      break
    }
  }
  dict for {name to} $picks {
    replace_cell [get_cells $name] $to
    dict set swapped $name $to
    incr held
  }
  puts "vt_eco: $mode $corner hold round $round: [llength $ends] endpoints under $hold_margin ps, [dict size $picks] cells swapped to RVT"
  if {![dict size $picks]} {
    break
  }
}
puts "vt_eco: $mode $corner: [dict size $swapped] cells swapped in all, $held for hold"
sta::find_requireds
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end

set swaps [file rootname $::env(TOP_OUTPUT)].swaps
set file [open $swaps w]
dict for {name master} $swapped {
  puts $file "$name $master"
}
close $file
set ::env(PC_INPUT) $::env(TOP_INPUT)
set ::env(PC_OUTPUT) $::env(TOP_OUTPUT)
exec openroad -exit -no_init -threads 1 -log [file rootname $::env(TOP_OUTPUT)]_apply.log \
  $::env(REPO_ROOT)/flow/rdp_pc/vt_eco_apply.tcl << "" 2>@1
