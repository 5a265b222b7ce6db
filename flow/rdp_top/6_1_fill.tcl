# Filler cells in the rows that remain

source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl

# Floating pads of removed stacks
# 2_2_pdn removes the grid stacks that overlap the partitions' M7-M8 arrays
# but leaves the M6 pad between their cuts, which then connects to nothing
# (36 on VDD in the port strip in run 17). Each supply shape on M6 that no
# via on M6 touches is removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {2 * $dbu}]
set floating 0
foreach rail {VDD VSS} {
  set vias {}
  set pads {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {"M6" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        for {set key [expr {[$box xMin] / $bucket}]} {$key <= [$box xMax] / $bucket} {incr key} {
          dict lappend vias $key $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        lappend pads $box
      }
    }
  }
  foreach pad $pads {
    set touched 0
    for {set key [expr {[$pad xMin] / $bucket}]} {$key <= [$pad xMax] / $bucket && !$touched} {incr key} {
      if {![dict exists $vias $key]} continue
      foreach via [dict get $vias $key] {
        if {[$via xMax] >= [$pad xMin] && [$via xMin] <= [$pad xMax] \
              && [$via yMax] >= [$pad yMin] && [$via yMin] <= [$pad yMax]} {
          set touched 1
          break
        }
      }
    }
    if {!$touched} {
      odb::dbSBox_destroy $pad
      incr floating
    }
  }
}
puts "fill: $floating floating supply pads on M6 removed"

# Fill comes after routing, so no decap is used: its M1 shapes could land
# beside routed M1 wires. Every flavour's fillers are offered, since a gap
# beside an SLVT cell takes an SLVT filler. The one-site filler falls under
# the *xp* dont-use pattern, yet only it fits a one-site gap.
set fillers {}
foreach flavour {L SL R} {
  foreach cell {FILLERxp5 FILLER} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
unset_dont_use [get_lib_cells */FILLER*]
filler_placement $fillers
check_placement
global_connect

# Every supply pin must be on its net, the port buffers' too, which
# 3_2_place connects since global_connect passes over dont-touch cells
set block [ord::get_db_block]
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[dict exists $supply_nets [[$iterm getMTerm] getSigType]] && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  error "fill: $open_supply supply pins are on no net"
}

write_db $::env(TOP_OUTPUT)
