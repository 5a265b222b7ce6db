#!/bin/bash
# The abutted-pin check must fail on a top whose PHY port is moved off its partition pin, and
# on a missing database. Usage: tests/cases/owncheck/abutted/run.sh TOP.odb
set -uo pipefail

cases=$(dirname "$0")
work=build/checks/cases/abutted
mkdir -p "$work"
status=0

rm -f "$work/bad_top.odb"
openroad -python -exit -no_splash "$cases/bad_top.py" "$1" "$work/bad_top.odb" > "$work/bad_top.make.log" 2>&1 \
  || { echo "FAIL bad top: the bad database was not built"; status=1; }

expect_failure() {
  local name=$1 pattern=$2 log=$work/$1.log
  python3 scripts/check_abutted_pins.py "$3" > "$log" 2>&1
  if [ $? -eq 0 ]; then
    echo "FAIL $name: the check passed a bad input"
    status=1
  elif ! grep -q "^FAIL  $pattern" "$log"; then
    echo "FAIL $name: no failure on '$pattern'"
    status=1
  else
    echo "pass $name: $(grep -c '^FAIL  ' "$log") items failed"
  fi
}

expect_failure moved 'phy0_data\[0\]: port and partition pin do not touch' "$work/bad_top.odb"
expect_failure missing 'database' "$work/missing.odb"

exit $status
