#!/usr/bin/env bash
# Per-lane capture arrival table of every partition copy in the routed block, two corners at a time
#
# usage: flow/handoff/arrival.sh NETLISTS OUTPUT_DIR TABLE
# NETLISTS holds rdp_top.v, rdp_top.spef, rdp_pc.v and rdp_pc.spef as scripts/flat_timing.tcl
# writes them. ARRIVAL_RUN, ARRIVAL_COMMIT and ARRIVAL_DATABASES name the source in the table.

set -u
netlists=$1
output=$2
table=$3
corners=${ARRIVAL_CORNERS:-SS FF}
sta=${STA:-sta}
python=${PYTHON:-python3}
mkdir -p "$output"

if [ -z "${ARRIVAL_RUN:-}" ] || [ -z "${ARRIVAL_COMMIT:-}" ]; then
  echo "arrival: name the run and the commit, for example make arrival-table HANDOFF_RUN=16"
  echo "ARRIVAL TABLE FAIL"
  exit 1
fi

# One sta session per corner, with the spread check's own verdict in its log
for corner in $corners; do
  CLOCK_LEVEL=block CLOCK_REPORT=spread CLOCK_CORNER=$corner CLOCK_TABLE=$output/bits_$corner.tsv \
    FLAT_TOP=$netlists/rdp_top FLAT_PC=$netlists/rdp_pc \
    $sta -exit -no_splash scripts/clock_report.tcl > "$output/spread_$corner.log" 2>&1 &
done
wait

failed=0
arguments=()
for corner in $corners; do
  grep -E '^(problem|ARRIVAL SPREAD)' "$output/spread_$corner.log" | tail -n 4
  grep -q '^ARRIVAL SPREAD PASS' "$output/spread_$corner.log" || failed=1
  arguments+=("$corner=$output/bits_$corner.tsv")
done

$python scripts/arrival_table.py --run "$ARRIVAL_RUN" --commit "$ARRIVAL_COMMIT" \
  --databases "${ARRIVAL_DATABASES:-$netlists}" --output "$table" "${arguments[@]}" || failed=1
exit $failed
