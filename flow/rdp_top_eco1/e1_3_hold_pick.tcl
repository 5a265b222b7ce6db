# ECO 1, last hold stage, first session: the shift mode at FF on the routed and Vt-swapped ECO
# database, extracted as in the release's Vt stages (flow/rdp_top/vt_eco.tcl). For each endpoint
# under the release's hold margin of 7 ps, the first cell of its path, from the launch on, that is
# an LVT logic cell with an RVT twin and no pin on a clock net is a candidate for RVT. Unlike the
# release's stages, a candidate is not barred for its output slew at SS: the second session
# (e1_3_hold_check.tcl) swaps it in func at SS and keeps it only if its slew and setup stay inside
# their margins. This mends the scan-in hop of chain 40 (a hold cell on scan_in[40], 4.0 ps at FF
# in shift in the first routed pass of the current flow), which the release's stages leave for its
# output slew.
# A path with no such cell (a direct hop between two registers) may instead get its launching
# register swapped to RVT, which makes its clock-to-output slower: such a candidate is swapped
# here and kept only if the endpoint gains and the hold at each of the register's own inputs
# stays at the margin or where it was; the later sessions check it in func at SS (setup at its
# inputs and output, slew) and at FF (hold at its inputs). Synchronizer registers are never
# swapped.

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

# An LVT register of the launch with an RVT twin, not on a synchronizer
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
proc eco1_input_holds {name} {
  set holds {}
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < 1e5} {
      dict set holds [get_full_name $pin] $slack
    }
  }
  return $holds
}

report_worst_slack -min
set picks {}
set flop_picks {}
foreach end [find_timing_paths -path_delay min -group_path_count 3000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set slack [get_property $end slack]
  set names {}
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port]} {
      set name [get_full_name [$pin instance]]
      if {[lindex $names end] ne $name} {
        lappend names $name
      }
    }
  }
  set picked ""
  foreach name $names {
    set to [eco1_twin $name]
    if {$to ne "" && ![dict exists $picks $name]} {
      dict set picks $name $to
      set picked $name
      break
    }
  }
  set end_pin [get_property $end endpoint]
  set end_name [get_full_name $end_pin]
  if {$picked eq "" && [llength $names] > 1} {
    set launch [lindex $names 0]
    set to [eco1_flop_twin $launch]
    if {$to ne "" && ![dict exists $picks $launch]} {
      set cell [get_cells $launch]
      set from [get_property $cell ref_name]
      set before [eco1_input_holds $launch]
      replace_cell $cell $to
      set after [eco1_input_holds $launch]
      set gained [expr {[get_property $end_pin slack_min] - $slack}]
      replace_cell $cell $from
      set fit [expr {$gained >= 1.0}]
      dict for {pin was} $before {
        if {[dict exists $after $pin] && [dict get $after $pin] < min($was, $hold_margin)} {
          set fit 0
          puts [format "e1_3 pick: register %s to %s: hold at %s %.1f ps (was %.1f)" $launch $to $pin \
            [dict get $after $pin] $was]
        }
      }
      if {$fit} {
        dict set picks $launch $to
        dict set flop_picks $launch $before
        set picked $launch
      } else {
        puts [format "e1_3 pick: register %s to %s gains %.1f ps at %s: left" $launch $to $gained $end_name]
      }
    }
  }
  puts [format "e1_3 pick: hold %.1f ps at %s: %s" $slack $end_name \
    [expr {$picked eq "" ? "no candidate" : "$picked to [dict get $picks $picked]"}]]
}
set file [open [file rootname $::env(TOP_OUTPUT)].candidates w]
dict for {name master} $picks {
  puts $file "$name $master"
}
close $file
# The registers among them, with the hold at each input before the swap, for the FF session
set file [open [file rootname $::env(TOP_OUTPUT)].registers w]
dict for {name holds} $flop_picks {
  puts $file [list $name $holds]
}
close $file
puts "e1_3 pick: [dict size $picks] candidates"
