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

# Pack one lane group into its column, row by row
set placed 0
set deepest 0
foreach group $phy_pin_groups {
  set xs {}
  foreach pin $group {
    set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set pitch [expr {[$core dx] / [llength $phy_pin_groups]}]
  set center [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set left [expr {max([$core xMin], $center - $pitch / 2)}]
  set right [expr {min([$core xMax], $center + $pitch / 2)}]

  set row_index 0
  lassign [lindex $rows 0] y row
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + $site * int(ceil(double($left - $origin) / $site))}]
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
          lassign [lindex $rows $row_index] y row
          set x [expr {$origin + $site * int(ceil(double($left - $origin) / $site))}]
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      incr placed
    }
  }
  set deepest [expr {max($deepest, $row_index + 1)}]
}
puts "capture: $placed cells in the first $deepest rows"

write_db $::env(PC_OUTPUT)
