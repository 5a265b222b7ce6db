# Chain 3 cut in the middle: one flop's SI left open

read_db $::env(PLACED)
set block [ord::get_db_block]

# Walk chain 3 through port and repair buffers to its 250th flop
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
set net [[$block findBTerm {scan_in[3]}] getNet]
for {set index 0} {$index < 250} {incr index} {
  set flop [next_flop $net]
  set net [[$flop findITerm QN] getNet]
}

puts "open SI on [$flop getName]"
[$flop findITerm SI] disconnect

write_db $::env(BAD)
