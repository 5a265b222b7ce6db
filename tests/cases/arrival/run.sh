#!/bin/bash
# The arrival table must fail when one lane of one copy arrives late, and when a corner's bit list
# is missing.
# Usage: tests/cases/arrival/run.sh DIR, where DIR holds rdp_top.v, rdp_top.spef, rdp_pc.v and
# rdp_pc.spef as written by scripts/flat_timing.tcl from the routed levels
set -uo pipefail

source_dir=$1
work=${ARRIVAL_CASES:-build/handoff/cases/arrival}
mkdir -p "$work/netlists"
status=0

expect_failure() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  "$@" > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL $name: the table passed a bad input"
    status=1
  elif ! grep -q -- "$pattern" "$log"; then
    echo "FAIL $name: no '$pattern' in $log"
    status=1
  else
    echo "pass $name: $(grep -- "$pattern" "$log" | head -n 1)"
  fi
}

# Lane 17 of u_pc2 (phy2_data[136] to [143]): 50 kohm in the top's wire from each port buffer
# to the partition pin
python3 - "$source_dir/rdp_top.spef" "$work/netlists/rdp_top.spef" <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
names = {}
net = None
section = ""
changed = 0
with open(source) as handle, open(target, "w") as output:
    for line in handle:
        match = re.match(r"\*(\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)
        match = re.match(r"\*D_NET \*(\d+) ", line)
        if match:
            net = names.get(match.group(1), "")
        if line.startswith("*"):
            section = line.split()[0]
        lane = re.fullmatch(r"phy2_data\[(\d+)\]_buffered", net or "")
        fields = line.split()
        if (lane and 136 <= int(lane.group(1)) <= 143 and section == "*RES" and len(fields) == 4
                and fields[2].endswith(f":phy_data[{lane.group(1)}]")):
            line = f"{fields[0]} {fields[1]} {fields[2]} 50000\n"
            changed += 1
        output.write(line)
print(f"{changed} resistors changed")
sys.exit(0 if changed == 8 else 1)
PYTHON
if [ $? -ne 0 ]; then
  echo "FAIL slow_lane: the eight wires of lane 17 in u_pc2 were not found"
  status=1
fi
for file in rdp_top.v rdp_pc.v rdp_pc.spef; do
  ln -sf "$(realpath "$source_dir/$file")" "$work/netlists/$file"
done
expect_failure slow_lane "u_pc2: late spread .* over 40" \
  env ARRIVAL_RUN=case ARRIVAL_COMMIT=case ARRIVAL_CORNERS=SS \
  flow/handoff/arrival.sh "$work/netlists" "$work/slow_lane" "$work/slow_lane.rst"

expect_failure no_list "No such file" \
  python3 scripts/arrival_table.py --run case --commit case --databases case \
  --output "$work/no_list.rst" SS="$work/missing.tsv"

exit $status
