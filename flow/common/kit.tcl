# ASAP7 Liberty views for the partition's Vt flavours: one corner (SS unless PC_CORNER is set), or
# the slow and fast corners together when PC_CORNERS is "SS FF", for the repair stages that must
# see both setup at SS and hold at FF.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
source $kit_dir/liberty_suppressions.tcl

set kit_corner SS
if {[info exists ::env(PC_CORNER)]} {
  set kit_corner $::env(PC_CORNER)
}
set kit_corners {}
if {[info exists ::env(PC_CORNERS)]} {
  set kit_corners $::env(PC_CORNERS)
}

proc kit_read_corner {kit_dir corner args} {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
        read_liberty {*}$args $lib
      }
    }
  }
}

if {[llength $kit_corners] > 1} {
  define_corners {*}$kit_corners
  foreach corner $kit_corners {
    kit_read_corner $kit_dir $corner -corner $corner
  }
} else {
  kit_read_corner $kit_dir $kit_corner
}
