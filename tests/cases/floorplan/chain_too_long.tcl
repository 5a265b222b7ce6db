# Chain 1 appended to chain 0, which then holds over 800 flops, and chain 1 is left open

read_db $::env(PLACED)
set block [ord::get_db_block]

# Port buffers stand between the ports and the chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc behind_buffers {net} {
  set driver [driver_of $net]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  return $net
}
proc scan_inputs_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_inputs_after [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Cut chain 0 from its scan_out
# Repair can leave more than one buffer on that net, and all of them move to the spare net.
set chain_end [behind_buffers [[$block findBTerm {scan_out[0]}] getNet]]
set spare [odb::dbNet_create $block spare_scan_out_0]
foreach iterm [$chain_end getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $spare
    }
  }
}

# Feed chain 1's first flop from chain 0's last
foreach iterm [scan_inputs_after [[$block findBTerm {scan_in[1]}] getNet]] {
  $iterm disconnect
  $iterm connect $chain_end
}

write_db $::env(BAD)
