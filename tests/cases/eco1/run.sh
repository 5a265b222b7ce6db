#!/bin/bash
# Each patch must make its run of the ECO 1 testbench fail, on a patched copy of the ECO 1 RTL.
# Usage: tests/cases/eco1/run.sh [CASE...]   (default: every case), after
# scripts/eco_source.py eco1 build/eco1/src. WORK sets the scratch folder.
set -uo pipefail

cases=$(dirname "$0")
source_root=build/eco1/src
work=${WORK:-$(pwd)/build/eco1cases}
jobs=${NUM_CORES:-2}
declare -A run_of=([saturated_sets_again]=cfg [clear_cycle_sets]=cfg [tag_step_past_missed]=cfg
  [w1c_wins_over_set]=cfg [enable_ignored]=cfg)
names=("$@")
[ ${#names[@]} -eq 0 ] && names=("${!run_of[@]}")
status=0

if [ ! -f "$source_root/design.json" ]; then
  echo "FAIL: no $source_root/design.json, run scripts/eco_source.py eco1 $source_root first"
  exit 1
fi
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source_root/design.json")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$source_root/design.json")

for name in "${names[@]}"; do
  run=${run_of[$name]:-}
  [ -n "$run" ] || { echo "FAIL $name: unknown case"; status=1; continue; }
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/src"
  for file in $rtl; do
    relative=${file#$source_root/}
    mkdir -p "$dir/src/$(dirname "$relative")"
    cp "$file" "$dir/src/$relative"
  done
  if ! patch -p1 --forward -d "$dir/src" -i "$(pwd)/$cases/$name.patch" > "$dir/patch.log" 2>&1; then
    echo "FAIL $name: the patch does not apply"
    status=1
    continue
  fi

  # Verilator build of the ECO bench on the patched sources, kit cells from the bench cases
  sources=$(for file in $rtl; do echo "$dir/src/${file#$source_root/}"; done)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --Mdir "$dir/obj" \
       --top-module rdp_top_tb -o bench -j "$jobs" -I"$source_root/tb" -I"$source_root/tb/models" \
       tests/cases/bench/cells.sv $sources $bench > "$dir/build.log" 2>&1; then
    echo "FAIL $name: the bench did not build, see $dir/build.log"
    status=1
    continue
  fi

  "$dir/obj/bench" +test="$run" +period_ns=0.9412 > "$dir/run.log" 2>&1
  # A run fails as sign-off's bench check judges it: BENCH FAIL, or an $error or failed assertion
  # (Verilator prints those as %Error), and no BENCH PASS
  if grep -q "^BENCH PASS" "$dir/run.log" || ! grep -q "^BENCH FAIL\|%Error" "$dir/run.log"; then
    echo "FAIL $name: run $run passed on the bad input"
    status=1
  else
    echo "pass $name: run $run: $(grep -m1 "^ERROR\|%Error" "$dir/run.log")"
  fi
done

exit $status
