#!/bin/bash
# Flat timing must fail when the partition's phy_data[17] input runs through 60 extra delay
# cells, with that path in the table of paths across the boundary of u_pc0, when a FIFO pointer
# path takes longer than its 400 ps bound, and when a SPEF is missing.
# Usage: tests/cases/owncheck/flat/run.sh DIR, where DIR holds rdp_top and rdp_pc netlists and
# SPEFs as written by scripts/flat_timing.tcl. One session, func at SS, takes a few minutes.
set -uo pipefail

source_dir=$1
work=build/checks/cases/flat
mkdir -p "$work"
status=0

expect_failure() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  env "$@" FLAT_STEP=time FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP="$work/rdp_top" \
    sta -exit -no_splash scripts/flat_timing.tcl > "$log" 2>&1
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

for file in rdp_top.v rdp_top.spef rdp_pc.spef; do
  cp "$source_dir/$file" "$work/$file"
done
if [ -f "$source_dir/rdp_top.estimated" ]; then
  cp "$source_dir/rdp_top.estimated" "$work/"
else
  rm -f "$work/rdp_top.estimated"
fi

# Every load of phy_data[17] moved behind a string of 60 delay cells
awk '
  !/^ *(input|output|module)/ { gsub(/\(phy_data\[17\]\)/, "(slow_path_60)") }
  /^endmodule/ {
    for (stage = 1; stage <= 60; stage++) {
      printf " wire slow_path_%d;\n", stage
      printf " HB4xp67_ASAP7_75t_L slow_path_cell_%d (.A(%s), .Y(slow_path_%d));\n", stage,
        stage == 1 ? "phy_data[17]" : "slow_path_" stage - 1, stage
    }
  }
  { print }
' "$source_dir/rdp_pc.v" > "$work/rdp_pc.v"
if ! grep -q '(slow_path_60)' "$work/rdp_pc.v"; then
  echo "FAIL slow_path: phy_data[17] has no load in the netlist"
  status=1
fi
expect_failure slow_path "^problem: rck0 setup WNS" FLAT_PC="$work/rdp_pc"
row=$(grep -E '^u_pc0 +-[0-9.]+ +top +u_pc0 +phy0_data\[17\] -> ' "$work/slow_path.log" | head -n 1)
if [ -z "$row" ]; then
  echo "FAIL slow_path: the delayed path is not listed across the boundary of u_pc0"
  status=1
else
  echo "pass slow_path: $row"
fi

# The write pointer's bit 0 reaches its first core synchronizer flop through 5 delay cells, about
# 400 ps more at SS: over the 400 ps pointer bound, yet under the 900 ps of the other crossings
awk '
  index($0, "u_fifo_read.u_write_code_sync.stage1[0]$") && $0 !~ /^ *\./ { in_sync = 1 }
  in_sync && match($0, /\.D\([^)]*\)/) {
    pointer = substr($0, RSTART + 3, RLENGTH - 4)
    $0 = substr($0, 1, RSTART - 1) ".D(pointer_path_5)" substr($0, RSTART + RLENGTH)
  }
  in_sync && /\);/ { in_sync = 0 }
  /^endmodule/ && pointer != "" {
    for (stage = 1; stage <= 5; stage++) {
      printf " wire pointer_path_%d;\n", stage
      printf " HB4xp67_ASAP7_75t_L pointer_path_cell_%d (.A(%s), .Y(pointer_path_%d));\n", stage,
        stage == 1 ? pointer : "pointer_path_" stage - 1, stage
    }
  }
  { print }
' "$source_dir/rdp_pc.v" > "$work/pointer_path.v"
cp "$source_dir/rdp_pc.spef" "$work/pointer_path.spef"
if ! grep -q '\.D(pointer_path_5)' "$work/pointer_path.v"; then
  echo "FAIL pointer_path: no D pin found on the write pointer's first synchronizer flop"
  status=1
fi
expect_failure pointer_path "^problem: path delay setup WNS" FLAT_PC="$work/pointer_path"
row=$(grep -E '^u_pc0 +write +[0-9.]+ +400\.0 +-[0-9.]+ ' "$work/pointer_path.log" | head -n 1)
delay=$(echo "$row" | awk '{print $3}')
if [ -z "$row" ] || ! awk -v d="$delay" 'BEGIN { exit !(d > 400 && d < 900) }'; then
  echo "FAIL pointer_path: no write pointer path of u_pc0 between 400 and 900 ps that misses its bound"
  status=1
else
  echo "pass pointer_path: $row"
fi

cp "$work/rdp_pc.v" "$work/no_spef.v"
expect_failure no_spef "no file" FLAT_PC="$work/no_spef"

exit $status
