# rdp_top power grid: M8 and M9 over the block, M7 down to the partitions,
# M5 to the standard cells and the SRAMs

source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# NoC bundles
# The base die's NoC takes 8 of every 24 M7 tracks from x = 0 (below). Straps
# on M5 and M7, and the via stacks from M5 to M8, stay in the free stretch
# between two bundles, from 0.512 to 1.504 um in each 1.536 um period. Strap
# offsets give the centre of the first strap.
set noc_period 1.536
set free_centre 1.008

# Standard cell grid
# M6 carries no power over the band, so the M5 straps rise to M8 directly.
define_pdn_grid -name block -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.2 -pitch [expr {2 * $noc_period}] \
  -offset [expr {$free_centre - 0.16}] -starts_with POWER
# M8 and M9 carry nothing but power, at 0.4 ohm a square each, so their
# straps are as wide as the deck allows (2 um) at the least spacing of long
# edges (1 um). Record 13's 1.2 and 1.6 um straps at 5.4 and 10.8 um read 25 mV
# of drop in a grid probe of its placement, these 15 mV.
# The M8 pattern starts at the die's edge, so that the port strip below the
# partitions has a VSS strap (0 to 2 um) and a VDD strap (3 to 5 um) over its
# M5 straps, which end 0.6 um short of the partitions (below).
add_pdn_stripe -grid block -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset -0.08
add_pdn_stripe -grid block -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
# pdngen's default stack from M5 to M8 sets its V6 cuts 34 nm apart (the rule
# is 45) and leaves an M6 pad as tall as the M8 strap (at most 640 nm). The
# cuts go at 80 nm along the strap, six rows at most.
add_pdn_connect -grid block -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
# Default via arrays between M8 and M9 break the deck's cut spacing.
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition gets M7 straps, VDD and VSS in alternate free stretches,
# down to its M6 supply pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rdp_pc"} continue
  set left [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set start [expr {ceil($left / $noc_period) * $noc_period + $free_centre - $left}]
  set name [$inst getName]
  define_pdn_grid -macro -instances $name -name partition_$name -grid_over_boundary -voltage_domains CORE
  add_pdn_stripe -grid partition_$name -layer M7 -width 0.544 -spacing [expr {$noc_period - 0.544}] \
    -pitch [expr {4 * $noc_period}] -offset $start -starts_with POWER
  # Default via arrays between M6 and M7 break the deck's V6 spacing.
  add_pdn_connect -grid partition_$name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition_$name -layers {M7 M8}
}

# SRAMs
# Their supply pins are M4 bars across the body, crossed here by M5 straps.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set start [expr {ceil($left / $noc_period) * $noc_period + $free_centre - 0.16 - $left}]
  set name [$inst getName]
  # pdngen matches instances by regular expression, after list parsing has
  # taken the escapes out of the name, so every other character matches as any
  set pattern "^[regsub -all {[^A-Za-z0-9_]} $name .]\$"
  define_pdn_grid -macro -instances $pattern -name sram_$name -grid_over_boundary -voltage_domains CORE
  add_pdn_stripe -grid sram_$name -layer M5 -width 0.12 -spacing 0.2 -pitch $noc_period -offset $start \
    -starts_with POWER
  add_pdn_connect -grid sram_$name -layers {M4 M5}
  add_pdn_connect -grid sram_$name -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
}

# Strap ends at the partition pins
# The partitions' north and south pins are M5 stubs at their edges. A grid M5
# strap that ends in line with such a pin (107 of a partition's 717) leaves
# the pin reachable only through the strap's end, and the router stalled at
# about 420 markers there (record 16). So the grid keeps M3 to M5 out of a
# 0.6 um zone beside each partition edge, where a wire can come in on M4 and
# drop onto the pin. The rails under a zone are fed from the straps on either
# side. The zones are routing obstructions while pdngen runs, so that it ends
# the straps and sets their via stacks outside them.
set clearance [expr {round(0.6 * $dbu)}]
set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rdp_pc"} continue
  set box [$inst getBBox]
  lappend zones [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clearance}]]
  lappend zones [list [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMin]]
}
set tech [[ord::get_db] getTech]
set zone_obstructions {}
foreach zone $zones {
  foreach layer {M3 M4 M5} {
    lappend zone_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$zone]
  }
}

pdngen

foreach obstruction $zone_obstructions {
  odb::dbObstruction_destroy $obstruction
}
proc box_layers {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getName]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}
set in_zone 0
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[lsearch -regexp [box_layers $box] {^M[345]$}] < 0} continue
      foreach zone $zones {
        if {[overlaps $box {*}$zone]} {
          incr in_zone
          break
        }
      }
    }
  }
}
if {$in_zone > 0} {
  error "pdn: $in_zone supply shapes on M3 to M5 inside the zones beside the partition pins"
}

# Stacks over the partitions' arrays
# Where an M8 strap crosses a partition edge, the partition's M7 straps and
# their M7-M8 arrays (cuts at 78 nm) run on under the same strap as the
# grid's M5-M8 stacks (cuts at 80 nm). Two V7 arrays of different pitch
# that overlap break the V7 spacing and width rules (record 16), so such a
# stack is removed whole; its M5 strap is fed at its other crossings.
set partition_arrays {}
set stacks {}
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[box_layers $box] ne {M7 M8}} continue
      if {[$box getDX] > round(0.3 * $dbu)} {
        lappend partition_arrays $box
      } else {
        lappend stacks [list $swire $box]
      }
    }
  }
}
set margin [expr {round(0.1 * $dbu)}]
set removed_stacks 0
foreach stack $stacks {
  lassign $stack swire top
  set conflict 0
  foreach array $partition_arrays {
    if {[overlaps $array [expr {[$top xMin] - $margin}] [expr {[$top yMin] - $margin}] \
          [expr {[$top xMax] + $margin}] [expr {[$top yMax] + $margin}]]} {
      set conflict 1
      break
    }
  }
  if {!$conflict} continue
  set x1 [$top xMin]
  set x2 [$top xMax]
  set y1 [$top yMin]
  set y2 [$top yMax]
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getDX] > round(0.3 * $dbu)} continue
    if {[lsearch -exact {{M5 M6} {M6 M7} {M7 M8}} [box_layers $box]] < 0} continue
    if {[overlaps $box $x1 $y1 $x2 $y2]} {
      odb::dbSBox_destroy $box
    }
  }
  incr removed_stacks
}
puts "pdn: $removed_stacks grid stacks removed over the partitions' M7-M8 arrays"

# Strap ends snap to the crossing layer's tracks, a few nm past the die edge
# on M8 and M9. Those ends are cut back to the die.
set die [$block getDieArea]
set trimmed 0
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set x1 [expr {max([$box xMin], [$die xMin])}]
      set y1 [expr {max([$box yMin], [$die yMin])}]
      set x2 [expr {min([$box xMax], [$die xMax])}]
      set y2 [expr {min([$box yMax], [$die yMax])}]
      if {$x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax]} continue
      odb::dbSBox_create $swire [$box getTechLayer] $x1 $y1 $x2 $y2 [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}
puts "pdn: $trimmed strap ends cut back to the die"

# NoC tracks on M7
# The base die's NoC takes one third of the M7 tracks across the whole block,
# blocked here as bundles of 8 tracks in every 24. pdngen would clear its
# straps from the whole stretch between two bundles, so they come after it.
set tech [[ord::get_db] getTech]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set m7 [$tech findLayer M7]
set m7_pitch [expr {[$m7 getPitch] / double($dbu)}]
set m7_offset 0.016
set m7_half_width [expr {[$m7 getWidth] / 2.0 / $dbu}]
set noc_period [expr {24 * $m7_pitch}]
set noc_width [expr {7 * $m7_pitch + 2 * $m7_half_width}]
set noc_count 0
for {set x [expr {$m7_offset - $m7_half_width}]} {$x + $noc_width <= $die_width} {set x [expr {$x + $noc_period}]} {
  odb::dbObstruction_create $block $m7 \
    [expr {round($x * $dbu)}] 0 [expr {round(($x + $noc_width) * $dbu)}] [expr {round($die_height * $dbu)}]
  incr noc_count
}
puts [format "pdn: %d NoC bundles on M7, %.3f um wide every %.3f um" $noc_count $noc_width $noc_period]

# No supply wire or via may stand on a NoC track
set start [expr {$m7_offset - $m7_half_width}]
set overlaps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      if {"M7" ni $layers} continue
      set left [expr {[$box xMin] / double($dbu) - $start}]
      set right [expr {[$box xMax] / double($dbu) - $start}]
      set period [expr {floor($left / $noc_period)}]
      if {$left - $period * $noc_period < $noc_width || $right > ($period + 1) * $noc_period} {
        incr overlaps
      }
    }
  }
}
if {$overlaps > 0} {
  error "pdn: $overlaps supply shapes on M7 stand on NoC tracks"
}

write_db $::env(TOP_OUTPUT)
