# Filler and decap cells in the rows that remain

source $::env(REPO_ROOT)/flow/common/open_stage.tcl

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
check_placement
global_connect

write_db $::env(PC_OUTPUT)
