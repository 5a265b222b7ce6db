# Worst setup and hold slack at every data port, in ps

# One line a port: name, direction, clocks, setup slack, hold slack ("-" where nothing is timed).
# report_slack gives each clock's rise and fall slack as min:max.
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set channel [open $file w]
  puts $channel [join {port direction clocks setup hold} "\t"]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    sta::redirect_string_begin
    report_slack [sta::get_port_pin $port]
    set text [sta::redirect_string_end]

    set clocks {}
    set setup {}
    set hold {}
    foreach line [split $text "\n"] {
      # Paths bound only by a maximum delay have no clock
      if {[regexp {^(?:\((\S+) [\^v]\) )?r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock rise_min rise_max fall_min fall_max]} {
        lappend clocks [expr {$clock eq "" ? "none" : $clock}]
        foreach value [list $rise_max $fall_max] {
          if {[string is double -strict $value]} {
            lappend setup $value
          }
        }
        foreach value [list $rise_min $fall_min] {
          if {[string is double -strict $value]} {
            lappend hold $value
          }
        }
      } elseif {[string trim $line] ne ""} {
        close $channel
        error "write_port_slacks: unparsed report_slack line for $name: $line"
      }
    }
    set setup [expr {[llength $setup] ? [format %.2f [tcl::mathfunc::min {*}$setup]] : "-"}]
    set hold [expr {[llength $hold] ? [format %.2f [tcl::mathfunc::min {*}$hold]] : "-"}]
    set clocks [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}]
    puts $channel [join [list $name [get_property $port direction] $clocks $setup $hold] "\t"]
  }
  close $channel
}
