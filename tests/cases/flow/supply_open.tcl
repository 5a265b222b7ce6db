# Bad input for the supply check of the placement stage: one cell's VDD pin is cut off and the
# global connection rules are dropped, so global_connect cannot mend it
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
foreach rule [$block getGlobalConnects] {
  odb::dbGlobalConnect_destroy $rule
}
set inst [lindex [$block getInsts] 100]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] == "POWER"} {
    $iterm disconnect
  }
}
write_db $::env(BAD_DB)
