# rdp_top constraints for the modes func and shift (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "rdp_top.sdc: unknown mode $mode"
}

# The flow leaves scan_en free so that the stitched shift paths get hold repair
# at core_clk. Sign-off holds it by case analysis in both modes.
set scan_enable_free [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]

# Port groups
set tag_inputs [get_ports {tag0_valid* tag0_pc* tag0_slot* tag0_pos* tag1_valid* tag1_pc* tag1_slot* tag1_pos*}]
set tag_outputs [get_ports {tag0_ready tag1_ready}]
set read_outputs [get_ports {rd0_valid* rd0_data* rd0_id* rd0_poison* rd1_valid* rd1_data* rd1_id* rd1_poison*}]
set read_inputs [get_ports {rd0_ready rd1_ready}]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata* irq}]
set reset_inputs [get_ports {core_rst_n rck0_rst_n rck1_rst_n rck2_rst_n rck3_rst_n}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Core clock
# In func the root mux passes core_clk, in shift scan_clk.
if {$mode eq "func"} {
  create_clock -name core_clk -period 941.2 [get_ports core_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -hold 10 [get_clocks core_clk]
}

# Word clocks of the four pseudo-channels
# They meet core_clk inside the partitions, whose own constraints bound those
# crossings, and at this level only on the partitions' scan ports (below).
if {$mode eq "func"} {
  foreach k {0 1 2 3} {
    create_clock -name rck$k -period 1000 [get_ports rck$k]
    set_clock_uncertainty -setup 30 [get_clocks rck$k]
    set_clock_uncertainty -hold 10 [get_clocks rck$k]
  }
}

# Scan clock
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
  # Functional mode: the root mux passes core_clk.
  set_case_analysis 0 [get_ports test_mode]
  if {!$scan_enable_free} {
    # Functional mode: scan flops take D and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # Shift mode runs every register on scan_clk through the scan path.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  # In shift each partition's rck mux takes its core_clk pin, so the word
  # clocks reach no register and are held low.
  set_case_analysis 0 [get_ports {rck0 rck1 rck2 rck3}]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Timing reference of the core-side interfaces
if {$mode eq "shift"} {
  set core [at_mean_arrival scan_clk]
} else {
  set core [at_mean_arrival core_clk]
}

# Tag interface
set_input_delay {*}$core -max 470 $tag_inputs
set_input_delay {*}$core -min 0 $tag_inputs
set_output_delay {*}$core -max 425 $tag_outputs
set_output_delay {*}$core -min 0 $tag_outputs

# Read ports
set_output_delay {*}$core -max 425 $read_outputs
set_output_delay {*}$core -min 0 $read_outputs
set_input_delay {*}$core -max 380 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs

# PHY read words
# Launched on the rck rise and timed from the rck pin. In shift the PHY word
# is static and the partitions clock their capture flops from the scan tree,
# so it is timed like any other input of that tree.
foreach k {0 1 2 3} {
  set phy_inputs [get_ports "phy${k}_data* phy${k}_valid"]
  if {$mode eq "shift"} {
    set word_clock $core
  } else {
    set word_clock [list -clock rck$k]
  }
  set_input_delay {*}$word_clock -max 380 $phy_inputs
  set_input_delay {*}$word_clock -min 60 $phy_inputs
}

# Scan data and enable
# In shift the tester owns 40% of the scan period on each side. In func the
# scan ports are budgeted like the tag interface, so that the chains' ends
# are timed at core_clk too.
if {$mode eq "shift"} {
  set scan_input_budget 4000
  set scan_output_budget 4000
} else {
  set scan_input_budget 470
  set scan_output_budget 425
}
set_input_delay {*}$core -max $scan_input_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_output_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# A partition's chains start and end on its rck registers as well as on its
# core ones, so in func its scan ports meet rck. The outputs keep a bound of
# one core period, as the other asynchronous ports do.
if {$mode eq "func"} {
  set partition_scan_inputs {}
  set partition_scan_outputs {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend partition_scan_inputs [get_ports "scan_in\[$bit\]"]
    lappend partition_scan_outputs [get_ports "scan_out\[$bit\]"]
  }
  set word_clocks [get_clocks {rck0 rck1 rck2 rck3}]
  # In func scan_en is held at 0, so no scan flop of a partition's rck chains
  # samples its scan input and these paths carry no data. They keep the bound
  # of one scan_clk period, the clock they work at in shift.
  set_max_delay 10000 -ignore_clock_latency -from $partition_scan_inputs -to $word_clocks
  # No data passes in func, so no hold check.
  set_false_path -hold -from $partition_scan_inputs -to $word_clocks
  set_max_delay 941.2 -ignore_clock_latency -from $word_clocks -to $partition_scan_outputs
  # No data passes in func, so no hold check.
  set_false_path -hold -from $word_clocks -to $partition_scan_outputs
}

# scan_en changes only between shift and capture, both on scan_clk, so at
# core_clk the flow times its tree from the clock edge alone.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Register port
# The port is a four-phase handshake with no clock. cfg_req passes a two-flop
# synchronizer and the address and data are held until cfg_ack, so a bound of
# one core period replaces the clocked check.
set_max_delay 941.2 -ignore_clock_latency -from $register_inputs
# Held or synchronized inputs have no hold requirement.
set_false_path -hold -from $register_inputs
# cfg_ack, cfg_rdata and irq are read by the requester through its own
# synchronizer, so they are bounded the same way.
set_max_delay 941.2 -ignore_clock_latency -to $register_outputs
# The requester samples them only after its synchronizer, so no hold check.
set_false_path -hold -to $register_outputs

# Resets
# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain, so the raw input is only bounded.
set_max_delay 941.2 -ignore_clock_latency -from $reset_inputs
# Release is retimed by the synchronizer, so there is no hold requirement.
set_false_path -hold -from $reset_inputs
