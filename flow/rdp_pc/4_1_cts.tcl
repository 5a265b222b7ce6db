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

# Test branch
# In shift the top drives scan_clk into core_clk, and the rck mux passes core_clk to the rck
# tree. The tree builder takes the mux's core_clk input for a sink of the core tree and pads it
# to the core registers' depth (twelve delay buffers, about 200 ps), so that the rck registers
# came 380 ps after the core registers in shift and every crossing path between the two trees
# missed hold by up to 317 ps (sign-off of the first routed partition). The branch is taken off
# the core tree here: its delay buffers are removed, and one buffer beside the port drives it.
# The core tree then gets a delay chain at its root, so that its registers see the clock when
# the rck registers do in shift: core tree = test branch + mux + rck tree below the mux.
set and_net [[[$block findInst [get_full_name $rck_mux]] findITerm B] getNet]
set test_and [[$and_net getFirstOutput] getInst]
set branch_pin [$test_and findITerm A]
set branch_net [$branch_pin getNet]
if {![string match *core_clk* [$branch_net getName]]} {
  error "4_1_cts: the test AND's A pin is on [$branch_net getName], not on the core_clk tree"
}
set removed 0
while {[$branch_net getFirstOutput] ne "NULL"} {
  set driver [[$branch_net getFirstOutput] getInst]
  if {![string match delaybuf_* [$driver getName]]} {
    break
  }
  set upstream [[$driver findITerm A] getNet]
  foreach iterm [$branch_net getITerms] {
    if {[$iterm getInst] ne $driver} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $branch_net
  set branch_net $upstream
  incr removed
}
set port_net [[$block findBTerm core_clk] getNet]
set core_loads [lmap iterm [$port_net getITerms] {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
$branch_pin disconnect
$branch_pin connect $port_net
estimate_parasitics -placement
set port_box [[$block findBTerm core_clk] getBBox]
set port_xy [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu)}]]
set and_box [$test_and getBBox]
set and_xy [list [expr {[$and_box xMin] / double($dbu)}] [expr {[$and_box yMin] / double($dbu)}]]
insert_buffer -buffer_cell $tree_buffer -net [get_nets [$port_net getName]] \
  -load_pins [get_pins [$test_and getName]/A] -buffer_name test_branch -net_name test_branch \
  -location [list [expr {([lindex $port_xy 0] + [lindex $and_xy 0]) / 2.0}] \
                  [expr {([lindex $port_xy 1] + [lindex $and_xy 1]) / 2.0}]]
puts "4_1_cts: test branch: $removed delay buffers removed, one buffer from the core_clk port"

# Mean clock arrival at a clock's registers, at SS on placement parasitics
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc tree_means {rck_mux} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mux_out [get_pins [get_full_name $rck_mux]/Y]
  # all_registers -clock core_clk also lists the rck registers behind the test mux
  set rck_pins [all_registers -clock rck -clock_pins]
  set rck_names [lmap pin $rck_pins {get_full_name $pin}]
  set core_pins [lmap pin [all_registers -clock core_clk -clock_pins] {
    if {[get_full_name $pin] in $rck_names} continue
    set pin
  }]
  set rck_tree [expr {[mean_arrival $rck_pins] - [get_property $mux_out arrival_max_rise]}]
  set core [mean_arrival $core_pins]
  set_case_analysis 1 [get_ports test_mode]
  set test_mux [get_property $mux_out arrival_max_rise]
  set_case_analysis 0 [get_ports test_mode]
  return [list $rck_tree $core $test_mux]
}
lassign [tree_means $rck_mux] rck_tree core_mean test_mux
set shift_gap [expr {$test_mux + $rck_tree - $core_mean}]
puts [format "4_1_cts: rck tree below the mux %.1f ps, core registers %.1f ps, mux output in shift %.1f ps: gap %.1f ps" \
  $rck_tree $core_mean $test_mux $shift_gap]

# Delay chain at the core tree's root, in tree buffers (about 16 ps each at SS)
# The chain aims 10 ps short: with eight buffers for a gap of 129.5 ps the routed core registers
# came 16.5 ps after the rck registers in shift at both SS and FF (mean arrivals, extracted),
# and 244 paths from rck to core registers missed hold at FF by up to 16 ps.
set chain [expr {max(0, int(round(($shift_gap - 10.0) / 16.0)))}]
set chain_loads $core_loads
for {set index 0} {$index < $chain} {incr index} {
  insert_buffer -buffer_cell $tree_buffer -net [get_nets [$port_net getName]] -load_pins $chain_loads \
    -buffer_name core_delay -net_name core_delay -location $port_xy
  # The new buffer drives the chain's last loads; it takes a numbered name of its own
  set added [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $chain_loads 0]] \
    -filter "direction == output"]]
  set chain_loads [get_pins [get_full_name $added]/A]
}
lassign [tree_means $rck_mux] rck_tree core_mean test_mux
puts [format "4_1_cts: %d delay buffers at the core root: core registers %.1f ps, rck registers in shift %.1f ps" \
  $chain $core_mean [expr {$test_mux + $rck_tree}]]

estimate_parasitics -placement
detailed_placement
check_placement -verbose

# Tree buffers join the supplies
global_connect

write_db $::env(PC_OUTPUT)
