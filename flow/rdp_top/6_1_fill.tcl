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

write_db $::env(TOP_OUTPUT)
