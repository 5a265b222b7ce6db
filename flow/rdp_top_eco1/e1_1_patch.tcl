# ECO 1 on release 1.2's routed top: the patch cells of scripts/eco1_plan.py, placed in free
# sites next to their nets with every other cell locked, the two new registers stitched into
# scan, hold buffers on their scan hops, and the dead logic swept. Routing follows in e1_2.

# The session times func with scan_en free (flow/sdc/rdp_top.sdc), so that both the patch's
# paths at SS and the new scan hops at FF are timed; the hops are timed on core_clk, whose tree
# below the root mux is the scan clock's.
set ::clock_tree_built 1
set ::env(PC_CORNERS) {SS FF}
set ::env(SIGNOFF_MODE) func
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set_wire_rc -clock -layer M5
source $::env(ECO1_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_L]

proc eco1_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Patch cells
set new_insts {}
foreach entry $eco1_cells {
  lassign $entry name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco1_net $net_name]
  }
  lappend new_insts $inst
}
set touched_nets {}
foreach entry $eco1_rewired {
  lassign $entry name net_name
  set iterm [[$block findInst $name] findITerm D]
  lappend touched_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco1_net $net_name]
}
puts "eco1 patch: [llength $new_insts] cells added, [llength $eco1_rewired] register inputs rewired"

# Scan and clock of the new registers
# Each hangs on a clock net of its neighbours and goes between two registers of that net whose
# hop is direct, so that the hop carries no offset between branches. The register behind the
# hop must not be a synchronizer's first stage.
proc eco1_stitch {flop_name pattern} {
  set flop [$::block findInst $flop_name]
  set clock_nets {}
  set xs 0
  set ys 0
  set count 0
  foreach inst [$::block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[lsearch -exact $clock_nets $net] < 0} {
      lappend clock_nets $net
    }
    lassign [$inst getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr count
  }
  set centre_x [expr {$xs / $count}]
  set centre_y [expr {$ys / $count}]
  set best ""
  set best_distance 1e18
  foreach clock_net $clock_nets {
    foreach clock_pin [$clock_net getITerms] {
      set from [$clock_pin getInst]
      if {[$clock_pin getMTerm] eq "NULL" || [[$clock_pin getMTerm] getName] ne "CLK"} continue
      set qn [$from findITerm QN]
      if {$qn eq "NULL" || [$qn getNet] eq "NULL"} continue
      foreach load [[$qn getNet] getITerms] {
        if {[[$load getMTerm] getName] ne "SI"} continue
        set to [$load getInst]
        if {[[$to findITerm CLK] getNet] ne $clock_net} continue
        if {[string match *stage1* [$to getName]]} continue
        lassign [$to getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
          set best [list $from $to $clock_net]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco1 patch: no direct scan hop on the clock nets of $pattern"
  }
  lassign $best from to clock_net
  set to_si [$to findITerm SI]
  set hop_net [[$from findITerm QN] getNet]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect [[$to findITerm SE] getNet]
  [$flop findITerm SI] connect $hop_net
  $to_si disconnect
  $to_si connect [[$flop findITerm QN] getNet]
  lappend ::touched_nets $hop_net [[$flop findITerm QN] getNet] $clock_net
  puts "eco1 patch: $flop_name on [$clock_net getName], between [$from getName] and [$to getName]"
  return [list $from $to]
}
set new_status {u_status_registers.irq_status\[8\]$_SDFF_PN0_}
set new_enable {u_status_registers.irq_enable\[8\]$_SDFF_PN0_}
set status_hop [eco1_stitch $new_status {^u_status_registers\.irq_status\\\[[0-7]\\\]}]
set enable_hop [eco1_stitch $new_enable {^u_status_registers\.irq_enable\\\[[0-7]\\\]}]

# Dead logic: cells whose outputs no longer reach anything, from the rewired inputs back
set swept 0
set candidates {}
foreach net $touched_nets {
  if {[$net getITerms] ne "" || [$net getBTerms] ne ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [$iterm getInst]
      }
    }
  }
}
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[$block findInst [$inst getName]] eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} continue
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    } else {
      lappend inputs $net
    }
  }
  if {$used} continue
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [$iterm getInst]
      }
    }
    lappend touched_nets $net
  }
  odb::dbInst_destroy $inst
  incr swept
}
puts "eco1 patch: $swept dead cells swept"

# Placement targets: the mean place of each new cell's neighbours over nets of up to 24 pins,
# repeated so that chains of new cells settle between their ends
proc eco1_neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 24} continue
    foreach other $pins {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}
array set target {}
foreach inst $new_insts {
  set target($inst) {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach other [eco1_neighbours $inst] {
      if {[info exists target($other)]} {
        if {$target($other) eq ""} continue
        lassign $target($other) x y
      } else {
        lassign [$other getLocation] x y
      }
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
    if {$count > 0} {
      set target($inst) [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
    }
  }
}

# Legal places for the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_insts {
  lassign $target($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Setup of the patch at SS with placement parasitics. repair_timing sizes and buffers the
# patch's own cells and nets; every other cell and net is dont_touch, so that the release's
# cells keep their masters and places. Cells that it adds are renamed eco1_rt_*. The margin
# covers the sign-off goal (15 ps) and what the route takes from placement's estimate.
set eco1_setup_margin_ps 60
estimate_parasitics -placement
set patch_names {}
foreach inst $new_insts {
  lappend patch_names [$inst getName]
}
proc eco1_patch_slack {} {
  set worst 1.0
  foreach name $::patch_names {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set path [find_timing_paths -through $pin -path_delay max -corner SS]
      if {$path eq ""} continue
      set slack [sta::time_ui_sta [get_property $path slack]]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
puts [format "eco1 patch: worst setup at SS through the patch, placed: %.1f ps" [expr {[eco1_patch_slack] * 1e12}]]
set insts_before {}
foreach inst [$block getInsts] {
  lappend insts_before [$inst getName]
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $patch_names]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets eco1_*]
set masters_before {}
foreach inst $new_insts {
  lappend masters_before [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $eco1_setup_margin_ps -sequence "sizeup,vt_swap,buffer" -skip_last_gasp \
  -max_passes 20
set known {}
foreach name $insts_before {
  dict set known $name 1
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    $inst rename eco1_rt_$added
    lappend new_insts $inst
    lappend patch_names [$inst getName]
    incr added
  }
}
set resized 0
foreach inst [lrange $new_insts 0 [expr {[llength $masters_before] - 1}]] master $masters_before {
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
puts [format "eco1 patch: repair_timing resized %d patch cells and added %d; worst setup at SS through the patch %.1f ps" \
  $resized $added [expr {[eco1_patch_slack] * 1e12}]]

# Hold on the new scan hops at FF, before the route
set hold_buffers 0
foreach hop_end [list $new_status [[lindex $status_hop 1] getName] $new_enable [[lindex $enable_hop 1] getName]] {
  set pin [sta::find_pin $hop_end/SI]
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set path [find_timing_paths -to $pin -path_delay min -corner FF]
    set slack [sta::time_ui_sta [get_property $path slack]]
    puts [format "eco1 patch: hold at FF into %s/SI %.1f ps" $hop_end [expr {$slack * 1e12}]]
    if {$slack >= 12e-12} break
    set inst [$block findInst $hop_end]
    lassign [$inst getLocation] x y
    set name eco1_hold_$hold_buffers
    insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_L -buffer_name $name -net_name ${name}_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend new_insts [$block findInst $name]
    lappend touched_nets [$block findNet ${name}_net]
    incr hold_buffers
    estimate_parasitics -placement
  }
}
puts "eco1 patch: $hold_buffers hold buffers on the new scan hops"
if {$hold_buffers > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Nets to route again: every net of a new cell, and the nets whose pins changed
set reroute {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend reroute [$net getName]
    }
  }
}
foreach net $touched_nets {
  if {[$block findNet [$net getName]] ne "NULL"} {
    lappend reroute [$net getName]
  }
}
set reroute [lsort -unique $reroute]
set stream [open [file rootname $::env(TOP_OUTPUT)].nets w]
puts $stream [join $reroute "\n"]
close $stream
set area 0.0
foreach inst $new_insts {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "eco1 patch: %d cells, %.2f um2 added, %d swept, %d nets to route" \
  [llength $new_insts] $area $swept [llength $reroute]]
write_db $::env(TOP_OUTPUT)
