# A placed top with every floorplan and scan target broken once

read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Partitions out of order, which also widens a channel
set one [$block findInst u_pc1]
set two [$block findInst u_pc2]
lassign [$one getLocation] x1 y1
lassign [$two getLocation] x2 y2
$one setPlacementStatus PLACED
$two setPlacementStatus PLACED
$one setLocation $x2 $y2
$two setLocation $x1 $y1

# A read data pin on the south edge
place_pin -pin_name {rd0_data[0]} -layer M5 -location {100.0 0} -pin_size {0.024 0.3} -force_to_die_boundary

# One SRAM turned so that its pair no longer faces
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# Every other NoC bundle removed
set index 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] ne "M7"} continue
  if {$index % 2 == 1} {
    odb::dbObstruction_destroy $obstruction
  }
  incr index
}

# Rows in the north half removed, so the cells crowd the rest
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] > [$die yMax] / 2} {
    odb::dbRow_destroy $row
  }
}

# Chains 32 and 33 joined into one of about 1,450 flops
set out32 [$block findBTerm {scan_out[32]}]
set out33 [$block findBTerm {scan_out[33]}]
set end32 [$out32 getNet]
set end33 [$out33 getNet]
set start33 [[$block findBTerm {scan_in[33]}] getNet]
foreach iterm [$start33 getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $end32
  }
}
$out32 disconnect
$out33 disconnect
$out32 connect $end33

write_db $::env(BAD)
