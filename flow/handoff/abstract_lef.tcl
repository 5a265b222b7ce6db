# LEF abstract of rdp_top for the chip, in openroad
# write_abstract_lef covers every layer that the block uses with one obstruction. Two layers are
# then opened up: M7 keeps the NoC's tracks free, since the chip routes the NoC across the block
# there, and M9 leaves the supply straps bare, since they are the block's supply pins. The
# supply pins are cut down to their M9 straps, which are the only ones the chip can reach.

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef.raw

# Outline minus a set of boxes, as boxes: the uncovered part of each strip between two x edges,
# with neighbouring strips of the same extent joined
proc outline_minus {outline boxes} {
  lassign $outline left bottom right top
  set edges [list $left $right]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > $left && $x < $right} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set strips {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set x0 [lindex $edges $index]
    set x1 [lindex $edges $index+1]
    set covered {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1} {
        lappend covered [list [expr {max($by0, $bottom)}] [expr {min($by1, $top)}]]
      }
    }
    set free {}
    set y $bottom
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend free [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} {
      lappend free [list $y $top]
    }
    if {[llength $strips] && [lindex $strips end 2] == $x0 && [lindex $strips end 1] eq $free} {
      lset strips end 2 $x1
    } else {
      lappend strips [list $x0 $free $x1]
    }
  }
  set found {}
  foreach strip $strips {
    lassign $strip x0 free x1
    foreach span $free {
      lappend found [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
    }
  }
  return $found
}

proc rect_lines {boxes dbu} {
  return [lmap box $boxes {
    format "        RECT  %s %s %s %s ;" {*}[lmap value $box {expr {$value / double($dbu)}}]
  }]
}

set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# NoC bundles, the M7 obstructions of the floorplan
set bundles {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bundles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $bundles]} {
  error "abstract_lef: no NoC bundles (M7 obstructions) in $::env(HANDOFF_DB)"
}

# Supply straps on M9
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "abstract_lef: no net $name"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
if {![llength $straps]} {
  error "abstract_lef: VDD and VSS have no pins on M9"
}
set openings [dict create M7 [outline_minus $outline $bundles] M9 [outline_minus $outline $straps]]

# Rewrite: supply pins keep their M9 shapes, and the M7 and M9 obstructions become the openings
set input [open $lef.raw]
set output [open $lef w]
set pin ""
set layer ""
set section ""
set replaced {}
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]
  if {$first eq "PIN"} {
    set pin [lindex $words 1]
    set section pin
  } elseif {$first eq "OBS"} {
    set section obs
  } elseif {$first eq "END" && ([lindex $words 1] eq $pin || $section eq "obs")} {
    set section ""
    set layer ""
  }
  if {$first eq "LAYER" && $section ne ""} {
    set layer [lindex $words 1]
  }

  if {$section eq "pin" && $pin in {VDD VSS} && $layer ne "" && $layer ne "M9"} {
    if {$first in {LAYER RECT POLYGON}} {
      continue
    }
  }
  if {$section eq "obs" && [dict exists $openings $layer]} {
    if {$first eq "LAYER"} {
      puts $output $line
      puts $output [join [rect_lines [dict get $openings $layer] $dbu] "\n"]
      lappend replaced $layer
      continue
    }
    if {$first in {RECT POLYGON}} {
      continue
    }
  }
  puts $output $line
}
close $input
close $output
file delete $lef.raw

foreach name {M7 M9} {
  if {$name ni $replaced} {
    error "abstract_lef: the written abstract has no $name obstruction to open"
  }
}
puts [format "abstract_lef: %s, %d NoC bundles left open on M7, %d supply straps on M9" $lef \
  [llength $bundles] [llength $straps]]
