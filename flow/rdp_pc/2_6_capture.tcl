# Capture strings in the rows along the south edge
# Each PHY bit's four delay cells and its capture flop are placed in the column of its lane,
# right above the lane's eight pins, in pin order. The strings then see the same short wire from
# their pins, and the capture flops sit on one compact branch of the rck tree. They are FIRM, so
# the placers build the rest of the partition around them.

source $::env(REPO_ROOT)/flow/common/open_stage.tcl
source $::env(REPO_ROOT)/flow/common/phy_pins.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set delay_cell HB4xp67_ASAP7_75t_L

# Each capture flop and its string, walking back from the flop's D to the PHY pin
set strings {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set cells [list $inst]
  set net [[$inst findITerm D] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $delay_cell} {
      break
    }
    set cells [linsert $cells 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $cells] > 1} {
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      error "capture: the string of [$inst getName] starts at no port"
    }
    dict set strings [$port getName] $cells
  }
}
puts "capture: [dict size $strings] strings"

# Rows from the south edge, with the taps already in them
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Columns along the south edge, two lanes each. A lane has about 1.2 um of pins, less than one
# capture flop, so each pair of neighbouring lanes shares a column and fills it in pin order.
# phy_valid, in the clock group, joins the column of the lane before it.
set site [[[lindex [lindex $rows 0] 1] getSite] getWidth]
set lanes_per_column 2
set column_count [expr {int(ceil(double($phy_lane_count) / $lanes_per_column))}]
set column_width [expr {$site * ([$core dx] / $column_count / $site)}]
set cursors {}
for {set column 0} {$column < $column_count} {incr column} {
  dict set cursors $column [list 0 [expr {[$core xMin] + $column * $column_width}]]
}

# Pack each lane group into the column under its pins, row by row
set placed 0
set deepest 0
set lane 0
foreach group $phy_pin_groups {
  if {"rck" in $group} {
    set column [expr {($lane - 1) / $lanes_per_column}]
  } else {
    set column [expr {$lane / $lanes_per_column}]
    incr lane
  }
  set left [expr {[$core xMin] + $column * $column_width}]
  set right [expr {$column == $column_count - 1 ? [$core xMax] : $left + $column_width}]

  lassign [dict get $cursors $column] row_index x
  lassign [lindex $rows $row_index] y row
  foreach pin $group {
    if {![dict exists $strings $pin]} {
      continue
    }
    foreach inst [dict get $strings $pin] {
      set width [[$inst getMaster] getWidth]
      while {1} {
        set blocked 0
        if {$x + $width > $right} {
          set blocked 1
        } elseif {[dict exists $taps $y]} {
          foreach span [dict get $taps $y] {
            if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
              set x [lindex $span 1]
              set blocked 2
            }
          }
        }
        if {$blocked == 0} {
          break
        }
        if {$blocked == 1} {
          incr row_index
          if {$row_index >= [llength $rows]} {
            error "capture: column $column is full"
          }
          lassign [lindex $rows $row_index] y row
          set x $left
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      incr placed
    }
  }
  dict set cursors $column [list $row_index $x]
  set deepest [expr {max($deepest, $row_index + 1)}]
}
puts "capture: $placed cells in the first $deepest rows"

write_db $::env(PC_OUTPUT)
