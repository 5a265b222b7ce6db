#!/bin/bash
# Each patch must make its run of the testbench fail, on a patched copy of the RTL.
# Usage: tests/cases/bench/run.sh [CASE...]   (default: every case)
set -uo pipefail

cases=$(dirname "$0")
work=$(pwd)/build/benchcases
jobs=${NUM_CORES:-2}
declare -A run_of=([counter_wraps]=cfg [room_for_29]=lead [outer_live_ignored]=rck_reset
  [counter_saturates_low]=cfg [dropped_saturates_low]=cfg [sram_write_edge]=conflict
  [rck_capture_edge]=workload [repair_lane8_bit0]=deskew [repair_lane10_bit1]=deskew
  [repair_lane24_bit2]=deskew [repair_lane12_bit3]=deskew)
names=("$@")
[ ${#names[@]} -eq 0 ] && names=("${!run_of[@]}")
status=0

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

for name in "${names[@]}"; do
  run=${run_of[$name]:-}
  [ -n "$run" ] || { echo "FAIL $name: unknown case"; status=1; continue; }
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/src"
  for file in $rtl; do
    mkdir -p "$dir/src/$(dirname "$file")"
    cp "$file" "$dir/src/$file"
  done
  if ! patch -p1 --forward -d "$dir/src" -i "$(pwd)/$cases/$name.patch" > "$dir/patch.log" 2>&1; then
    echo "FAIL $name: the patch does not apply"
    status=1
    continue
  fi

  # Verilator build of the bench on the patched sources, kit cells from cells.sv
  sources=$(for file in $rtl; do echo "$dir/src/$file"; done)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --Mdir "$dir/obj" \
       --top-module rdp_top_tb -o bench -j "$jobs" -Itb -Itb/models \
       "$cases/cells.sv" $sources $bench > "$dir/build.log" 2>&1; then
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
