# ASAP7 Liberty views for the partition's Vt flavours at one corner (SS unless PC_CORNER is set)

set kit_dir $::env(FLOW_HOME)/platforms/asap7
source $kit_dir/liberty_suppressions.tcl

set kit_corner SS
if {[info exists ::env(PC_CORNER)]} {
  set kit_corner $::env(PC_CORNER)
}

foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
