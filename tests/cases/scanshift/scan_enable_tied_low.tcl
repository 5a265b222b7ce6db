# One flop of chain 6 with SE tied low, so it captures D instead of shifting

read_db $::env(PLACED)
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set net [[$block findBTerm {scan_in[6]}] getNet]
for {set index 0} {$index < 100} {incr index} {
  set flop [next_flop $net]
  set net [[$flop findITerm QN] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
puts "SE tied low on [$flop getName]"
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low

write_db $::env(BAD)
