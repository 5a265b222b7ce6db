# Filler cells in the rows that remain

source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl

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
