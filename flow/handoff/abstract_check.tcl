# rdp_top's timing abstract in a wrapper, timed at one corner against the flat design's port slacks, in sta

set repo [pwd]
fconfigure stdout -buffering line
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set library $::env(HANDOFF_LIBRARY)
foreach file [list $library $work/rdp_top.v $work/ports_flat_$corner.sdc $work/references_$corner.tsv \
    $work/ports_flat_$corner.tsv] {
  if {![file exists $file]} {
    puts "no file $file"
    puts "ABSTRACT READ-BACK FAIL ($corner)"
    exit 1
  }
}

# Wrapper with the ports of rdp_top, taken from the declarations of the flat netlist
set channel [open $work/rdp_top.v]
set names {}
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $channel
set wrapper_file $work/rdp_top_wrapper.v
set channel [open $wrapper_file w]
puts $channel "module rdp_top_wrapper ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  rdp_top u_top ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

# Constraints of the flat design in the wrapper's terms
# A delay from a reference register's clock pin takes that pin's arrival into its value, on the
# same side as the path: late for -max, early for -min. The design-wide derates stay, as the
# chip's own would: they scale the abstract's clock-to-output delays, which are nominal, but not
# its setup and hold constraints. The SRAM's own derate has no cell to act on here.
set references {}
set channel [open $work/references_$corner.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name late early
  dict set references $name [list $late $early]
}
close $channel

set channel [open $work/ports_flat_$corner.sdc]
set text [read $channel]
close $channel
regsub -all {\\\n\s*} $text " " text
set wrapper [open $work/wrapper_$corner.sdc w]
foreach line [split $text "\n"] {
  if {[regexp {^current_design } $line] || [regexp {^set_timing_derate .*get_lib_cells} $line]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $line \
      -> command value before name after]} {
    if {![dict exists $references $name]} {
      error "abstract_check: no arrival of the reference pin $name"
    }
    lassign [dict get $references $name] late early
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set rest "$before$after"
    set sides {}
    foreach side {max min} {
      if {[regexp "(^| )-${side}( |\$)" $rest]} {
        lappend sides $side
      }
    }
    # A delay given for both sides is written once for each
    if {![llength $sides]} {
      puts $wrapper [format "%s %.4f -max %s" $command [expr {$value + $sign * $late}] $rest]
      puts $wrapper [format "%s %.4f -min %s" $command [expr {$value + $sign * $early}] $rest]
    } else {
      set arrival [expr {[lindex $sides 0] eq "max" ? $late : $early}]
      puts $wrapper [format "%s %.4f %s" $command [expr {$value + $sign * $arrival}] $rest]
    }
    continue
  }
  # A bound between registers of one partition copy (the FIFO pointers) never reaches a port
  set cells [regexp -all {\[get_cells } $line]
  set copy_cells [regexp -all {\[get_cells \{u_pc\d/[^\}]*\}\]} $line]
  if {[string match "set_max_delay *" $line] && $cells > 0 && $cells == $copy_cells
      && ![regexp {get_pins|get_nets|get_ports|get_clocks} $line]} {
    continue
  }
  if {[regexp {get_pins|get_cells|get_nets|get_lib_cells|-reference_pin} $line]} {
    error "abstract_check: no wrapper form for: $line"
  }
  puts $wrapper $line
}
close $wrapper

read_liberty $library
read_verilog $wrapper_file
link_design rdp_top_wrapper
read_sdc $work/wrapper_$corner.sdc
suppress_msg 1010

source $repo/flow/handoff/port_slack.tcl
write_port_slacks $work/ports_abstract_$corner.tsv

# Comparison, port by port
proc read_slacks {file} {
  set channel [open $file]
  gets $channel
  set found {}
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] port direction clocks setup hold
    dict set found $port [list $setup $hold $direction]
  }
  close $channel
  return $found
}
set flat [read_slacks $work/ports_flat_$corner.tsv]
set abstract [read_slacks $work/ports_abstract_$corner.tsv]

# Port groups, and whether their budget is a clocked delay or only a maximum delay that ignores the
# clock latency. An abstract's arc counts the block's clock latency, so it cannot honour the latter.
# scan_en and test_mode are constant in func.
# Scan bits 0 to 31 belong to the partitions' chains, some of which run on the word clocks.
proc port_group {port} {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction bit]} {
    return [expr {$bit < 32 ? "scan_pc" : "scan_top"}]
  }
  foreach {pattern group} {{^phy(\d)_} phy {^tag} tag {^rd\d_} read {^(cfg_|irq$)} register {_rst_n$} reset
      {^(scan_en|test_mode)$} constant} {
    if {[regexp $pattern $port -> index]} {
      return [expr {$group eq "phy" ? "phy$index" : $group}]
    }
  }
  return other
}
set unclocked_groups {register reset scan_pc}
set constant_groups {constant}

set problems {}
set rows {}
set clocked {}
dict for {port pair} $flat {
  if {![dict exists $abstract $port]} {
    lappend problems "$port is not a port of the wrapper"
    continue
  }
  set group [port_group $port]
  foreach check {setup hold} index {0 1} {
    set flat_slack [lindex $pair $index]
    set abstract_slack [lindex [dict get $abstract $port] $index]
    dict lappend rows $group,$check [list $flat_slack $abstract_slack]
    if {$flat_slack ne "-" && $abstract_slack eq "-"} {
      lappend problems "$port $check: timed flat ($flat_slack ps) but not in the abstract"
    } elseif {$flat_slack ne "-" && $abstract_slack ne "-" && $group ni [concat $unclocked_groups $constant_groups]} {
      dict lappend clocked "[lindex $pair 2]s, $check" \
        [list [expr {$abstract_slack - $flat_slack}] $port $flat_slack $abstract_slack]
    }
  }
}

puts ""
puts "abstract read-back: [file tail $library] in rdp_top_wrapper against the flat netlists and SPEFs, corner $corner"
puts "worst slack in ps at each port; the difference is abstract minus flat, so a positive one is optimistic"
puts [format "%-9s %-6s %6s %8s %10s %10s %17s  %s" group check flat abstract "flat WNS" "abs. WNS" difference budget]
foreach key [lsort -dictionary [dict keys $rows]] {
  lassign [split $key ,] group check
  set flat_values {}
  set abstract_values {}
  set differences {}
  foreach pair [dict get $rows $key] {
    lassign $pair flat_slack abstract_slack
    if {$flat_slack ne "-"} {
      lappend flat_values $flat_slack
    }
    if {$abstract_slack ne "-"} {
      lappend abstract_values $abstract_slack
    }
    if {$flat_slack ne "-" && $abstract_slack ne "-"} {
      lappend differences [expr {$abstract_slack - $flat_slack}]
    }
  }
  set flat_wns [expr {[llength $flat_values] ? [format %.1f [tcl::mathfunc::min {*}$flat_values]] : "-"}]
  set abstract_wns [expr {[llength $abstract_values] ? [format %.1f [tcl::mathfunc::min {*}$abstract_values]] : "-"}]
  set range -
  if {[llength $differences]} {
    set range [format "%.1f..%.1f" [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  }
  set budget clocked
  if {$group in $unclocked_groups} {
    set budget "maximum delay (some or all)"
  } elseif {$group in $constant_groups} {
    set budget "held by case analysis"
  }
  puts [format "%-9s %-6s %6d %8d %10s %10s %17s  %s" $group $check [llength $flat_values] \
    [llength $abstract_values] $flat_wns $abstract_wns $range $budget]
}

# The ports with clocked budgets, where the abstract stands in for the netlist
puts ""
puts "ports with clocked budgets: abstract minus flat slack, lowest and highest, in ps"
foreach key {{inputs, setup} {inputs, hold} {outputs, setup} {outputs, hold}} {
  if {![dict exists $clocked $key]} {
    continue
  }
  set ranked [lsort -real -index 0 [dict get $clocked $key]]
  lassign [lindex $ranked end] high high_port high_flat high_abstract
  lassign [lindex $ranked 0] low low_port low_flat low_abstract
  puts [format "  %-15s %5d ports %7.1f %7.1f  (%s %.1f against %.1f, %s %.1f against %.1f)" $key \
    [llength $ranked] $low $high $low_port $low_abstract $low_flat $high_port $high_abstract $high_flat]
  puts [format "ABSTRACT DIFFERENCE %s %s %.1f to %.1f ps" $corner [string map {, ""} $key] $low $high]
}

puts ""
foreach problem $problems {
  puts "problem: $problem"
}
if {[llength $problems]} {
  puts "ABSTRACT READ-BACK FAIL ($corner)"
  exit 1
}
puts "ABSTRACT READ-BACK PASS ($corner): every port that the flat design times is timed through the abstract"
exit 0
