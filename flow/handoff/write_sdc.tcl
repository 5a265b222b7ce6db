# Constraints of one level and mode as they stand for integration, in sta
# The project's SDC measures the core-side budgets from a register near the mean clock arrival.
# write_sdc names that register's clock pin, picked here at SS, so the file needs the netlist.

set repo [pwd]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)

if {$level eq "rdp_top"} {
  set ::env(FLAT_STEP) load
  set ::env(FLAT_CORNER) SS
  set ::env(FLAT_MODE) $mode
  set ::env(FLAT_TOP) $work/rdp_top
  set ::env(FLAT_PC) $work/rdp_pc
  source $repo/scripts/flat_timing.tcl
} elseif {$level eq "rdp_pc"} {
  if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
  }
  set ::env(PC_CORNER) SS
  unset -nocomplain ::env(PC_CORNERS)
  source $repo/flow/common/kit.tcl
  read_verilog $work/rdp_pc.v
  link_design rdp_pc
  read_spef $work/rdp_pc.spef
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $repo/flow/sdc/rdp_pc.sdc
} else {
  error "write_sdc: HANDOFF_LEVEL must be rdp_top or rdp_pc"
}

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
puts "write_sdc: $level in mode $mode written to $::env(HANDOFF_SDC)"

# Figures that flow/handoff/sdc_check.tcl must find again from the written files
source $repo/flow/handoff/session_figures.tcl
set channel [open $work/${level}_$mode.figures w]
puts $channel [join [session_figures] "\n"]
close $channel
