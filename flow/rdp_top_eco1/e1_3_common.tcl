# ECO 1, last hold stage: procedures that its sessions share

# Hold slack at each timed input of a cell, by pin name
proc eco1_input_holds {name} {
  set holds {}
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < 1e5} {
      dict set holds [get_full_name $pin] $slack
    }
  }
  return $holds
}

# Lines of a list file written by an earlier session, each a Tcl list
proc eco1_read_lines {path} {
  set lines {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}
