# Legal placement

source $::env(REPO_ROOT)/flow/common/open_stage.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# Every supply pin on its rail
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "supply: [llength $unconnected] pins on no net, first [lrange $unconnected 0 4]"
}

write_db $::env(PC_OUTPUT)
