# A level's hand-off netlist, SPEF and SDC of one mode read as integration reads them, in sta
# The slack totals and the annotation must come out as in the session that wrote the SDC.

set repo [pwd]
fconfigure stdout -buffering line
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set build $::env(HANDOFF_BUILD)
set sdc $build/$level/${level}_$mode.sdc
set figures $build/work/${level}_$mode.figures
set files [list $build/rdp_pc/rdp_pc.v $build/rdp_pc/rdp_pc_slow.spef $sdc $figures]
if {$level eq "rdp_top"} {
  lappend files $build/rdp_top/rdp_top.v $build/rdp_top/rdp_top_slow.spef
}
foreach file $files {
  if {![file exists $file]} {
    puts "no file $file"
    puts "NETLIST READ-BACK FAIL ($level, $mode)"
    exit 1
  }
}

if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
set ::env(PC_CORNER) SS
unset -nocomplain ::env(PC_CORNERS)
source $repo/flow/common/kit.tcl
if {$level eq "rdp_top"} {
  read_liberty $kit_dir/lib/NLDM/fakeregfile_128x64.lib
  read_verilog $build/rdp_top/rdp_top.v
  read_verilog $build/rdp_pc/rdp_pc.v
  link_design rdp_top
  read_spef $build/rdp_top/rdp_top_slow.spef
  foreach copy {u_pc0 u_pc1 u_pc2 u_pc3} {
    read_spef -path $copy $build/rdp_pc/rdp_pc_slow.spef
  }
} else {
  read_verilog $build/rdp_pc/rdp_pc.v
  link_design rdp_pc
  read_spef $build/rdp_pc/rdp_pc_slow.spef
}
read_sdc $sdc
suppress_msg 1010

source $repo/flow/handoff/session_figures.tcl
set found [session_figures]
set channel [open $figures]
set expected [split [string trim [read $channel]] "\n"]
close $channel

puts ""
puts "netlist read-back: $level, mode $mode, at SS, from [file tail $sdc] and the hand-off netlist and SPEF"
puts [format "%-46s %s" "written with the project's SDC" "read back"]
set problems {}
foreach want $expected got $found {
  puts [format "%-46s %s" $want $got]
  if {$want ne $got} {
    lappend problems "'$got' where the writing session had '$want'"
  }
}
foreach problem $problems {
  puts "problem: $problem"
}
if {[llength $problems]} {
  puts "NETLIST READ-BACK FAIL ($level, $mode)"
  exit 1
}
puts "NETLIST READ-BACK PASS ($level, $mode)"
