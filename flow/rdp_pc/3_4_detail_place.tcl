# Legal placement

source $::env(REPO_ROOT)/flow/common/open_stage.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(PC_OUTPUT)
