# The hand-off abstracts read by OpenROAD beside the kit's own LEFs

set kit_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeregfile_128x64.lef
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

set problems {}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach name $::env(HANDOFF_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    lappend problems "no macro $name"
    continue
  }
  set signals 0
  set empty {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
      lappend empty [$mterm getName]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "[$mterm getName] [$mterm getSigType]"
    } else {
      incr signals
    }
  }
  set obstructions [llength [$master getObstructions]]
  puts [format "lef: %s, class %s, %.3f x %.3f um, %d signal pins, supplies {%s}, %d obstructions" $name \
    [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    $signals [join $supplies ", "] $obstructions]
  if {[$master getType] ne "BLOCK"} {
    lappend problems "$name is of class [$master getType], not BLOCK"
  }
  if {[llength $empty]} {
    lappend problems "$name: [llength $empty] pins without shapes, first [lindex $empty 0]"
  }
  if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
    lappend problems "$name: supply pins {$supplies}, expected VDD POWER and VSS GROUND"
  }
  if {$signals == 0 || $obstructions == 0} {
    lappend problems "$name: $signals signal pins and $obstructions obstructions"
  }
}

foreach problem $problems {
  puts "problem: $problem"
}
if {[llength $problems]} {
  puts "LEF READ-BACK FAIL"
  exit 1
}
puts "LEF READ-BACK PASS"
