# ECO 1, last hold stage, first session: the shift mode at FF on the routed and Vt-swapped ECO
# database, extracted as in the release's Vt stages (flow/rdp_top/vt_eco.tcl). For each endpoint
# under the release's hold margin of 7 ps, the first cell of its path, from the launch on, that is
# an LVT logic cell with an RVT twin and no pin on a clock net is a candidate for RVT. Unlike the
# release's stages, a candidate is not barred for its output slew at SS: the second session
# (e1_3_hold_check.tcl) swaps it in func at SS and keeps it only if its slew and setup stay inside
# their margins. This mends the scan-in hop of chain 40 (a hold cell on scan_in[40], 4.0 ps at FF
# in shift in the first routed pass of the current flow), which the release's stages leave for its
# output slew.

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

report_worst_slack -min
set picks {}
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
  puts [format "e1_3 pick: hold %.1f ps at %s: %s" $slack [get_full_name [get_property $end endpoint]] \
    [expr {$picked eq "" ? "no candidate" : "$picked to [dict get $picks $picked]"}]]
}
set file [open [file rootname $::env(TOP_OUTPUT)].candidates w]
dict for {name master} $picks {
  puts $file "$name $master"
}
close $file
puts "e1_3 pick: [dict size $picks] candidates"
