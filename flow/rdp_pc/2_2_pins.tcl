# PHY word on the south edge in lane order, core-side ports on the north edge

source $::env(REPO_ROOT)/flow/common/open_stage.tcl
source $::env(REPO_ROOT)/flow/common/phy_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# Pins sit on M5 tracks
set track_offset 0.012
set track_pitch 0.048
set pin_size {0.024 0.3}

proc on_track {x} {
  global track_offset track_pitch
  return [expr {$track_offset + $track_pitch * round(($x - $track_offset) / $track_pitch)}]
}

# PHY lanes spread evenly along the south edge, each lane's pins two tracks apart. The 339
# pins leave about three tracks a pin on the short edge.
set pin_step [expr {2 * $track_pitch}]
set group_pitch [expr {$core_width / [llength $phy_pin_groups]}]
set group_index 0
foreach group $phy_pin_groups {
  set group_width [expr {([llength $group] - 1) * $pin_step}]
  set x [on_track [expr {$core_left + ($group_index + 0.5) * $group_pitch - $group_width / 2}]]
  foreach pin $group {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pin_step}]
  }
  incr group_index
}

# North edge from west to east, with the settings and test inputs first, then core_clk, then the
# burst outputs, each bus in bit order
set north_patterns {
  cfg_slip[*] cfg_repair_en cfg_repair_lane[*] cfg_dbi_en cfg_update
  test_mode scan_en scan_in[*]
  core_clk core_rst_n
  stat_live stat_parity stat_corrected stat_uncorrectable
  burst_valid burst_lost burst_poison burst_data[*]
  scan_out[*]
}
set north_pins {}
foreach pattern $north_patterns {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lappend north_pins {*}[lsort -dictionary $names]
}
set north_step [expr {$track_pitch * floor($core_width / [llength $north_pins] / $track_pitch)}]
set x [on_track [expr {$core_left + ($core_width - ([llength $north_pins] - 1) * $north_step) / 2}]]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $north_step}]
}

# Every port must have found its edge
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $phy_pin_order [$bterm getName]] < 0 && [lsearch -exact $north_pins [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no edge for [join $unplaced {, }]"
}
puts "pins: [llength $phy_pin_order] south, [llength $north_pins] north at [format %.3f $north_step] um"

write_db $::env(PC_OUTPUT)
