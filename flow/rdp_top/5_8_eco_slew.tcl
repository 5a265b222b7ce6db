# Slew ECO on the routed top: the drivers of pins within 20 ps of the slew limit at SS switch faster
# A long scan hop from the read ports to the slot FIFOs came out at 320.3 ps against 320 in run
# 17, behind a flop's QN, and a clean build left three pins at up to 322.9 ps that this stage had
# read at 319.4 ps with a 5 ps window. A flavour twin keeps the footprint and the pin shapes, so no
# wire is redone: an LVT driver goes SLVT, and an RVT driver, slowed earlier for hold, goes back to
# LVT. This is the one place where a flop may leave LVT, and only as the driver of such a net.

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(PC_CORNER) SS
source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl
set ::scan_enable_free 0
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells */*_ASAP7_75t_R]

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef [file rootname $::env(TOP_OUTPUT)].spef
write_spef $spef
read_spef $spef
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc

# Pins within the margin of their limit, and the cell that drives each
set margin 20.0
set limit 320.0
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew < $limit - $margin} continue
  set net [get_nets -of_objects $pin]
  # Clock nets keep their buffers: a faster one would move the capture edge
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} continue
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [format %.1f $slew]
  }
}

set block [ord::get_db_block]
set swaps [open [file rootname $::env(TOP_OUTPUT)].swaps w]
set swapped 0
set unmended 0
dict for {name slew} $drivers {
  set master [get_property [get_cells $name] ref_name]
  if {[regexp {^(ICG|FILL|TAP)} $master] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
    puts "slew eco: $name ($master, $slew ps at a load) has no faster twin"
    incr unmended
    continue
  }
  set to [dict get {L SL R L} $flavour]
  if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_$to]]} {
    puts "slew eco: $name ($master) has no faster twin"
    incr unmended
    continue
  }
  puts $swaps "$name ${base}_ASAP7_75t_$to"
  puts "slew eco: $name $master to ${base}_ASAP7_75t_$to, $slew ps at a load"
  incr swapped
}
close $swaps
puts "slew eco: [dict size $drivers] drivers of pins within $margin ps of $limit ps, $swapped swapped, $unmended without a faster twin"

set ::env(PC_INPUT) $::env(TOP_INPUT)
set ::env(PC_OUTPUT) $::env(TOP_OUTPUT)
exec openroad -exit -no_init -threads 1 -log [file rootname $::env(TOP_OUTPUT)]_apply.log \
  $::env(REPO_ROOT)/flow/rdp_pc/vt_eco_apply.tcl << "" 2>@1
