# Scan flops: every plain flop becomes its scan twin with SE on scan_en
# DFFHQN has no scan twin with the same pins, so each one is rebuilt as SDFH
# under its own name. The reset synchronizers keep their DFFASRHQN flops,
# because no ASAP7 scan flop has an asynchronous reset. SI stays open until
# the chains are stitched after global placement.

source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

global_connect

write_db $::env(TOP_OUTPUT)
