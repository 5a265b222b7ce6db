# Scan chains stitched by location
# Eight chains, each inside one clock tree (the rck tree behind the test mux, or core_clk) and at
# most 800 flops long. Flops are taken in a serpentine over bands of the global placement, and
# each chain is a run of that order.

source $::env(REPO_ROOT)/flow/common/open_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 800

# Clock ports behind a clock pin, through buffers, the test mux and the clock gates' CLK
proc clock_sources {iterm} {
  set sources {}
  set nets [list [$iterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend sources [$bterm getName]
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm CLK] getNet]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $sources]
}

# Scan flops by clock tree
set trees {rck {} core_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set sources [clock_sources [$inst findITerm CLK]]
  if {"rck" in $sources} {
    dict lappend trees rck $inst
  } elseif {"core_clk" in $sources} {
    dict lappend trees core_clk $inst
  } else {
    error "scan: [$inst getName] is on no known clock tree ($sources)"
  }
}

# Chains 0 to 5 on the rck tree, which holds about three quarters of the flops, and 6 and 7 on
# core_clk. The SDC times each chain's scan ports against its tree's clock.
set chains_of {rck 6 core_clk 2}

# Serpentine order over bands of four rows
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
set band [expr {round(4 * 0.27 * $dbu)}]

set chain 0
foreach tree {rck core_clk} {
  set flops [serpentine [dict get $trees $tree] $band]
  set count [dict get $chains_of $tree]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  if {$length > $chain_limit} {
    error "scan: $tree chains of $length flops exceed $chain_limit"
  }
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]

    # The chain ends on its northmost flop, next to the scan_out pins, and never on a
    # synchronizer's first stage
    set end_index -1
    set end_y -1
    for {set index 0} {$index < [llength $members]} {incr index} {
      set inst [lindex $members $index]
      set y [lindex [$inst getLocation] 1]
      if {$y > $end_y && ![string match *.stage1* [$inst getName]]} {
        set end_index $index
        set end_y $y
      }
    }
    if {$end_index < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $end_index $end_index] [list [lindex $members $end_index]]]

    # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_QN"]
        $output connect $previous
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    # The old net keeps the port's name and a tie buffer driving it, which the netlist writer
    # would short onto the port, so its dead driver chain goes back to the tie
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set driver NULL
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0} {
        break
      }
      set next NULL
      if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set next [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
      set old $next
    }
    $scan_out connect $previous
    puts [format "scan: chain %d on %s, %d flops, %s to %s" $chain $tree [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
  }
}

# Tie cells left without loads once scan_out is driven by the chains
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    puts "scan: removing idle tie cell [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

write_db $::env(PC_OUTPUT)
