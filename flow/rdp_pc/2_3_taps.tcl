# Well taps and row ends

source $::env(REPO_ROOT)/flow/common/open_stage.tcl

# 25 um between taps keeps every cell within the kit's 30 um of a tap
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(PC_OUTPUT)
