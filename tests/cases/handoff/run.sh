#!/bin/bash
# The hand-off read-backs must fail on broken views: an M7 obstruction over the NoC gone missing,
# a pin moved off its metal, a Liberty pin without arcs, a LEF without VSS, and an SDC without
# its setup uncertainty. The abstract's derate step must fail on a check table and on a check
# without a path.
# Usage: tests/cases/handoff/run.sh DIR, where DIR is a folder written by make handoff
set -uo pipefail

build=$1
work=${HANDOFF_CASES:-build/handoff/cases/handoff}
python_klayout=${PYTHON_EXE:-python3}
mkdir -p "$work"
status=0
for file in rdp_top/rdp_top.lef rdp_top/rdp_top.gds rdp_top/rdp_top_slow.lib work/ports_flat_SS.tsv \
    rdp_pc/rdp_pc.v rdp_pc/rdp_pc_slow.spef work/rdp_pc_func.figures work/rdp_top.spef work/rdp_pc.spef; do
  if [ ! -f "$build/$file" ]; then
    echo "FAIL: no $build/$file"
    exit 1
  fi
done

expect_failure() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  "$@" > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL $name: the read-back passed a bad input"
    status=1
  elif ! grep -q -- "$pattern" "$log"; then
    echo "FAIL $name: no '$pattern' in $log"
    status=1
  else
    echo "pass $name: $(grep -- "$pattern" "$log" | head -n 1)"
  fi
}

# M7 left without obstructions, so the top's own M7 wires are open to the chip
awk '/^ *OBS/ {obs = 1} obs && /LAYER/ {layer = $2} !(obs && layer == "M7")' \
  "$build/rdp_top/rdp_top.lef" > "$work/no_m7.lef"
expect_failure no_m7 "M7: .* layout areas outside every obstruction and pin" \
  "$python_klayout" flow/handoff/layout_check.py --cell rdp_top --gds "$build/rdp_top/rdp_top.gds" \
  --lef "$work/no_m7.lef" --child rdp_pc=4 --child fakeregfile_128x64=16 --empty fakeregfile_128x64

# Pin tag0_ready moved 5 um north, off its metal
awk '/^  PIN tag0_ready$/ {pin = 1} pin && /RECT/ {$3 += 5; $5 += 5; $0 = "        " $0} /^  END tag0_ready$/ {pin = 0} 1' \
  "$build/rdp_top/rdp_top.lef" > "$work/moved_pin.lef"
expect_failure moved_pin "pin areas of the abstract have no metal" \
  "$python_klayout" flow/handoff/layout_check.py --cell rdp_top --gds "$build/rdp_top/rdp_top.gds" \
  --lef "$work/moved_pin.lef" --child rdp_pc=4 --child fakeregfile_128x64=16 --empty fakeregfile_128x64

# Liberty pin phy0_data[5] without its setup and hold arcs
mkdir -p "$work/abstract"
python3 - "$build/rdp_top/rdp_top_slow.lib" "$work/abstract/rdp_top_slow.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("phy0_data[5]")')
end = text.index('pin("', start + 1)
group = re.sub(r"timing\(\) \{.*", "}\n    ", text[start:end], flags=re.S)
open(sys.argv[2], "w").write(text[:start] + group + text[end:])
PYTHON
for file in rdp_top.v ports_flat_SS.sdc references_SS.tsv ports_flat_SS.tsv; do
  ln -sf "$(realpath "$build/work/$file")" "$work/abstract/$file"
done
expect_failure no_arcs "phy0_data\[5\] setup: timed flat" \
  env HANDOFF_CORNER=SS HANDOFF_WORK="$work/abstract" HANDOFF_LIBRARY="$work/abstract/rdp_top_slow.lib" \
  sta -no_splash -exit flow/handoff/abstract_check.tcl

# No VSS pin in the abstract
awk '/^  PIN VSS$/ {skip = 1} !skip; /^  END VSS$/ {skip = 0}' "$build/rdp_top/rdp_top.lef" > "$work/no_vss.lef"
expect_failure no_vss "supply pins" \
  env HANDOFF_LEFS="$work/no_vss.lef" HANDOFF_CELLS=rdp_top openroad -exit -no_splash -threads 1 flow/handoff/lef_read.tcl

# Partition SDC of mode func without its setup uncertainty
mkdir -p "$work/sdc/rdp_pc" "$work/sdc/work"
for file in rdp_pc.v rdp_pc_slow.spef; do
  ln -sf "$(realpath "$build/rdp_pc/$file")" "$work/sdc/rdp_pc/$file"
done
ln -sf "$(realpath "$build/work/rdp_pc_func.figures")" "$work/sdc/work/rdp_pc_func.figures"
grep -v '^set_clock_uncertainty -setup' "$build/rdp_pc/rdp_pc_func.sdc" > "$work/sdc/rdp_pc/rdp_pc_func.sdc"
expect_failure no_uncertainty "where the writing session had" \
  env HANDOFF_LEVEL=rdp_pc HANDOFF_MODE=func HANDOFF_BUILD="$work/sdc" sta -no_splash -exit flow/handoff/sdc_check.tcl

# Derate step of the abstract, given a raw model with a check table where a single value belongs,
# or with a hold check on cfg_wdata[3], which has no hold path. The model is taken from the
# hand-off's own abstract in place of the one that write_timing_model would write.
mkdir -p "$work/model"
for file in rdp_top.v rdp_top.spef rdp_pc.v rdp_pc.spef; do
  ln -sf "$(realpath "$build/work/$file")" "$work/model/$file"
done
python3 - "$build/rdp_top/rdp_top_slow.lib" "$work/model" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("phy0_data[5]")')
value = re.compile(r'values\("([-0-9.]+)"\);')
found = value.search(text, start)
table = text[:found.start()] + 'values("%s, %s");' % (found.group(1), found.group(1)) + text[found.end():]
open(sys.argv[2] + "/table.lib", "w").write(table)
start = text.index('pin("cfg_wdata[3]")')
end = text.index("timing()", start)
hold = ('timing() {\n        related_pin : "core_clk";\n        timing_type : hold_rising;\n'
        '        rise_constraint(scalar) {\n          values("0.00000");\n        }\n      }\n      ')
open(sys.argv[2] + "/no_path.lib", "w").write(text[:end] + hold + text[end:])
PYTHON
cat > "$work/model/write.tcl" <<'TCL'
proc write_timing_model {args} {
  file copy -force $::env(HANDOFF_RAW) [lindex $args end]
}
source flow/handoff/timing_model.tcl
TCL
expect_failure model_table "phy0_data\[5\] has a check table" \
  env HANDOFF_CORNER=SS HANDOFF_WORK="$work/model" HANDOFF_LIBRARY="$work/model/rdp_top_slow.lib" \
  HANDOFF_RAW="$work/model/table.lib" sta -no_splash -exit "$work/model/write.tcl"
expect_failure model_no_path "no min path from a rise at cfg_wdata\[3\]" \
  env HANDOFF_CORNER=SS HANDOFF_WORK="$work/model" HANDOFF_LIBRARY="$work/model/rdp_top_slow.lib" \
  HANDOFF_RAW="$work/model/no_path.lib" sta -no_splash -exit "$work/model/write.tcl"

exit $status
