#!/bin/bash
# Tag-error count summed from the decision registers: lockstep simulation against the pipeline from
# before the change and a k-induction proof of every output, on the design and on planted faults.
# Usage: tests/cases/tag_error_count/run.sh [CYCLES [SEED]]   (from the repository root)
set -uo pipefail

cycles=${1:-200000}
seed=${2:-1}
fault_cycles=20000
cases=$(dirname "$0")
work=${TAG_ERROR_COUNT_WORK:-$(pwd)/build/tag_error_count}
mkdir -p "$work"
status=0
SECONDS=0

for tool in iverilog vvp sby yosys yices-smt2; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; echo "TAG-ERROR-COUNT CHECK FAIL"; exit 1; }
done
[ -f rtl/top/rdp_tag_pipeline.sv ] || { echo "FAIL: run from the repository root"; exit 1; }

# simulate NAME PIPELINE [CYCLES]: prints PASS or FAIL from the bench
simulate() {
  local name=$1 pipeline=$2 count=${3:-$cycles}
  if ! iverilog -g2012 -o "$work/$name.vvp" -s tag_error_count_tb "$pipeline" \
      "$cases/rdp_tag_pipeline_reference.sv" "$cases/tag_error_count_tb.sv" > "$work/$name.compile.log" 2>&1; then
    echo "compile error"
    return
  fi
  vvp -n "$work/$name.vvp" +cycles=$count +seed=$seed > "$work/$name.log" 2>&1
  grep -o "^TAG-ERROR-COUNT [A-Z]*" "$work/$name.log" | tail -1 | cut -d' ' -f2 | grep . || echo "no verdict"
}

# prove NAME PIPELINE: prints PASS or FAIL from sby
prove() {
  local name=$1 pipeline=$2 dir=$work/proof_$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$pipeline" "$dir/rdp_tag_pipeline.sv"
  cp "$cases/count.sby" "$cases/rdp_tag_pipeline_reference.sv" "$cases/tag_error_count_miter.sv" "$dir/"
  (cd "$dir" && timeout 900 sby -f count.sby prove > prove.log 2>&1)
  grep -o "DONE ([A-Z]*" "$dir/prove.log" | tail -1 | cut -d'(' -f2 | grep . || echo "no verdict"
}

# plant NAME: the pipeline with faults/NAME.sed applied, each command of which must change it
plant() {
  local script=$cases/faults/$1.sed copy=$work/$1_rdp_tag_pipeline.sv command
  [ -f "$script" ] || return 1
  while IFS= read -r command; do
    case "$command" in
      '#'*|'') continue ;;
    esac
    sed -e "$command" rtl/top/rdp_tag_pipeline.sv | cmp -s rtl/top/rdp_tag_pipeline.sv - && return 1
  done < "$script"
  sed -f "$script" rtl/top/rdp_tag_pipeline.sv > "$copy"
  echo "$copy"
}

# The design
verdict=$(simulate design rtl/top/rdp_tag_pipeline.sv)
if [ "$verdict" = PASS ]; then
  echo "pass simulation: $(grep '^cycles [0-9]' "$work/design.log")"
  grep -E '^(first cycle|cycle [0-9] after|checked|tags|cycles counting|resets on|cycles with|mismatches)' "$work/design.log" | sed 's/^/  /'
else
  echo "FAIL simulation: $verdict, see $work/design.log"
  status=1
fi
verdict=$(prove design rtl/top/rdp_tag_pipeline.sv)
if [ "$verdict" = PASS ]; then
  echo "pass proof: $(grep -o 'Induction step proven.*\|successful proof by k-induction' "$work/proof_design/prove.log" | head -1), depth $(sed -n 's/^depth //p' "$cases/count.sby")"
else
  echo "FAIL proof: $verdict, see $work/proof_design/prove.log"
  status=1
fi

# Planted faults, each of which must fail both
faults=0
for script in "$cases"/faults/*.sed; do
  name=$(basename "$script" .sed)
  faults=$((faults + 1))
  if ! copy=$(plant "$name"); then
    echo "FAIL $name: the fault was not planted"
    status=1
    continue
  fi
  simulated=$(simulate "$name" "$copy" $fault_cycles)
  proved=$(prove "$name" "$copy")
  if [ "$simulated" = FAIL ] && [ "$proved" = FAIL ]; then
    echo "pass $name: simulation and proof both fail it ($(grep '^mismatches' "$work/$name.log"))"
  else
    echo "FAIL $name: simulation $simulated, proof $proved, where both must fail"
    status=1
  fi
done
if [ $faults -lt 3 ]; then
  echo "FAIL: only $faults planted faults"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "TAG-ERROR-COUNT CHECK PASS ($faults faults caught, ${SECONDS} s)"
else
  echo "TAG-ERROR-COUNT CHECK FAIL (${SECONDS} s)"
fi
exit $status
