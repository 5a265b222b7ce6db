# Apply a Vt-swap list to the routed partition as it was read, with no extraction in between,
# so that the router's patches stay in the database (flow/rdp_pc/vt_eco.tcl writes the list)
read_db $::env(PC_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set swaps [file rootname $::env(PC_OUTPUT)].swaps
set file [open $swaps]
set count 0
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  # The database escapes the brackets of bus bits in instance names; the timer's names do not
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "vt_eco_apply: cannot swap $name to $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "vt_eco_apply: swapMaster refused $name to $master_name"
  }
  incr count
}
close $file
puts "vt_eco_apply: $count cells swapped"
write_db $::env(PC_OUTPUT)
