#!/bin/bash
# ECO 1's last hold stage on the routed database: pick RVT candidates in shift at FF, check them in
# func at SS and the registers among them in func at FF and in shift at SS, and apply the kept swaps to the database
# as it was read (no wire is redone).
# Usage: e1_3_hold.sh THREADS LOG   (with the stage's environment)
set -euo pipefail
threads=$1
log=$2
openroad -exit -no_init -threads "$threads" -log "${log%.log}_pick.log" "$REPO_ROOT/flow/rdp_top_eco1/e1_3_hold_pick.tcl"
openroad -exit -no_init -threads "$threads" -log "${log%.log}_check.log" "$REPO_ROOT/flow/rdp_top_eco1/e1_3_hold_check.tcl"
E1_3_MODE=func E1_3_CORNER=FF openroad -exit -no_init -threads "$threads" -log "${log%.log}_func_ff.log" \
  "$REPO_ROOT/flow/rdp_top_eco1/e1_3_hold_ff.tcl"
E1_3_MODE=shift E1_3_CORNER=SS openroad -exit -no_init -threads "$threads" -log "${log%.log}_shift_ss.log" \
  "$REPO_ROOT/flow/rdp_top_eco1/e1_3_hold_ff.tcl"
PC_INPUT=$TOP_INPUT PC_OUTPUT=$TOP_OUTPUT openroad -exit -no_init -threads 1 -log "${log%.log}_apply.log" \
  "$REPO_ROOT/flow/rdp_pc/vt_eco_apply.tcl"
