# Netlist of a placed database, and each chain's flops and inverting stages by structure

read_db $::env(DATABASE)
set block [ord::get_db_block]
write_verilog $::env(NETLIST)

# Loads of a net on the way to a scan input: SI pins, and buffers or inverters with one input
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend loads [list partition [list $inst $index]]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      lappend loads [list [expr {$kind eq "INV" ? "inverter" : "buffer"}] $inst]
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Breadth-first walk from scan_in through buffers and inverters to the next SI or scan_out.
# Each net carries its inversion relative to the start, so a functional fan-out of QN through a
# buffer does not disturb the count.
proc next_stage {net chain} {
  set queue [list [list $net 0]]
  set seen {}
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend found [list end {} $inverted]
      }
    }
    foreach load [chain_loads $current] {
      lassign $load kind inst
      if {$kind in {flop partition}} {
        lappend found [list $kind $inst $inverted]
      } else {
        lappend queue [list [output_net $inst] [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

set output [open $::env(CHAINS) w]

# A net that keeps a port's name after the port moved to another net is written as that port
# bit, so the Verilog netlist gets a second driver on the port
foreach bterm [$block getBTerms] {
  set namesake [$block findNet [$bterm getName]]
  if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
    set drivers {}
    foreach iterm [$namesake getITerms] {
      lappend drivers [[$iterm getInst] getName]
    }
    puts $output "collision [$bterm getName] port on net [[$bterm getNet] getName], namesake net driven by $drivers"
  }
}

set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set flops 0
  set parity 0
  set problem ""
  set visited {}
  set partitions {}
  while {1} {
    set found [next_stage $net $chain]
    if {[llength $found] != 1} {
      set problem "[llength $found] next stages after [expr {$net eq "NULL" ? "an open pin" : [$net getName]}]"
      break
    }
    lassign [lindex $found 0] kind inst inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "end"} {
      break
    }

    # A hardened partition's chain continues from its own scan_out pin
    if {$kind eq "partition"} {
      lassign $inst macro index
      lappend partitions "[$macro getName]:$index"
      set net [[$macro findITerm "scan_out\[$index\]"] getNet]
      continue
    }
    if {[dict exists $visited [$inst getName]]} {
      set problem "[$inst getName] reached twice"
      break
    }
    dict set visited [$inst getName] 1
    incr flops

    # In shift the flop stores SI and drives QN, which inverts
    set parity [expr {$parity ^ 1}]
    set net [[$inst findITerm QN] getNet]
  }
  if {$problem eq ""} {
    puts $output "chain $chain flops $flops parity $parity partitions $partitions"
  } else {
    puts $output "chain $chain flops $flops broken $problem"
  }
  incr chain
}
close $output
puts "write_netlist: $chain chains"
