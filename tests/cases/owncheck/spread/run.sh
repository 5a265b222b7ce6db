#!/bin/bash
# The arrival spread check must fail when one lane's capture delay is slower than the others,
# and when its netlist is missing.
# Usage: tests/cases/owncheck/spread/run.sh DIR, where DIR holds rdp_pc.v and rdp_pc.spef as
# written by scripts/flat_timing.tcl from a routed partition
set -uo pipefail

source_dir=$1
work=build/checks/cases/spread
mkdir -p "$work"
status=0

expect_failure() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  env "$@" CLOCK_LEVEL=partition CLOCK_REPORT=spread CLOCK_CORNER=SS \
    sta -exit -no_splash scripts/clock_report.tcl > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL $name: the check passed a bad input"
    status=1
  elif ! grep -q -- "$pattern" "$log"; then
    echo "FAIL $name: no '$pattern' in $log"
    status=1
  else
    echo "pass $name: $(grep -- "$pattern" "$log" | head -n 1)"
  fi
}

# Lane 17 (bits 136 to 143) gets RVT delay cells in place of LVT
sed -e 's/^ HB4xp67_ASAP7_75t_L \(\\u_capture\.g_data\[1\(3[6-9]\|4[0-3]\)\]\.u_delay\.\)/ HB4xp67_ASAP7_75t_R \1/' \
  "$source_dir/rdp_pc.v" > "$work/rdp_pc.v"
cp "$source_dir/rdp_pc.spef" "$work/rdp_pc.spef"
swapped=$(grep -c '^ HB4xp67_ASAP7_75t_R' "$work/rdp_pc.v")
if [ "$swapped" -ne 32 ]; then
  echo "FAIL slow_lane: $swapped delay cells swapped, expected 32"
  status=1
fi
expect_failure slow_lane "spread .* ps over 40" FLAT_PC="$work/rdp_pc"

expect_failure no_netlist "no file" FLAT_PC="$work/missing"

exit $status
