# Filler and decap cells in the rows that remain

source $::env(REPO_ROOT)/flow/common/open_stage.tcl

# Every flavour's fillers are offered, since a gap beside an SLVT cell takes an SLVT filler. The
# one-site filler falls under the *xp* dont-use pattern, yet only it fits a one-site gap.
set fillers {}
foreach flavour {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
unset_dont_use [get_lib_cells {*/FILLER* */DECAP*}]
filler_placement $fillers
check_placement
global_connect

write_db $::env(PC_OUTPUT)
