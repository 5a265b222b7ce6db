# Slew ECO on the routed top: the drivers of pins within 5 ps of the slew limit at SS go SLVT
# A long scan hop from the read ports to the slot FIFOs came out at 320.3 ps against 320 in run
# 17, behind a flop's QN. A flavour twin keeps the footprint and the pin shapes, so no wire is
# redone, and an SLVT driver switches its output faster. This is the one place where a flop may
# leave LVT, and only as the driver of such a net.

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(PC_CORNER) SS
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set ::scan_enable_free 0
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef [file rootname $::env(TOP_OUTPUT)].spef
write_spef $spef
read_spef $spef
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc

# Pins within the margin of their limit, and the cell that drives each
set margin 5.0
set limit 320.0
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew < $limit - $margin} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [format %.1f $slew]
  }
}

set block [ord::get_db_block]
set swaps [open [file rootname $::env(TOP_OUTPUT)].swaps w]
set swapped 0
dict for {name slew} $drivers {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(ICG|FILL|TAP)} $base]} {
    puts "slew eco: $name ($master, $slew ps at a load) has no LVT cell to swap"
    continue
  }
  if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
    puts "slew eco: $name ($master) has no SLVT twin"
    continue
  }
  puts $swaps "$name ${base}_ASAP7_75t_SL"
  puts "slew eco: $name $master to SLVT, $slew ps at a load"
  incr swapped
}
close $swaps
puts "slew eco: [dict size $drivers] drivers of pins within $margin ps of $limit ps, $swapped swapped"

set ::env(PC_INPUT) $::env(TOP_INPUT)
set ::env(PC_OUTPUT) $::env(TOP_OUTPUT)
exec openroad -exit -no_init -threads 1 -log [file rootname $::env(TOP_OUTPUT)]_apply.log \
  $::env(REPO_ROOT)/flow/rdp_pc/vt_eco_apply.tcl << "" 2>@1
