#!/bin/bash
# The physical check must fail on a partition with too many SLVT cells and too high a
# utilization, on a top whose partition channel is too wide, and on a missing database.
# Usage: tests/cases/owncheck/physical/run.sh PARTITION.odb TOP.odb
set -uo pipefail

cases=$(dirname "$0")
work=build/checks/cases/physical
mkdir -p "$work"
status=0

expect_failure() {
  local name=$1 items=$2 log=$work/$1.log
  shift 2
  python3 scripts/check_physical.py "$@" > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL $name: the check passed a bad input"
    status=1
    return
  fi
  local item
  while read -r item; do
    if ! grep -q "^FAIL  $item:" "$log"; then
      echo "FAIL $name: no failure on '$item'"
      status=1
      return
    fi
  done <<< "$items"
  echo "pass $name: $(grep -c '^FAIL  ' "$log") items failed"
}

for level in partition:$1 top:$2; do
  name=${level%%:*}
  rm -f "$work/bad_$name.odb"
  GOOD=${level#*:} BAD=$work/bad_$name.odb openroad -exit -no_init -no_splash "$cases/bad_$name.tcl" \
    > "$work/bad_$name.make.log" 2>&1 || { echo "FAIL $name: the bad database was not built"; status=1; }
done

expect_failure partition $'partition utilization\npartition SLVT share' --partition "$work/bad_partition.odb"
expect_failure top 'partition channels' --top "$work/bad_top.odb"
expect_failure missing 'database' --partition "$work/missing.odb"

exit $status
