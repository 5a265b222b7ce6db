# Open the previous stage's database with timing views, parasitics estimate and constraints

source $::env(REPO_ROOT)/flow/common/kit.tcl
read_db $::env(PC_INPUT)

read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_pc.sdc

# The same cells are barred as in synthesis. Since SDF* is among them, the resizer never swaps a
# scan flop away from LVT.
set_dont_use $::env(PC_DONT_USE)
source $kit_dir/setRC.tcl

# Wires of the clock trees are planned on M5, which has 19 ohm/um against the platform's 51
set_wire_rc -clock -layer M5

# Signal routing stops at M6, since M7 and above belong to the top. The floorplan stage has no
# tracks yet.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M6 -clock M4-M6
}
