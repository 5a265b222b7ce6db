#!/usr/bin/env bash
# Hand-off views of rdp_top and rdp_pc from the final databases, two sessions at a time
#
# usage: flow/handoff/build.sh all|netlists, with the HANDOFF_* settings of flow/handoff.mk
# in the environment

set -u
step=${1:-all}
build=$HANDOFF_BUILD
work=$build/work
logs=$build/logs
top=$build/rdp_top
pc=$build/rdp_pc
openroad=${OPENROAD:-openroad}
sta=${STA:-sta}
python_klayout=${PYTHON_EXE:-python3}
mkdir -p "$work" "$logs" "$top" "$pc"

fail() {
  echo "handoff: $*"
  echo "HANDOFF FAIL"
  exit 1
}

# Inputs
# Nothing here builds a flow stage, so a missing or stale input stops the run.
for file in "$HANDOFF_TOP_ODB" "$HANDOFF_PC_ODB"; do
  [ -f "$file" ] || fail "no database $file (run the flow to its final stage, or set HANDOFF_TOP_ODB and HANDOFF_PC_ODB)"
done
if [ "$step" = all ] && [ -z "${HANDOFF_RUN:-}" ]; then
  fail "name the run that made these databases, for example make handoff HANDOFF_RUN=16"
fi

# Netlist and SPEF of each level, written in one session so that their net names agree. They are
# written again unless their stamp names the same database, size and time.
write_level() {
  local name=$1 database=$2
  local source="$(realpath "$database") $(stat -c '%s %Y' "$database")"
  if [ -f "$work/$name.v" ] && [ -f "$work/$name.spef" ] && [ ! -e "$work/$name.estimated" ] \
    && [ "$(cat "$work/$name.source" 2>/dev/null)" = "$source" ]; then
    echo "handoff: $work/$name.v and .spef are written from $database already"
    return 0
  fi
  rm -f "$work/$name.source"
  local start=$SECONDS
  FLAT_STEP=write FLAT_DB=$database FLAT_OUTPUT=$work/$name \
    $openroad -exit -no_splash -threads 1 scripts/flat_timing.tcl > "$logs/write_$name.log" 2>&1
  local status=$?
  echo "handoff: $(tail -n 1 "$logs/write_$name.log") ($((SECONDS - start)) s)"
  [ $status -eq 0 ] && echo "$source" > "$work/$name.source"
  return $status
}
write_level rdp_top "$HANDOFF_TOP_ODB" || fail "no netlist and SPEF of rdp_top, see $logs/write_rdp_top.log"
write_level rdp_pc "$HANDOFF_PC_ODB" || fail "no netlist and SPEF of rdp_pc, see $logs/write_rdp_pc.log"
if [ "$step" = netlists ]; then
  exit 0
fi

for pair in "$HANDOFF_TOP_GDS:$HANDOFF_TOP_ODB" "$HANDOFF_PC_GDS:$HANDOFF_PC_ODB"; do
  gds=${pair%%:*}
  database=${pair#*:}
  [ -f "$gds" ] || fail "no layout $gds (stream it with make top-final or pc-final)"
  [ "$database" -nt "$gds" ] && fail "$gds is older than $database (stream it again)"
done
# views.tcl takes the parasitics from the stage in the file name: extracted for 5_* and 6_*
case $(basename "$HANDOFF_PC_ODB") in
  5_*.odb | 6_*.odb) ;;
  *) fail "$HANDOFF_PC_ODB must be named after a routed stage (5_* or 6_*), since flow/rdp_pc/views.tcl reads the stage from the name" ;;
esac
sha256sum "$HANDOFF_TOP_ODB" "$HANDOFF_PC_ODB" "$HANDOFF_TOP_GDS" "$HANDOFF_PC_GDS" > "$work/inputs.sha256"

# Layouts, netlists and parasitics
# The kit's extraction rules hold one RC corner, which the flow uses at every corner, so the
# three SPEF names of a level are links to one extraction. The copies keep the hand-off apart
# from the working files, which make arrival-table writes again.
cp "$HANDOFF_TOP_GDS" "$top/rdp_top.gds"
cp "$HANDOFF_PC_GDS" "$pc/rdp_pc.gds"
for level in rdp_top rdp_pc; do
  rm -f "$build/$level/$level.v" "$build/$level/${level}"_*.spef
  cp "$work/$level.v" "$build/$level/$level.v"
  cp "$work/$level.spef" "$build/$level/${level}_slow.spef"
  ln "$build/$level/${level}_slow.spef" "$build/$level/${level}_typical.spef"
  ln "$build/$level/${level}_slow.spef" "$build/$level/${level}_fast.spef"
done

# Sessions
job_model() {
  HANDOFF_CORNER=$1 HANDOFF_WORK=$work HANDOFF_LIBRARY=$top/rdp_top_$2.lib \
    $sta -no_splash -exit flow/handoff/timing_model.tcl
}
job_sdc() {
  HANDOFF_LEVEL=$1 HANDOFF_MODE=$2 HANDOFF_WORK=$work HANDOFF_SDC=$build/$1/$1_$2.sdc \
    $sta -no_splash -exit flow/handoff/write_sdc.tcl
}
job_top_lef() {
  HANDOFF_DB=$HANDOFF_TOP_ODB HANDOFF_LEF=$top/rdp_top.lef \
    $openroad -exit -no_splash -threads 1 flow/handoff/abstract_lef.tcl
}
# The partition's views come from the script that makes them for the top's flow
job_pc_views() {
  mkdir -p "$work/pc_views"
  for view in slow typical fast; do
    REPO_ROOT=$(pwd) PC_DONT_USE="$PC_DONT_USE" PC_INPUT=$(realpath "$HANDOFF_PC_ODB") \
      PC_VIEWS=$(realpath "$work/pc_views") PC_VIEW_CORNER=$view \
      $openroad -exit -no_init -threads 1 flow/rdp_pc/views.tcl || return 1
    cp "$work/pc_views/rdp_pc_$view.lib" "$pc/rdp_pc_$view.lib"
  done
  cp "$work/pc_views/rdp_pc.lef" "$pc/rdp_pc.lef"
}
job_abstract() {
  HANDOFF_CORNER=$1 HANDOFF_WORK=$work HANDOFF_LIBRARY=$top/rdp_top_$2.lib \
    $sta -no_splash -exit flow/handoff/abstract_check.tcl
}
job_layout_top() {
  $python_klayout flow/handoff/layout_check.py --cell rdp_top --gds "$top/rdp_top.gds" --lef "$top/rdp_top.lef" \
    --child "rdp_pc=4:$pc/rdp_pc.gds" --child fakeregfile_128x64=16 --empty fakeregfile_128x64
}
job_layout_pc() {
  $python_klayout flow/handoff/layout_check.py --cell rdp_pc --gds "$pc/rdp_pc.gds" --lef "$pc/rdp_pc.lef"
}
job_sdc_check() {
  HANDOFF_LEVEL=$1 HANDOFF_MODE=$2 HANDOFF_BUILD=$build $sta -no_splash -exit flow/handoff/sdc_check.tcl
}
job_lef_read() {
  HANDOFF_LEFS="$pc/rdp_pc.lef $top/rdp_top.lef" HANDOFF_CELLS="rdp_pc rdp_top" \
    $openroad -exit -no_splash -threads 1 flow/handoff/lef_read.tcl
}

# Each job writes its log and a status line of exit code and seconds
run_jobs() {
  local running=0 job
  for job in "$@"; do
    (
      start=$SECONDS
      job_$job > "$logs/${job// /_}.log" 2>&1
      echo "$? $((SECONDS - start))" > "$logs/${job// /_}.status"
    ) &
    running=$((running + 1))
    if [ $running -ge 2 ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
}
# Each entry is a job function and its arguments
jobs=("model SS slow" "model FF fast" "model TT typical" "sdc rdp_top func" "sdc rdp_top shift"
  "pc_views" "sdc rdp_pc func" "sdc rdp_pc shift" "top_lef")
checks=("abstract SS slow" "abstract FF fast" "abstract TT typical" "layout_top" "layout_pc" "lef_read"
  "sdc_check rdp_top func" "sdc_check rdp_top shift" "sdc_check rdp_pc func" "sdc_check rdp_pc shift")
run_jobs "${jobs[@]}"
run_jobs "${checks[@]}"

# Summary
failed=0
echo
printf "%-22s %6s %8s  %s\n" job status seconds log
for job in "${jobs[@]}" "${checks[@]}"; do
  name=${job// /_}
  read -r status seconds < "$logs/$name.status" 2>/dev/null || { status=none; seconds=-; }
  printf "%-22s %6s %8s  %s\n" "$name" "$status" "$seconds" "$logs/$name.log"
  [ "$status" = 0 ] || failed=1
done
for job in "${checks[@]}"; do
  log=$logs/${job// /_}.log
  echo
  echo "== $log"
  sed -n '/^\(abstract read-back\|layout:\|lef:\|netlist read-back\)/,$p' "$log" | grep -v '^Warning'
done

if ! sha256sum --quiet -c "$work/inputs.sha256"; then
  echo "handoff: an input changed during the run"
  failed=1
fi

# Manifest
output_hold=$(sed -n 's/^ABSTRACT DIFFERENCE \(\S*\) outputs hold \(.*\) ps$/\2 ps at \1/p' \
  "$logs/abstract_SS_slow.log" "$logs/abstract_TT_typical.log" "$logs/abstract_FF_fast.log" 2> /dev/null | paste -sd , | sed 's/,/, /g')
{
  echo "rdp_top and rdp_pc hand-off views of run $HANDOFF_RUN, commit $HANDOFF_COMMIT, written by flow/handoff/build.sh"
  echo
  echo "sources"
  sed 's/^/  /' "$work/inputs.sha256"
  echo
  echo "read-back"
  for job in "${checks[@]}"; do
    verdict=$(grep -h -E 'READ-BACK (PASS|FAIL)' "$logs/${job// /_}.log" | tail -n 1)
    echo "  ${verdict:-${job// /_}: no verdict}"
  done
  grep -h '^ABSTRACT DIFFERENCE' "$logs"/abstract_*.log | sed 's/^/  /'
  echo
  echo "files"
  (cd "$build" && find rdp_top rdp_pc -type f | sort | xargs sha256sum | sed 's/^/  /')
  echo
  echo "notes"
  echo "  The SPEF of each level is one extraction with the kit's rules, which hold a single RC corner"
  echo "  that the flow uses at SS, TT and FF. The three names per level are the same file."
  echo "  The Liberty abstracts are of mode func, written without the SDC's driving cell: rdp_top's"
  echo "  from the flat netlists and SPEFs, rdp_pc's by flow/rdp_pc/views.tcl. Their setup and hold"
  echo "  values include what the 5% derates add to the required time at each port, since a reader"
  echo "  derates no check arc. Their clock-to-output arcs are nominal, and a reader with the 5%"
  echo "  derates set scales them like any cell arc. Each output keeps only the delay of its slowest"
  echo "  path, so hold at the outputs is optimistic through an abstract. The read-back of rdp_top"
  echo "  puts that optimism at ${output_hold:-no figure, since no read-back gave one}."
  echo "  The ABSTRACT DIFFERENCE lines give the abstract-minus-flat slack of the ports with clocked"
  echo "  budgets. Ports bounded only by a maximum delay that ignores the clock latency (register"
  echo "  port, resets, the partitions' scan ports) cannot be modelled by an abstract and must be"
  echo "  timed from the netlists."
  echo "  The SDC files name reference registers of the netlists, picked at SS."
  echo "  The kit ships no layout for fakeregfile_128x64, so its cell in rdp_top.gds is empty."
} > "$build/MANIFEST"

echo
if [ $failed -ne 0 ]; then
  echo "HANDOFF FAIL ($build)"
  exit 1
fi
echo "HANDOFF PASS ($build)"
