#!/bin/bash
# Route of the ECO: the incremental route first (e1_2_route.tcl), and when it gives up, every net
# again in a new session (e1_2_full_route.tcl), so that the first session's memory is freed.
# Usage: e1_2_route.sh THREADS LOG   (with the stage's environment)
set -uo pipefail
threads=$1
log=$2

openroad -exit -no_init -threads "$threads" -log "$log" "$REPO_ROOT/flow/rdp_top_eco1/e1_2_route.tcl"
status=$?
if [ $status -eq 3 ]; then
  openroad -exit -no_init -threads "$threads" -log "${log%.log}_full.log" "$REPO_ROOT/flow/rdp_top_eco1/e1_2_full_route.tcl"
  status=$?
fi
exit $status
