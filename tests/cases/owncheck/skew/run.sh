#!/bin/bash
# The skew and insertion check must fail when one rck flip-flop is clocked through six extra
# delay cells, and when its SPEF is missing.
# Usage: tests/cases/owncheck/skew/run.sh DIR, where DIR holds rdp_pc.v and rdp_pc.spef as
# written by scripts/flat_timing.tcl from a routed partition
set -uo pipefail

source_dir=$1
work=build/checks/cases/skew
mkdir -p "$work"
status=0

expect_failure() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  env "$@" CLOCK_LEVEL=partition CLOCK_REPORT=skew CLOCK_CORNER=SS \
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

# Capture flop of phy_data[17] moved onto a string of six delay cells after its leaf net
flop='\\u_capture\.captured_data\[17\]\$_DFF_P_ '
leaf=$(grep -A3 "^ [A-Za-z0-9_]* $flop" "$source_dir/rdp_pc.v" | sed -n 's/.*\.CLK(\([^)]*\)).*/\1/p' | head -n 1)
if [ -z "$leaf" ]; then
  echo "FAIL late_flop: no clock net found for the capture flop of phy_data[17]"
  exit 1
fi
awk -v leaf="$leaf" '
  /^ [A-Za-z0-9_]* \\u_capture\.captured_data\[17\]\$_DFF_P_ / { moving = 1 }
  moving && index($0, ".CLK(" leaf ")") { sub("\\.CLK\\(" leaf "\\)", ".CLK(late_clock_6)"); moving = 0 }
  /^endmodule/ {
    for (stage = 1; stage <= 6; stage++) {
      printf " wire late_clock_%d;\n", stage
      printf " HB4xp67_ASAP7_75t_L late_clock_cell_%d (.A(%s), .Y(late_clock_%d));\n", stage,
        stage == 1 ? leaf : "late_clock_" stage - 1, stage
    }
  }
  { print }
' "$source_dir/rdp_pc.v" > "$work/rdp_pc.v"
cp "$source_dir/rdp_pc.spef" "$work/rdp_pc.spef"
if ! grep -q 'CLK(late_clock_6)' "$work/rdp_pc.v"; then
  echo "FAIL late_flop: the flop was not moved"
  status=1
fi
expect_failure late_flop "rck all skew .* ps over 80" FLAT_PC="$work/rdp_pc"

rm -f "$work/no_spef.v"
cp "$work/rdp_pc.v" "$work/no_spef.v"
expect_failure no_spef "no file" FLAT_PC="$work/no_spef"

exit $status
