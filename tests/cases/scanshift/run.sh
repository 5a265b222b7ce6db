#!/bin/bash
# Each broken chain must make check_scan_shift.py fail on that chain.
# Usage: tests/cases/scanshift/run.sh PLACED.odb
set -uo pipefail

placed=$1
cases=$(dirname "$0")
work=$(pwd)/build/scanshift/cases
mkdir -p "$work"
status=0

# Broken databases, then both simulations side by side
declare -A chain_of=([open_scan_input]=3 [scan_enable_tied_low]=6)
for recipe in "${!chain_of[@]}"; do
  rm -f "$work/$recipe.odb"
  PLACED=$placed BAD=$work/$recipe.odb openroad -exit -no_init -no_splash "$cases/$recipe.tcl" > "$work/$recipe.make.log" 2>&1 \
    || { echo "FAIL $recipe: the bad database was not built"; status=1; continue; }
  python3 scripts/check_scan_shift.py --work "$work/$recipe" rdp_pc "$work/$recipe.odb" > "$work/$recipe.log" 2>&1 &
done
wait

for recipe in "${!chain_of[@]}"; do
  log=$work/$recipe.log
  chain=${chain_of[$recipe]}
  if ! grep -q "^SCAN-SHIFT FAIL" "$log"; then
    echo "FAIL $recipe: the check passed a broken chain"
    status=1
  elif ! grep -q "^FAIL  chain $chain:" "$log"; then
    echo "FAIL $recipe: no failure on chain $chain"
    status=1
  else
    echo "pass $recipe: $(grep "^FAIL  chain $chain:" "$log")"
  fi
done

exit $status
