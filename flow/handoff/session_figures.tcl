# Slack totals and parasitic annotation of a timing session, as lines of text

proc session_figures {} {
  sta::redirect_string_begin
  report_worst_slack -max
  report_worst_slack -min
  report_wns -max
  report_wns -min
  report_tns -max
  report_tns -min
  set lines [split [sta::redirect_string_end] "\n"]
  sta::redirect_string_begin
  report_parasitic_annotation
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^Found \d+} $line]} {
      lappend lines $line
    }
  }
  return [lsearch -all -inline -not -exact $lines ""]
}
