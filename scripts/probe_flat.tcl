# Probe of flat timing: worst slack at each class of SRAM pin, and the worst endpoints
# Run in sta with the environment of scripts/flat_timing.tcl (FLAT_TOP, FLAT_PC, FLAT_MODE,
# FLAT_CORNER). Not part of sign-off or of the own checks: it reads what they leave out.

set ::env(FLAT_STEP) load
source [file join [pwd] scripts/flat_timing.tcl]
suppress_msg 1010
fconfigure stdout -buffering line

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set count [expr {[info exists ::env(PROBE_COUNT)] ? $::env(PROBE_COUNT) : 20}]
puts "probe: mode $mode, corner $corner"

# SRAM pins by class
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
puts "probe: [llength $srams] SRAMs"
foreach class {waddr_in wen_in wmask_in wdata_in raddr_in ren_in} {
  set pins [get_pins -of_objects $srams -filter "lib_pin_name =~ ${class}*"]
  if {![llength $pins]} {
    puts "probe: no $class pins"
    exit 1
  }
  foreach side {max min} {
    set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      puts [format "sram %-9s %-5s none" $class $side]
      continue
    }
    set end [lindex $ends 0]
    puts [format "sram %-9s %-5s %8.1f ps  %s -> %s" $class [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [$end slack]] [get_full_name [[[$end path] start_path] pin]] \
      [get_full_name [$end pin]]]
  }
}

# Worst endpoints
foreach side {max min} {
  puts ""
  puts "probe: $count worst [expr {$side eq "max" ? "setup" : "hold"}] endpoints"
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -format end
}
