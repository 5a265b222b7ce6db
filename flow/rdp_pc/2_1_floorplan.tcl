# Outline from the synthesized cell area

source $::env(REPO_ROOT)/flow/common/open_stage.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area, each plain flop counted at the size of its scan twin
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core at 56% of that area plus 11% for taps, repair buffers, the clock trees and hold buffers,
# which added 4.8% to the cell area after the trees. The outline is a tall rectangle of the
# planned 55 um wide by 105 um shape. Four partitions and three channels make the block's
# width, and the PHY word runs along the short south edge.
set utilization 0.56
set growth 1.11
set width_per_height [expr {55.0 / 105.0}]
set core_area [expr {$cell_area * $growth / $utilization}]

set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * ceil(sqrt($core_area * $width_per_height) / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]

# A margin of four rows keeps the M5 straps clear of the edge pins
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: %d flops, cell area %.1f um2 with scan, core %.3f x %.3f um, die %.3f x %.3f um" \
  $flop_count $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

write_db $::env(PC_OUTPUT)
