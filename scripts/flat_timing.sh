#!/usr/bin/env bash
# Flat timing of the block in both modes at SS and FF, two sessions at a time
#
# usage: scripts/flat_timing.sh OUTPUT_DIR [TOP.odb PARTITION.odb]
# With the databases given, their netlists and SPEFs are written into OUTPUT_DIR first.

set -u
output=$1
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF}
mkdir -p "$output"

if [ $# -eq 3 ]; then
  for level in top:$2 pc:$3; do
    name=rdp_${level%%:*}
    FLAT_STEP=write FLAT_DB=${level#*:} FLAT_OUTPUT=$output/$name \
      openroad -exit -no_splash -threads 2 scripts/flat_timing.tcl > "$output/write_$name.log" 2>&1
    status=$?
    tail -n 1 "$output/write_$name.log"
    if [ $status -ne 0 ]; then
      echo "FLAT TIMING FAIL (no netlist and SPEF for $name)"
      exit 1
    fi
  done
fi

# One sta session per mode and corner, so that no view mixes corners
run() {
  FLAT_STEP=time FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_TOP=$output/rdp_top FLAT_PC=$output/rdp_pc \
    sta -exit -no_splash scripts/flat_timing.tcl > "$output/flat_$1_$2.log" 2>&1
}
sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("$mode $corner")
  done
done
for ((i = 0; i < ${#sessions[@]}; i += 2)); do
  run ${sessions[i]} &
  if [ $((i + 1)) -lt ${#sessions[@]} ]; then
    run ${sessions[i + 1]} &
  fi
  wait
done

# Summary: the slack table and verdict of every session
failed=0
for session in "${sessions[@]}"; do
  set -- $session
  log=$output/flat_$1_$2.log
  echo
  echo "== $1 $2 ($log)"
  sed -n "/^group /,/^$/p" "$log" | grep -v '^Warning'
  grep '^problem: ' "$log"
  if ! grep -q "^FLAT TIMING PASS" "$log"; then
    grep -E '^(Error|FLAT TIMING)' "$log" | tail -n 2
    failed=1
  fi
done
echo
if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
