# rdp_top floorplan: outline from the partitions, the band and its track demand

source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# Hard objects
set named {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rdp_pc"} {
    lappend named [list [$inst getName] $inst]
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend srams $inst
  }
}
set partitions {}
foreach entry [lsort -dictionary -index 0 $named] {
  lappend partitions [lindex $entry 1]
}
if {[llength $partitions] != 4 || [llength $srams] != 16} {
  error "expected 4 partitions and 16 SRAMs, found [llength $partitions] and [llength $srams]"
}

set partition_master [$db findMaster rdp_pc]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set sram_master [$db findMaster fakeregfile_128x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Placement grid
# Partition and SRAM origins sit on 0.432 um, a common multiple of the site
# width and the M5 pitch, and on 2.16 um vertically (8 rows, 45 M4 tracks),
# so that pins land on tracks and rows stay whole.
set grid_x 0.432
set grid_y 2.16
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Partition row along the south edge
# A strip of eight rows below the partitions holds a buffer for each PHY,
# word-clock and reset port, so that no port meets a partition pin directly.
set port_strip [expr {2 * $grid_y}]
set channel 6.0
set partition_x {}
for {set k 0} {$k < 4} {incr k} {
  lappend partition_x [snap_up [expr {$k * ($partition_width + $channel)}] $grid_x]
}
set die_width [snap_up [expr {[lindex $partition_x 3] + $partition_width}] $grid_x]
set middle_x [expr {$die_width / 2.0}]

# Slice columns
# Column k stands above partition k and reaches halfway into the channels.
set column_left {}
set column_right {}
for {set k 0} {$k < 4} {incr k} {
  set left [expr {$k == 0 ? 0.0 : [lindex $partition_x $k] - $channel / 2.0}]
  set right [expr {$k == 3 ? $die_width : [lindex $partition_x $k] + $partition_width + $channel / 2.0}]
  lappend column_left $left
  lappend column_right $right
}

# Bank and slice of each SRAM, from its write data
# Bank p is written by partition p, and SRAM k of the bank takes burst bits
# 64k to 64k+63.
set sram_of {}
set crossing_write 0
foreach sram $srams {
  set bank -1
  set slice -1
  foreach iterm [$sram getITerms] {
    if {![string match wdata_in* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set p [lsearch $partitions $inst]
      if {$p < 0} continue
      regexp {\[(\d+)\]} [[$other getMTerm] getName] -> bit
      set bank $p
      set slice [expr {$bit / 64}]
      set partition_centre [expr {[lindex $partition_x $p] + $partition_width / 2.0}]
      set column_centre [expr {([lindex $column_left $slice] + [lindex $column_right $slice]) / 2.0}]
      if {($partition_centre < $middle_x) != ($column_centre < $middle_x)} {
        incr crossing_write
      }
    }
  }
  if {$bank < 0} {
    error "[$sram getName]: no partition drives its write data"
  }
  if {[dict exists $sram_of $bank,$slice]} {
    error "two SRAMs hold bank $bank slice $slice"
  }
  dict set sram_of $bank,$slice $sram
}

# SRAM address and enable nets leave the queues at the middle of the band
set control_nets {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(waddr_in|raddr_in|wen_in|ren_in)} $pin]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set control_nets [$net getName] 1
    }
  }
}
set crossing_control [dict size $control_nets]
set demand [expr {$crossing_write + $crossing_control}]

# Horizontal tracks
# Over the SRAM row only M6 runs horizontally, and those tracks are taken by
# the read data that crosses from one logic channel of a column to the other.
# So the strip below the row carries every crossing net on M2, M4 and M6,
# half of whose tracks we leave to the strip's own logic. M6 carries no power
# over the band.
set pitch_m2 [expr {[[$tech findLayer M2] getPitch] / double($dbu)}]
set pitch_m4 [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set pitch_m6 [expr {[[$tech findLayer M6] getPitch] / double($dbu)}]
set usable_in_strip 0.5
set capacity_strip [expr {(1.0 / $pitch_m2 + 1.0 / $pitch_m4 + 1.0 / $pitch_m6) * $usable_in_strip}]
set strip_height [expr {$demand / $capacity_strip}]

# Band area at the planned utilization
# Each plain flop counts at the size of its scan twin, and 6% is added for
# taps, repair buffers and the clock tree, as in the partition.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set utilization 0.52
set growth 1.06
set sram_area [expr {16 * $sram_width * $sram_height}]
set macro_halo 1.08

# Logic channels
# In each column the SRAMs stand in two mirrored pairs, each pair's pin edges
# facing a channel of its own. The channels are kept for the SRAMs' wires and
# get no logic, so their area is added to the band as the SRAMs' is.
set logic_channel {}
set channel_area 0.0
for {set k 0} {$k < 4} {incr k} {
  set width [expr {[lindex $column_right $k] - [lindex $column_left $k]}]
  set channel [expr {($width - 4 * $sram_width - 4 * $macro_halo) / 2.0}]
  lappend logic_channel $channel
  set channel_area [expr {$channel_area + 2 * $channel * ($sram_height + 2 * $macro_halo)}]
}
set band_area [expr {$cell_area * $growth / $utilization + $sram_area + $channel_area}]

# Band height
# The strip, the SRAM row with its halos, and the logic above must all fit.
# Whichever of track demand and area asks more sets the height.
set partition_top [expr {$port_strip + $partition_height}]
set sram_y [snap_up [expr {$partition_top + $macro_halo + $strip_height}] $grid_y]
set height_by_tracks [expr {$sram_y + $sram_height + $macro_halo - $partition_top}]
set height_by_area [expr {$band_area / $die_width}]
set band_height [expr {max($height_by_tracks, $height_by_area)}]
# The top rows left empty for the straps' ends (below) come on top of the band
set edge_rows 1.08
set die_height [snap_up [expr {$partition_top + $band_height + $edge_rows}] $grid_y]

puts [format "floorplan: partition %.2f x %.2f um, SRAM %.2f x %.2f um" \
  $partition_width $partition_height $sram_width $sram_height]
puts [format "floorplan: top cell area %.0f um2, band area at %.0f%% %.0f um2" \
  $cell_area [expr {$utilization * 100}] $band_area]
puts [format "floorplan: crossing nets %d (write %d, address and enable %d)" \
  $demand $crossing_write $crossing_control]
puts [format "floorplan: strip %.1f tracks per um, strip height %.2f um, channel area %.0f um2" \
  $capacity_strip $strip_height $channel_area]
puts [format "floorplan: band by tracks %.2f um, by area %.2f um" $height_by_tracks $height_by_area]
puts [format "floorplan: outline %.3f x %.3f um, band %.3f um, SRAM row at %.3f um" \
  $die_width $die_height [expr {$die_height - $partition_top}] $sram_y]

# The core stops four rows short of the north and south edges. The M5
# straps end short of the pins on those edges, and a rail beyond their ends
# is fed only along M1 and M2 (53 mV of drop on the north row of record 13's
# grid, in a grid probe of its placement).
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_rows $die_width [expr {$die_height - $edge_rows}]]
source $kit_dir/openRoad/make_tracks.tcl

# Partitions
for {set k 0} {$k < 4} {incr k} {
  set inst [lindex $partitions $k]
  place_macro -macro_name [$inst getName] -location [list [lindex $partition_x $k] $port_strip] -orientation R0
  $inst setPlacementStatus FIRM
}

# SRAMs in mirrored pairs
# In each column the pairs are banks 0 and 1, then 2 and 3. The left SRAM
# of a pair is mirrored so that both pin edges face the logic channel.
for {set k 0} {$k < 4} {incr k} {
  set left [lindex $column_left $k]
  set channel [lindex $logic_channel $k]
  set positions [list \
    [expr {$left + $macro_halo}] \
    [expr {$left + $macro_halo + $sram_width + $channel}] \
    [expr {$left + 3 * $macro_halo + 2 * $sram_width + $channel}] \
    [expr {$left + 3 * $macro_halo + 3 * $sram_width + 2 * $channel}]]
  set x_of {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set sram [dict get $sram_of $bank,$k]
    set x [expr {round([lindex $positions $bank] / $grid_x) * $grid_x}]
    lappend x_of $x
    set orientation [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation $orientation
    $sram setPlacementStatus FIRM
  }

  # Left open, global placement fills each channel with crossbar logic, whose
  # wires to the other pair then overflow M6 over the SRAM backs. A soft
  # blockage keeps it out and still lets ties and repair buffers sit at the pins.
  foreach pair {0 2} {
    set x1 [expr {[lindex $x_of $pair] + $sram_width}]
    set x2 [lindex $x_of [expr {$pair + 1}]]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x1 * $dbu)}] [expr {round(($sram_y - $macro_halo) * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round(($sram_y + $sram_height + $macro_halo) * $dbu)}]]
    $blockage setSoft
  }
  puts [format "floorplan: column %d logic channels %.2f um" $k [expr {[lindex $x_of 1] - [lindex $x_of 0] - $sram_width}]]
}

# Rows and taps
# Rows narrower than 5 um (the channels between partitions and the gaps
# between SRAM backs) are left out, so no logic lands there.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width 5.0

# Pins
# Each port whose net reaches a partition's south pin is placed on the die
# edge right below that pin, on the same layer, with the port strip between. All others go on the north edge: read
# data above its slice column, the partitions' scan ports above their
# partition, and the tag, register, clock and test ports at the middle.
set pin_depth 0.3
set data_pitch 0.144
set north_pitch 0.096
set m5 [$tech findLayer M5]
set m5_pitch [expr {[$m5 getPitch] / double($dbu)}]
set m5_offset 0.012
set north {}
set middle {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set south_pin ""
  foreach iterm [$net getITerms] {
    if {[lsearch $partitions [$iterm getInst]] < 0} continue
    set box [$iterm getBBox]
    set inst_box [[$iterm getInst] getBBox]
    if {[$box yMin] - [$inst_box yMin] < [$inst_box yMax] - [$box yMax]} {
      set south_pin $iterm
    }
  }
  if {$south_pin ne ""} {
    set box [$south_pin getBBox]
    set shape [lindex [[lindex [[$south_pin getMTerm] getMPins] 0] getGeometry] 0]
    set layer_name [[$shape getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $layer_name -location [list $x 0] \
      -pin_size [list [expr {[$box dx] / double($dbu)}] $pin_depth] -force_to_die_boundary
  } elseif {[regexp {^rd([01])_data\[(\d+)\]$} $name -> port bit]} {
    set lane [expr {$bit / 256}]
    set slice [expr {($bit % 256) / 64}]
    set index [expr {(2 * $port + $lane) * 64 + $bit % 64}]
    set centre [expr {([lindex $column_left $slice] + [lindex $column_right $slice]) / 2.0}]
    lappend north [list [expr {$centre + ($index - 127.5) * $data_pitch}] $name]
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < 32} {
    set k [expr {$bit / 8}]
    set index [expr {($direction eq "in" ? 0 : 8) + $bit % 8}]
    set right [lindex $column_right $k]
    lappend north [list [expr {$right - 4.0 - (16 - $index) * $north_pitch}] $name]
  } else {
    lappend middle $name
  }
}

# Middle group, in port order from west to east
set order {rd0_* tag0_* cfg_* irq core_* scan_clk test_mode scan_en scan_* tag1_* rd1_*}
set ranked {}
foreach name $middle {
  set rank 0
  foreach pattern $order {
    if {[string match $pattern $name]} break
    incr rank
  }
  lappend ranked [list $rank $name]
}
set ranked [lsort -dictionary -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]
set count [llength $ranked]
set index 0
foreach entry $ranked {
  lappend north [list [expr {$middle_x + ($index - $count / 2.0) * $north_pitch}] [lindex $entry 1]]
  incr index
}

# North pins on M5 tracks, at least two tracks apart, in the wanted order
set north [lsort -real -index 0 $north]
set slots {}
set previous -100
foreach entry $north {
  set slot [expr {max(round(([lindex $entry 0] - $m5_offset) / $m5_pitch), $previous + 2)}]
  lappend slots $slot
  set previous $slot
}
set last_slot [expr {int(($die_width - 1.0 - $m5_offset) / $m5_pitch)}]
for {set i [expr {[llength $slots] - 1}]} {$i >= 0} {incr i -1} {
  set slot [expr {min([lindex $slots $i], $last_slot)}]
  lset slots $i $slot
  set last_slot [expr {$slot - 2}]
}
if {[lindex $slots 0] * $m5_pitch < 1.0} {
  error "north edge holds too few M5 tracks for [llength $north] pins"
}
foreach entry $north slot $slots {
  place_pin -pin_name [lindex $entry 1] -layer M5 \
    -location [list [expr {$m5_offset + $slot * $m5_pitch}] $die_height] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

write_db $::env(TOP_OUTPUT)
