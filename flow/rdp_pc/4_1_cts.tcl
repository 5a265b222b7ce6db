# Clock trees for rck and core_clk

source $::env(REPO_ROOT)/flow/common/open_stage.tcl

# The capture strings keep their cells, as in placement
set keep_cells [get_cells * -filter "ref_name == HB4xp67_ASAP7_75t_L"]
set_dont_touch $keep_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $keep_cells]]

# Clock gates are dont_touch since placement repair, but the tree builder must reconnect
# their clock pins. They get it back once the trees are built.
set gates [get_cells * -filter "ref_name == ICGx1_ASAP7_75t_R"]
unset_dont_touch $gates

# The test mux ahead of the rck tree maps to an AO21x1, whose 50 ps and 70 ps slew add to every
# rck flop, the capture flops included. A stronger drive keeps their hold against the strings.
set rck_mux [get_cells -of_objects [get_pins -of_objects [get_nets rck_clock] -filter "direction == output"]]
replace_cell $rck_mux AO21x2_ASAP7_75t_L

# Capture flops get a branch of their own, under one buffer at their centre, so that the tree
# builder balances them as one group. Each PHY bit then sees the same clock arrival within a few
# ps, and the lanes' arrival spread stays well inside its limit. A BUFx16f is used because the
# tree builder skips a net that already has one of its own tree buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_clocks [get_pins -of_objects [get_cells u_capture.captured_*] -filter "name == CLK"]
set x_sum 0.0
set y_sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_capture.captured_* [$inst getName]]} {
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
  }
}
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net rck_clock -load_pins $capture_clocks \
  -buffer_name capture_root -net_name capture_rck -location [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
detailed_placement

# BUFx12 trees on M5 wires (set_wire_rc -clock in open_stage.tcl)
# Clusters of up to 30 sinks within 60 um keep the gated branches shallow. With the default
# clusters the ungated registers were padded to the gates' depth, and rck skew was 104 ps.
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list $tree_buffer \
  -root_buf $tree_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -repair_clock_nets

set_dont_touch $gates

estimate_parasitics -placement
detailed_placement
check_placement -verbose

# Tree buffers join the supplies
global_connect

write_db $::env(PC_OUTPUT)
