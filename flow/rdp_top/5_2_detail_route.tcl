# Detailed route up to M7, around the NoC bundles that the floorplan left as M7 obstructions

set ::clock_tree_built 1
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl

# Strap ends at the partition pins
# The partitions' north and south pins are M5 stubs at their edges, and the
# grid's M5 straps end 96 nm short of those edges. A pin in line with a strap
# (107 of a partition's 717) can then be reached only through the strap's end,
# and the router stalls at about 420 shorts and spacing markers there. Each
# such end is cut back 0.6 um, with its via stacks down to M2, so that a wire
# can come in on M4 and drop onto the pin. The rails under the cut stay fed
# from the straps on either side.
set block [ord::get_db_block]
set clearance [expr {int(0.6 * [$block getDbUnitsPerMicron])}]
set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rdp_pc"} continue
  set box [$inst getBBox]
  lappend zones [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clearance}] north]
  lappend zones [list [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMin] south]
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
set cut_straps 0
set removed_vias 0
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      set layers [box_layers $box]
      if {[lsearch -regexp $layers {^M[345]$}] < 0} continue
      foreach zone $zones {
        lassign $zone x1 y1 x2 y2 side
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2} continue
        if {[$box isVia] || $layers ne "M5"} {
          odb::dbSBox_destroy $box
          incr removed_vias
        } elseif {$side eq "north"} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y2 [$box xMax] [$box yMax] [$box getWireShapeType]
          odb::dbSBox_destroy $box
          incr cut_straps
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $y1 [$box getWireShapeType]
          odb::dbSBox_destroy $box
          incr cut_straps
        }
        break
      }
    }
  }
}
puts "detailed route: $cut_straps strap ends cut back at the partition edges, $removed_vias via stack parts removed"
if {$cut_straps == 0} {
  error "detailed route: no strap end found at a partition edge"
}

# The router takes its layers from here, M1 serving only pin access
set_routing_layers -signal M2-M7 -clock M4-M7

set start [clock seconds]
detailed_route \
  -output_drc $::env(TOP_BUILD)/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

check_antennas -report_file $::env(TOP_BUILD)/reports/5_2_antennas.rpt

write_db $::env(TOP_OUTPUT)
