#!/bin/bash
# Each bad input must make check_floorplan_top.py fail on the items it breaks.
# Usage: tests/cases/floorplan_top/run.sh PLACED.odb
set -uo pipefail

placed=$1
cases=$(dirname "$0")
work=${TMPDIR:-/tmp}/check_floorplan_top_cases
mkdir -p "$work"
status=0

expect_failure() {
  local name=$1 odb=$2 items=$3
  shift 3
  local log=$work/$name.log
  python3 scripts/check_floorplan_top.py "$@" "$odb" > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL $name: the check passed a bad input"
    status=1
    return
  fi
  for item in $items; do
    if ! grep -q "^FAIL  $item" "$log"; then
      echo "FAIL $name: no failure on '$item'"
      status=1
      return
    fi
  done
  echo "pass $name: $(grep '^check_floorplan_top' "$log")"
}

PLACED=$placed BAD=$work/broken.odb openroad -exit -no_init -no_splash "$cases/broken.tcl" > "$work/broken.make.log" 2>&1 \
  || { echo "FAIL broken: the bad database was not built"; status=1; }

expect_failure broken "$work/broken.odb" \
  "band.utilization partition.order partition.channels pin.sides SRAM.pairs NoC.tracks.on.M7 chain.32 chain.33"
expect_failure settings_high "$placed" "flow.routing.layers flow.utilization" --settings "$cases/settings_high"

exit $status
