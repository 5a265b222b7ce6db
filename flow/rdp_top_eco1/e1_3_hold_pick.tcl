# ECO 1, last hold stage, first session: the shift mode at FF on the routed and Vt-swapped ECO
# database, extracted as in the release's Vt stages (flow/rdp_top/vt_eco.tcl). For each endpoint
# under the release's hold margin of 7 ps this session lists up to two candidates for RVT, in
# the order in which the later sessions try them:
# - logic: the first cell of the path, from the launch on, that is an LVT logic cell with an RVT
#   twin and no pin on a clock net. Unlike the release's stages, it is not barred here for its
#   output slew at SS: the second session (e1_3_hold_check.tcl) swaps it in func at SS and keeps
#   it only if its slew and setup stay inside their margins.
# - register: the launching register, whose clock-to-output gets slower, or else the capturing
#   one, whose hold time at the endpoint gets shorter (record 24's worst hop, scan_in[40] through
#   the release's hold cell hold9857 to the first flop of chain 40, had no logic candidate that
#   kept the slew, and an RVT capturing flop gives it 4.4 ps at FF in shift on the release's
#   wires). A register is listed only if the swap, made here, gains at least 1 ps at the endpoint
#   and leaves the hold at each of the register's inputs at the margin or where it was; the later
#   sessions check its setup and slew at SS and its inputs' hold in func at FF and in shift at SS.
#   Synchronizer registers are never swapped.
# A cell already listed for another endpoint is not listed again.

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
set ::env(PC_CORNER) FF
set ::env(KIT_UNGATED_DIR) [file join [file dirname $::env(TOP_OUTPUT)] kit_ungated]
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set ::scan_enable_free 0
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef [file rootname $::env(TOP_OUTPUT)]_pick.spef
write_spef $spef
read_spef $spef
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
source $::env(REPO_ROOT)/flow/rdp_top_eco1/e1_3_common.tcl

set hold_margin 7.0
set block [ord::get_db_block]
proc eco1_twin {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(ICG|SDF|DFF|FILL|TAP|DECAP)} $base]} {
    return ""
  }
  if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]]} {
    return ""
  }
  return ${base}_ASAP7_75t_R
}
# An LVT register with an RVT twin, not on a synchronizer
proc eco1_flop_twin {name} {
  if {[string match *_sync* $name]} {
    return ""
  }
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^((SDF|DFF)[A-Za-z0-9]*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]]} {
    return ""
  }
  return ${base}_ASAP7_75t_R
}

report_worst_slack -min
set listed {}
set lines {}
set registers {}
# The paths are read out first: a swap below frees the timer's path objects. The timer gives a
# path's pins from the endpoint back to the startpoint and on through the launching clock tree, so
# the list is turned round and starts at the startpoint: the data path from launch to capture.
set ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 3000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set start_pin [get_property $end startpoint]
  set start_name [get_full_name $start_pin]
  set pins [lreverse [[$end path] pins]]
  set first -1
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[get_full_name [lindex $pins $index]] eq $start_name} {
      set first $index
      break
    }
  }
  if {$first < 0} {
    error "e1_3 pick: startpoint $start_name is not on its own path"
  }
  set names {}
  foreach pin [lrange $pins $first end] {
    if {![$pin is_top_level_port]} {
      set name [get_full_name [$pin instance]]
      if {[lindex $names end] ne $name} {
        lappend names $name
      }
    }
  }
  lappend ends [list [get_property $end slack] [get_full_name [get_property $end endpoint]] $names \
    [$start_pin is_top_level_port] [[get_property $end endpoint] is_top_level_port]]
}
foreach entry $ends {
  lassign $entry slack end_name names from_port to_port
  set found {}
  foreach name $names {
    set to [eco1_twin $name]
    if {$to ne "" && ![dict exists $listed $name]} {
      dict set listed $name 1
      lappend lines [list $end_name logic $name $to]
      lappend found "$name to $to"
      break
    }
  }
  # The launching register, if the path starts at one, then the capturing one, if it ends at one
  set registers_tried {}
  if {!$from_port} {
    lappend registers_tried [lindex $names 0]
  }
  if {!$to_port && [lindex $names end] ni $registers_tried} {
    lappend registers_tried [lindex $names end]
  }
  foreach name $registers_tried {
    set to [eco1_flop_twin $name]
    if {$to eq "" || [dict exists $listed $name]} {
      continue
    }
    set cell [get_cells $name]
    set from [get_property $cell ref_name]
    set before [eco1_input_holds $name]
    replace_cell $cell $to
    set after [eco1_input_holds $name]
    set gained [expr {[get_property [get_pins $end_name] slack_min] - $slack}]
    replace_cell $cell $from
    set fit [expr {$gained >= 1.0}]
    dict for {pin was} $before {
      if {[dict exists $after $pin] && [dict get $after $pin] < min($was, $hold_margin)} {
        set fit 0
      }
    }
    puts [format "e1_3 pick: register %s to %s gains %.1f ps at %s%s" $name $to $gained $end_name \
      [expr {$fit ? "" : ": left"}]]
    if {$fit} {
      dict set listed $name 1
      dict set registers $name $before
      lappend lines [list $end_name register $name $to]
      lappend found "$name to $to"
      break
    }
  }
  puts [format "e1_3 pick: hold %.1f ps at %s: %s" $slack $end_name \
    [expr {[llength $found] ? [join $found ", then "] : "no candidate"}]]
}
set file [open [file rootname $::env(TOP_OUTPUT)].candidates w]
foreach line $lines {
  puts $file $line
}
close $file
# The registers among them, with the hold at each input before the swap
set file [open [file rootname $::env(TOP_OUTPUT)].registers w]
dict for {name holds} $registers {
  puts $file [list $name $holds]
}
close $file
puts "e1_3 pick: [llength $lines] candidates, [dict size $registers] of them registers"
