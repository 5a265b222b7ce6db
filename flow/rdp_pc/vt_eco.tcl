# Hold ECO on the routed partition by threshold-voltage swaps, one mode a session
# A cell swapped between flavours keeps its footprint and pin shapes, so the routed wires stay as
# they are and no routing is redone (a buffer ECO crashed the detailed router here, exit 139).
# For each endpoint that misses hold at SS or FF on extracted parasitics, the first cell of its
# path, from the launch on, whose LVT master has an RVT twin and whose setup slack leaves room is
# swapped to RVT, which is slower. Rounds repeat until no endpoint misses or no cell is left.
# PC_ECO_MODE names the mode (func or shift) and PC_CORNER the corner, one of each a session; the
# stages 5_3 to 5_6 source this script. The first, func at SS, lists the cells whose outputs have
# less than 60 ps of setup slack there, and no later session swaps them, since a shift session
# cannot see the functional mode's setup.

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(PC_ECO_MODE)

# The session reads the sequential libraries without the clock gate's timing condition, as
# sign-off does (flow/common/kit_ungated.tcl). The rest is flow/common/open_stage.tcl.
set ::env(KIT_UNGATED_DIR) [file join [file dirname $::env(PC_OUTPUT)] kit_ungated]
source $::env(REPO_ROOT)/flow/common/kit_ungated.tcl
read_db $::env(PC_INPUT)
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_pc.sdc
set_dont_use $::env(PC_DONT_USE)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# RVT cells are barred in synthesis and repair; here they are the slower twin for hold
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]

set block [ord::get_db_block]
# Hold is mended to 7 ps so that 5 ps stand at sign-off (specification, Closure margins)
set hold_margin 7.0
# Setup room that a swapped cell's output must keep: at FF, enough that the same cell keeps
# about 60 ps at SS, where setup binds (the worst functional path has +117 ps at FF, +29 at SS)
set setup_room [dict get {SS 60.0 FF 160.0} $kit_corner]
set spef [file rootname $::env(PC_OUTPUT)].spef

# extract_parasitics drops the router's patches from the database in memory, so this session
# never writes its database: the swaps go to a list, and a fresh session applies them to the
# routed database as it was read (vt_eco_apply.tcl).
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
# The port budgets count from a reference register picked at the mean arrival when the SDC is
# read: read again with the extracted clock trees, it picks the one that sign-off picks.
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_pc.sdc
report_worst_slack -max
report_worst_slack -min

set critical_file $::env(PC_REPORTS)/vt_eco_setup_critical.txt
if {$::env(PC_ECO_MODE) eq "func" && $kit_corner eq "SS"} {
  set critical {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_room} {
      lappend critical [get_full_name [$pin instance]]
    }
  }
  set file [open $critical_file w]
  puts $file [join [lsort -unique $critical] "\n"]
  close $file
}
if {![file exists $critical_file]} {
  error "vt_eco: $critical_file is missing; the func SS session writes it first"
}
set file [open $critical_file]
set protected {}
foreach name [split [read $file] "\n"] {
  dict set protected $name 1
}
close $file
puts "vt_eco: [dict size $protected] cells with little setup slack in func at SS are kept"

set swapped {}
for {set round 1} {$round <= 16} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
              -slack_max $hold_margin]
  if {![llength $ends]} {
    break
  }
  # The instances along each path, as names: a path result is freed by the next timing query
  set paths {}
  foreach end $ends {
    set names {}
    foreach pin [[$end path] pins] {
      if {![$pin is_top_level_port]} {
        lappend names [get_full_name [$pin instance]]
      }
    }
    lappend paths $names
  }
  set count 0
  foreach names $paths {
    foreach name $names {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      if {[dict exists $swapped $name] || [dict exists $protected $name] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        continue
      }
      if {[string match {HB4xp67*} $master] || [string match {ICG*} $master]} {
        continue
      }
      if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]]} {
        continue
      }
      # Setup room at the cell's output (ps)
      set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
      if {![llength $output]} {
        continue
      }
      set room [get_property [lindex $output 0] slack_max]
      if {$room eq "" || $room < $setup_room} {
        continue
      }
      replace_cell $inst ${base}_ASAP7_75t_R
      dict set swapped $name $master
      incr count
      break
    }
  }
  puts "vt_eco: $::env(PC_ECO_MODE) $kit_corner round $round: [llength $ends] endpoints under $hold_margin ps, $count cells swapped to RVT"
  if {!$count} {
    break
  }
}
puts "vt_eco: $::env(PC_ECO_MODE) $kit_corner: [dict size $swapped] cells swapped in all"
report_worst_slack -max
report_worst_slack -min

set swaps [file rootname $::env(PC_OUTPUT)].swaps
set file [open $swaps w]
dict for {name master} $swapped {
  puts $file "$name [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R}]"
}
close $file
exec openroad -exit -no_init -threads 1 -log [file rootname $::env(PC_OUTPUT)]_apply.log \
  $::env(REPO_ROOT)/flow/rdp_pc/vt_eco_apply.tcl << "" 2>@1
