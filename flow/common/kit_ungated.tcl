# ASAP7 Liberty views with the clock gate's timing condition removed, for sessions that time the
# shift mode. The kit's clock gate has a timing condition, when (ENA) + (!ENA * SE), under which
# OpenSTA passes no clock edge through a gate whose SE is held at 1, so in shift every register
# behind a gate goes untimed (2 hold misses found against sign-off's 96 in run 09; the scan_in[3]
# path left at -7.0 ps in run 10 was never repaired for this reason). Sign-off reads the
# sequential libraries without the condition. This file makes such a copy at run time, in a
# folder beside the stage's output and outside the repository, and reads it with the other
# libraries: one corner (SS unless PC_CORNER is set), or each corner of PC_CORNERS.
# KIT_UNGATED_DIR names the folder for the copies.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
source $kit_dir/liberty_suppressions.tcl

proc kit_ungated_read_corner {kit_dir copy_dir corner args} {
  file mkdir $copy_dir
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
        if {$group eq "SEQ"} {
          set text [exec zcat -f $lib]
          set ungated [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
          if {$ungated eq $text} {
            error "kit_ungated: no clock-gate timing condition found in $lib"
          }
          set copy [file join $copy_dir [file tail $lib]]
          if {[string match *.gz $lib]} {
            set copy [file rootname $copy]
          }
          set file [open $copy w]
          puts -nonewline $file $ungated
          close $file
          set lib $copy
        }
        read_liberty {*}$args $lib
      }
    }
  }
}

set kit_corner SS
if {[info exists ::env(PC_CORNER)]} {
  set kit_corner $::env(PC_CORNER)
}
set kit_corners {}
if {[info exists ::env(PC_CORNERS)]} {
  set kit_corners $::env(PC_CORNERS)
}
set kit_copy_dir $::env(KIT_UNGATED_DIR)

if {[llength $kit_corners] > 1} {
  define_corners {*}$kit_corners
  foreach corner $kit_corners {
    kit_ungated_read_corner $kit_dir $kit_copy_dir $corner -corner $corner
  }
} else {
  kit_ungated_read_corner $kit_dir $kit_copy_dir $kit_corner
}
