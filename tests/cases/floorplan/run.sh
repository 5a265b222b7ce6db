#!/bin/bash
# Each bad input must make check_floorplan.py fail on the item it breaks.
# Usage: tests/cases/floorplan/run.sh PLACED.odb
set -uo pipefail

placed=$1
cases=$(dirname "$0")
work=${TMPDIR:-/tmp}/check_floorplan_cases
mkdir -p "$work"
status=0

expect_failure() {
  local name=$1 odb=$2 items=$3
  shift 3
  local log=$work/$name.log
  python3 scripts/check_floorplan.py "$@" rdp_pc "$odb" > "$log" 2>&1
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
  echo "pass $name: $(grep '^check_floorplan' "$log")"
}

for recipe in pins_wrong_side chain_too_long keep_out; do
  rm -f "$work/$recipe.odb"
  PLACED=$placed BAD=$work/$recipe.odb openroad -exit -no_init -no_splash "$cases/$recipe.tcl" > "$work/$recipe.make.log" 2>&1 \
    || { echo "FAIL $recipe: the bad database was not built"; status=1; }
done

expect_failure pins_wrong_side "$work/pins_wrong_side.odb" "south.pins PHY.pin.order"
expect_failure chain_too_long "$work/chain_too_long.odb" "chain.0 chain.1"
expect_failure keep_out "$work/keep_out.odb" "core.keep-out placement.blockages layers.in.use"
expect_failure settings_high "$placed" "flow.routing.layers flow.utilization" --settings "$cases/settings_high"

exit $status
