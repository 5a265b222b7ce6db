# Open the previous stage's netlist or database with timing views and constraints

# A session that times the shift mode names a folder in KIT_UNGATED_DIR and
# reads the sequential views without the clock gate's timing condition, as
# sign-off does (flow/common/kit_ungated.tcl).
if {[info exists ::env(KIT_UNGATED_DIR)]} {
  source $::env(REPO_ROOT)/flow/common/kit_ungated.tcl
} else {
  source $::env(REPO_ROOT)/flow/common/kit.tcl
}

# SRAM and partition views of each corner
# The SRAM has only a typical view, which every corner reads. The partition's
# fast view serves the fast corner, its slow view every other.
proc top_partition_lib {corner} {
  if {$corner eq "FF"} {
    return $::env(TOP_PC_FAST_LIB)
  }
  return $::env(TOP_PC_LIB)
}
if {[llength $kit_corners] > 1} {
  foreach corner $kit_corners {
    read_liberty -corner $corner $kit_dir/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner [top_partition_lib $corner]
  }
} else {
  read_liberty $kit_dir/lib/NLDM/fakeregfile_128x64.lib
  read_liberty [top_partition_lib $kit_corner]
}

set build $::env(TOP_BUILD)
if {[file extension $::env(TOP_INPUT)] eq ".v"} {
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit_dir/lef/fakeregfile_128x64.lef
  read_lef $::env(TOP_PC_LEF)
  read_verilog $::env(TOP_INPUT)
  link_design rdp_top
} else {
  read_db $::env(TOP_INPUT)
}

# Cells the flow never adds, as in synthesis
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */DFFHQx4_ASAP7*}]
set_dont_use [get_lib_cells */*_ASAP7_75t_R]
unset_dont_use [get_lib_cells */ICGx1_ASAP7_75t_R]

set ::scan_enable_free 1
read_sdc $::env(REPO_ROOT)/flow/sdc/rdp_top.sdc
source $kit_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops any power grid
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
