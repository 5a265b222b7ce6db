# rdp_pc constraints for the modes func and shift (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "rdp_pc.sdc: unknown mode $mode"
}

set rck_period 1000.0
set core_period 941.2
set scan_period 10000.0

# Clocks
if {$mode eq "func"} {
  create_clock -name rck -period $rck_period [get_ports rck]
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_clock_uncertainty -setup 30 [get_clocks {rck core_clk}]
  set_clock_uncertainty -hold 10 [get_clocks {rck core_clk}]
  set core_clock core_clk
  set core_clock_period $core_period
} else {
  # The top drives scan_clk into core_clk, and the rck mux selects core_clk in test mode
  create_clock -name scan_clk -period $scan_period [get_ports core_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
  set core_clock scan_clk
  set core_clock_period $scan_period
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode selection
if {$mode eq "func"} {
  # The rck mux passes rck in functional mode
  set_case_analysis 0 [get_ports test_mode]
  # Scan flops take D and clock gates follow their enables. The kit's scan flops check SI
  # whatever SE is, so the stitched shift paths keep their checks in this mode too.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The rck side runs on core_clk through the test mux in shift
  set_case_analysis 1 [get_ports test_mode]
  # Scan flops take SI and clock gates are open in shift
  set_case_analysis 1 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
# The timing views for the top are written without the driver, because write_timing_model
# would count its delay into every arc and the top's own cells drive these pins.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY read word, launched on the rck rise and timed from the rck pin
set phy_inputs [get_ports {phy_data[*] phy_valid}]
if {$mode eq "func"} {
  set_input_delay -clock rck -max 380 $phy_inputs
  set_input_delay -clock rck -min 60 $phy_inputs
} else {
  # The PHY word stands still in shift, and its capture is timed like any input of the core tree
  set phy_clock [at_mean_arrival $core_clock]
  set_input_delay {*}$phy_clock -max 380 $phy_inputs
  set_input_delay {*}$phy_clock -min 60 $phy_inputs
}

# Core-side inputs from the top's registers
# The top's settings registers sit just above the partition. 350 ps covers their clock-to-output
# (about 60 ps at SS) and about 40 um of buffered wire across the routing strip. For hold, 20 ps
# stays below the fastest clock-to-output of an LVT flop at FF (26 ps).
set core_inputs [get_ports {cfg_* scan_en test_mode}]
set core_outside [at_mean_arrival $core_clock]
set_input_delay {*}$core_outside -max 350 $core_inputs
set_input_delay {*}$core_outside -min 20 $core_inputs

# Core-side outputs to the top
# burst_* and stat_* must be valid 250 ps after the mean core_clk arrival, which leaves the rest
# of the period to the top's wire and its SRAM write pins. The top's capture needs no hold time
# from us beyond our own clock-to-output. In shift the 10 ns period is split evenly between the
# partition and the top: 250 ps would be less than shift's 300 ps setup uncertainty.
set core_outputs [get_ports {burst_* stat_*}]
set output_budget [expr {$mode eq "func" ? 250.0 : $core_clock_period / 2.0}]
set_output_delay {*}$core_outside -max [expr {$core_clock_period - $output_budget}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Scan ports, with the budgets of the core-side ports
# Chains 0 to 5 are stitched on the rck tree and chains 6 and 7 on core_clk, so in func each
# chain's ports are timed against its own tree's clock. In shift both trees carry scan_clk.
foreach {tree chains} {rck {0 1 2 3 4 5} core_clk {6 7}} {
  set scan_inputs [get_ports [lmap chain $chains {format "scan_in\[%d\]" $chain}]]
  set scan_outputs [get_ports [lmap chain $chains {format "scan_out\[%d\]" $chain}]]
  if {$mode eq "func"} {
    set scan_outside [at_mean_arrival $tree]
    set scan_period [expr {$tree eq "rck" ? $rck_period : $core_period}]
  } else {
    set scan_outside $core_outside
    set scan_period $core_clock_period
  }
  set_input_delay {*}$scan_outside -max 350 $scan_inputs
  set_input_delay {*}$scan_outside -min 20 $scan_inputs
  set_output_delay {*}$scan_outside -max [expr {$scan_period - $output_budget}] $scan_outputs
  set_output_delay {*}$scan_outside -min 0 $scan_outputs
}

# Asynchronous resets
# Both resets are asserted asynchronously and only reach reset synchronizers, which release them
# on their own clock. The bound keeps the assertion within one cycle.
set reset_ports [get_ports {rck_rst_n core_rst_n}]
set_max_delay 500 -ignore_clock_latency -from $reset_ports
# Reset release is synchronized, so the pin has no hold requirement
set_false_path -hold -from $reset_ports

# rck to core_clk crossings
if {$mode eq "func"} {
  # Gray pointers, the settings request and acknowledge, and the held FIFO words and settings
  # cross between the asynchronous clocks. 900 ps is below both periods, so all bits of a Gray
  # pointer reach their synchronizer within one cycle of either clock, and held data settles
  # before the synchronized pointer or acknowledge shows it.
  set_max_delay 900 -ignore_clock_latency -from [get_clocks rck] -to [get_clocks core_clk]
  # The same bound from core_clk to rck
  set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rck]

  # The FIFO loop leaves 1,176 ps for both pointer paths together, with their setup, sampling
  # windows and skew (the specification's clock-crossing FIFO section). Each pointer path gets
  # 400 ps of it, from the pointer flop to the first flop of the other side's synchronizer.
  set_max_delay 400 -ignore_clock_latency -from [get_cells {u_fifo_write.write_code*}] \
    -to [get_cells {u_fifo_read.u_write_code_sync.stage1*}]
  set_max_delay 400 -ignore_clock_latency -from [get_cells {u_fifo_read.read_code*}] \
    -to [get_cells {u_fifo_write.u_read_code_sync.stage1*}]

  # The synchronizers take care of hold from rck to core_clk
  set_false_path -hold -from [get_clocks rck] -to [get_clocks core_clk]
  # The synchronizers take care of hold from core_clk to rck
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rck]
}
