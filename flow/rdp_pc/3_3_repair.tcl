# Electrical repair after placement

source $::env(REPO_ROOT)/flow/common/open_stage.tcl

# Clock gates keep the size and test enable that the RTL gave them. Their SE pins get a buffer
# of their own first, because the resizer can't split a net that has dont_touch loads and would
# leave scan_en without a tree.
set gates [get_cells * -filter "ref_name == ICGx1_ASAP7_75t_R"]
set test_enables {}
foreach pin [get_pins -of_objects $gates] {
  if {[string match */SE [get_full_name $pin]]} {
    lappend test_enables $pin
  }
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -load_pins $test_enables \
  -buffer_name scan_en_gate_buffer -net_name scan_en_gates
set_dont_touch $gates

# Each switching port gets a buffer of its own. buffer_ports leaves out the inputs under case
# analysis, and the PHY inputs, whose first cell is already the capture string's buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# scan_en is held by case analysis, which hides its 4,000 loads from the repair. Free it so
# that it gets a buffer tree.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design

# Setup repair in functional mode, with scan_en held low again
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# New buffers join the supplies
global_connect

write_db $::env(PC_OUTPUT)
