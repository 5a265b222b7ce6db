#!/bin/bash
# Route of the ECO. The detailed router works again over every region that holds a changed net,
# and on release 1.2's routed top it stopped three times on untouched pins without an access
# point (DRT-1231), each time on another pin, also on the release database itself. The stage
# therefore routes every net again (e1_2_full_route.tcl), with hold margin given before the
# detailed route; a session before it times the scan-in hops in shift on the same global route
# (e1_2_shift_hold.tcl). ECO1_ROUTE=incremental first tries the incremental route (e1_2_route.tcl), which
# ends with exit code 3 when it gives up, and then routes every net in a new session, so that the
# first session's memory is freed.
# Usage: e1_2_route.sh THREADS LOG   (with the stage's environment)
set -uo pipefail
threads=$1
log=$2

status=3
if [ "${ECO1_ROUTE:-full}" = incremental ]; then
  openroad -exit -no_init -threads "$threads" -log "$log" "$REPO_ROOT/flow/rdp_top_eco1/e1_2_route.tcl"
  status=$?
fi
if [ $status -eq 3 ]; then
  # The scan-in hops' hold in shift on the same global route, for the route session
  openroad -exit -no_init -threads "$threads" -log "${log%.log}_shift.log" "$REPO_ROOT/flow/rdp_top_eco1/e1_2_shift_hold.tcl" \
    || exit 1
  openroad -exit -no_init -threads "$threads" -log "${log%.log}_full.log" "$REPO_ROOT/flow/rdp_top_eco1/e1_2_full_route.tcl"
  status=$?
fi
exit $status
