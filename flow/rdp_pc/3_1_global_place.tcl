# Timing-driven global placement

source $::env(REPO_ROOT)/flow/common/open_stage.tcl

# The matched capture strings stay as the RTL built them. Every PHY bit keeps the same four
# delay cells and the same nets between them, which the resizer inside the timing-driven placer
# would otherwise remove as buffers.
set keep_cells [get_cells * -filter "ref_name == HB4xp67_ASAP7_75t_L"]
set_dont_touch $keep_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $keep_cells]]

global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

write_db $::env(PC_OUTPUT)
