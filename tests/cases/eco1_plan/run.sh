#!/bin/bash
# The planner's comparison must fail when the netlist it is held to is not the patched RTL's.
# Bad input: release 1.2's own netlist given as the patched one (no IRQ_STATUS bit 8, version 0x01).
# Usage: tests/cases/eco1_plan/run.sh   (after make eco1-plan)
set -uo pipefail

plan=build/eco1/plan
work=build/eco1/plan_case
[ -f $plan/release.v ] || { echo "FAIL eco1_plan: $plan/release.v missing, run make eco1-plan"; exit 1; }
rm -rf $work
mkdir -p $work
ECO_PC_LIB=${ECO_PC_LIB:-build/pcflow/views/rdp_pc_slow.lib} \
  python3 scripts/eco1_plan.py $plan/release.v $plan/release.v $work > $work/run.log 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "^eco1_plan: FAIL" $work/run.log; then
  echo "pass eco1_plan: $(grep -m1 'differ:' $work/run.log | cut -c1-160)"
else
  echo "FAIL eco1_plan: the comparison passed, or stopped for another reason (exit $code), see $work/run.log"
  exit 1
fi
