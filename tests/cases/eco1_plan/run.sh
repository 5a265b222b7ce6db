#!/bin/bash
# The planner must fail on two bad inputs (usage: tests/cases/eco1_plan/run.sh, after make eco1-plan):
# 1. release 1.2's own netlist given as the patched one (no IRQ_STATUS bit 8, version 0x01): the
#    comparison and the proofs fail;
# 2. the reset taken from net _24022_ of release 1.2's routed top (ECO1_FORCE), which equals the
#    reset in every random vector but is cleared when both tag lanes of all four pseudo-channels
#    arrive together (a first version of the planner took it): the proof of the next state of
#    irq_status[8] must fail, although the random comparison passes.
set -uo pipefail

plan=build/eco1/plan
work=build/eco1/plan_case
[ -f $plan/release.v ] || { echo "FAIL eco1_plan: $plan/release.v missing, run make eco1-plan"; exit 1; }
export ECO_PC_LIB=${ECO_PC_LIB:-build/pcflow/views/rdp_pc_slow.lib}
status=0

rm -rf $work
mkdir -p $work/release_as_patched $work/wrong_reset
python3 scripts/eco1_plan.py $plan/release.v $plan/release.v $work/release_as_patched \
  > $work/release_as_patched/run.log 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "^eco1_plan: FAIL" $work/release_as_patched/run.log; then
  echo "pass eco1_plan release_as_patched: $(grep -m1 'differ:' $work/release_as_patched/run.log | cut -c1-140)"
else
  echo "FAIL eco1_plan release_as_patched: the planner passed, or stopped for another reason (exit $code)"
  status=1
fi

ECO1_FORCE="reset=_24022_:1" python3 scripts/eco1_plan.py $plan/release.v $plan/patched.v $work/wrong_reset \
  > $work/wrong_reset/run.log 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "^eco1_plan: FAIL" $work/wrong_reset/run.log \
   && grep -q "proof, next state of u_status_registers.irq_status\[8\].*DIFFERS" $work/wrong_reset/run.log; then
  echo "pass eco1_plan wrong_reset: $(grep -m1 'irq_status\[8\].*DIFFERS' $work/wrong_reset/run.log | cut -c1-140)"
else
  echo "FAIL eco1_plan wrong_reset: the proof did not reject the forced reset net (exit $code)"
  status=1
fi
exit $status
