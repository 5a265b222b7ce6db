# rdp_top placement: global placement, twelve scan chains by location, repair, legal placement

source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# Each PHY bit, word clock and word-clock reset gets the same buffer in the
# strip below its partition pin, so the capture timing that the partition
# matches at its pins is shifted alike for every bit. buffer_ports leaves the
# clock ports out, so these are made here, and they and their nets are kept
# from repair. The other ports get buffers from buffer_ports.
set phy_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set phy_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(phy\d_|rck\d)} $name]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block $phy_buffer "port_buffer_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  set buffered [odb::dbNet_create $block "[$net getName]_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  if {[$net getSigType] eq "CLOCK"} {
    $buffered setSigType CLOCK
  }
  set pin_box [[lindex $loads 0] getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] / 2}]
  $buffer setPlacementStatus PLACED
  # global_connect passes over dont-touch cells, so the supplies go on first
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  $buffered setDoNotTouch 1
  incr phy_buffers
}
puts "place: $phy_buffers PHY, word-clock and reset ports buffered in the port strip"
buffer_ports -inputs -outputs

# Global placement
# The band is planned at 52%, so the placer may fill it to 60% locally.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Scan chains
# Twelve chains of equal length, each a run of flops sorted by x and then
# serpentine in y, so that a chain covers one strip of the band. The first
# stage of a synchronizer feeds only its second stage, so the second stage
# always follows the first in a chain.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set chain_count 12
set flop_count [llength $flops]
set follower {}
set followed {}
foreach entry $flops {
  set inst [lindex $entry 2]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 2} continue
  foreach load $loads {
    set other [$load getInst]
    if {$other eq $inst} continue
    if {[[$load getMTerm] getName] eq "D" && [$other findITerm SI] ne "NULL"} {
      dict set follower $inst $other
      dict set followed $other 1
    }
  }
}

set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $flop_count / $chain_count}]
  set last [expr {($c + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order {}
  foreach entry [concat $west $east] {
    set inst [lindex $entry 2]
    if {[dict exists $followed $inst]} continue
    lappend order $inst
    while {[dict exists $follower $inst]} {
      set inst [dict get $follower $inst]
      lappend order $inst
    }
  }
  lappend chains $order
}

# Stitch: QN of each flop to SI of the next, scan_in[32 + c] to the first
# SI and the last QN to scan_out[32 + c], which the RTL ties low
set c 0
foreach order $chains {
  set port [expr {32 + $c}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  # The old net keeps the port's name and a tie buffer driving it, which the netlist writer
  # would short onto the port, so its dead driver chain goes back to the tie
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set next NULL
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
    set old $next
  }
  $scan_out connect $previous
  puts "scan chain [expr {32 + $c}]: [llength $order] flops"
  incr c
}

# Ties
# Synthesis leaves one tie cell for every constant, so the SRAMs' write masks
# hang on one net of over 1,000 pins across the band. Each pin gets its own
# tie beside it instead.
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]

# One tie per pin gave 1,027 tie cells (45 um2, 0.3% of the rows, record 17).
# An SRAM's 64 write-mask pins stand within about 3 um on its west edge, so
# each run of 16 of them, in the order of their height, shares the tie of its
# middle pin: a net of 16 pins and a few um, well inside the fanout cap of 24.
proc tie_share {group_size} {
  set block [ord::get_db_block]
  set removed 0
  set groups 0
  foreach sram [$block getInsts] {
    if {![string match fakeregfile_* [[$sram getMaster] getName]]} continue
    set pins {}
    foreach iterm [$sram getITerms] {
      if {![string match {wmask_in*} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
      set tie NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set tie [$other getInst]
        }
      }
      if {$tie eq "NULL" || ![string match TIEHI* [[$tie getMaster] getName]]} continue
      lappend pins [list [[$iterm getBBox] yMin] $iterm $tie $net]
    }
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
      set group [lrange $pins $first [expr {$first + $group_size - 1}]]
      set keep [lindex $group [expr {[llength $group] / 2}]]
      set keep_net [lindex $keep 3]
      foreach pin $group {
        lassign $pin y iterm tie net
        if {$net eq $keep_net} continue
        $iterm disconnect
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        $iterm connect $keep_net
        incr removed
      }
      incr groups
    }
  }
  puts "ties: $groups write-mask groups of up to $group_size pins share a tie, $removed tie cells removed"
  if {$groups == 0} {
    error "ties: no SRAM write-mask pin found on a tie of its own"
  }
}
tie_share 16

# Repair and legal placement
# The slot FIFOs' pointers and the write addresses fan out to hundreds of
# pins, so the flow caps fanout well below the library's limit.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
detailed_placement
if {[catch {check_placement -verbose} message]} {
  write_db $::env(TOP_BUILD)/3_2_place_unchecked.odb
  error $message
}
estimate_parasitics -placement

write_db $::env(TOP_OUTPUT)

# Placed figures at SS
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
