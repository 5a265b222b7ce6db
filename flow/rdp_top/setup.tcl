# Open the previous stage's netlist or database with timing views and constraints

source $::env(REPO_ROOT)/flow/common/kit.tcl
read_liberty $kit_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(TOP_PC_LIB)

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
