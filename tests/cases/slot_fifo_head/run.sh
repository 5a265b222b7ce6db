#!/bin/bash
# Registered slot FIFO head: simulation against the combinational reference and a k-induction
# proof, on the design and on planted faults, each of which must fail both.
# Usage: tests/cases/slot_fifo_head/run.sh [CYCLES [SEED]]   (from the repository root)
set -uo pipefail

cycles=${1:-200000}
seed=${2:-1}
fault_cycles=20000
cases=$(dirname "$0")
work=$(pwd)/build/slot_fifo_head
mkdir -p "$work"
status=0

for tool in iverilog vvp python3 sby yosys yices-smt2; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "FAIL: FLOW_HOME is not set"; exit 1; }

# Kit model of the clock gate for the simulation, extracted at run time as the four-state check does
python3 -c "
import sys
from pathlib import Path
sys.path.insert(0, 'scripts')
import check_four_state
check_four_state.kit_models('$FLOW_HOME', Path('$work'))
" > "$work/kit.log" 2>&1 || { echo "FAIL: kit models not extracted, see $work/kit.log"; exit 1; }

# simulate NAME FIFO BANK [CYCLES [SCAN]]: prints PASS or FAIL from the bench
simulate() {
  local name=$1 fifo=$2 bank=$3 count=${4:-$cycles} scan=${5:-0}
  if ! iverilog -g2012 -o "$work/$name.vvp" -s slot_fifo_head_tb "$work/kit_cells.v" \
      rtl/lib/rdp_clock_gate.sv rtl/lib/rdp_bank_sram.sv tb/models/fakeregfile_128x64.sv \
      "$fifo" "$bank" "$cases/rdp_slot_fifo_reference.sv" "$cases/slot_fifo_head_tb.sv" \
      > "$work/$name.compile.log" 2>&1; then
    echo "compile error"
    return
  fi
  vvp -n "$work/$name.vvp" +cycles=$count +seed=$seed +scan=$scan > "$work/$name.log" 2>&1
  grep -o "^SLOT-FIFO-HEAD [A-Z]*" "$work/$name.log" | tail -1 | cut -d' ' -f2 || echo "no verdict"
}

# prove NAME FIFO: prints PASS or FAIL from sby
prove() {
  local name=$1 fifo=$2 dir=$work/proof_$1
  rm -rf "$dir"
  mkdir -p "$dir"
  sed -e 's/^  output logic \[5:0\]        count$/  output logic [5:0]        count,\n  output logic [14:0]       old_head/' \
      -e 's/^  assign empty = count == .*;$/&\n  assign old_head = entry[read_pointer];/' "$fifo" > "$dir/rdp_slot_fifo.sv"
  if ! grep -q "assign old_head" "$dir/rdp_slot_fifo.sv" || ! grep -q "output logic \[14:0\]       old_head" "$dir/rdp_slot_fifo.sv"; then
    echo "probe not added"
    return
  fi
  cp "$cases/head.sby" "$cases/head_property.sv" "$cases/icg_formal.sv" rtl/lib/rdp_clock_gate.sv "$dir/"
  (cd "$dir" && timeout 600 sby -f head.sby prove > prove.log 2>&1)
  grep -o "DONE ([A-Z]*" "$dir/prove.log" | tail -1 | cut -d'(' -f2 || echo "no verdict"
}

# plant NAME FILE PATTERN REPLACEMENT: a copy of FILE with one line changed
plant() {
  local copy=$work/$1_$(basename "$2")
  sed "s/$3/$4/" "$2" > "$copy"
  if cmp -s "$2" "$copy"; then
    return 1
  fi
  echo "$copy"
}

# The design, with scan_en held low and with scan_en pulses
for scan in 0 1; do
  verdict=$(simulate design_scan$scan rtl/top/rdp_slot_fifo.sv rtl/top/rdp_reorder_bank.sv $cycles $scan)
  if [ "$verdict" = PASS ]; then
    echo "pass simulation, scan pulses $scan: $(grep '^checked' "$work/design_scan$scan.log")"
  else
    echo "FAIL simulation, scan pulses $scan: $verdict, see $work/design_scan$scan.log"
    status=1
  fi
done
verdict=$(prove design rtl/top/rdp_slot_fifo.sv)
if [ "$verdict" = PASS ]; then
  echo "pass proof: $(grep -o 'successful proof.*' "$work/proof_design/prove.log" | head -1)"
else
  echo "FAIL proof: $verdict, see $work/proof_design/prove.log"
  status=1
fi

# Planted faults, each of which must fail
declare -A fifo_faults=(
  [no_bypass]='head_next = entry_enable\[read_target\] ? rotated\[read_target\[1:0\]\] : entry\[read_target\];|head_next = entry[read_target];'
  [no_reset_target]='read_target = reset_n ? read_pointer + 5.(pop) : 5.d0;|read_target = read_pointer + 5'"'"'(pop);'
  [no_pop_target]='read_target = reset_n ? read_pointer + 5.(pop) : 5.d0;|read_target = reset_n ? read_pointer : 5'"'"'d0;'
  [wrong_lane]='rotated\[read_target\[1:0\]\]|rotated[read_target[1:0] + 2'"'"'d1]'
)
for name in $(printf '%s\n' "${!fifo_faults[@]}" | sort); do
  rule=${fifo_faults[$name]}
  if ! copy=$(plant "$name" rtl/top/rdp_slot_fifo.sv "${rule%%|*}" "${rule#*|}"); then
    echo "FAIL $name: the fault was not planted"
    status=1
    continue
  fi
  simulated=$(simulate "$name" "$copy" rtl/top/rdp_reorder_bank.sv $fault_cycles)
  proved=$(prove "$name" "$copy")
  if [ "$simulated" = FAIL ] && [ "$proved" = FAIL ]; then
    echo "pass $name: simulation and proof both fail it ($(grep '^errors' "$work/$name.log"))"
  else
    echo "FAIL $name: simulation $simulated, proof $proved, where both must fail"
    status=1
  fi
done

# A stuck address copy in the bank, which only the simulation sees
rule='write_address <= write_address_next;|write_address <= k == 3 ? write_address : write_address_next;'
if copy=$(plant copy_stuck rtl/top/rdp_reorder_bank.sv "${rule%%|*}" "${rule#*|}"); then
  simulated=$(simulate copy_stuck rtl/top/rdp_slot_fifo.sv "$copy" $fault_cycles)
  if [ "$simulated" = FAIL ]; then
    echo "pass copy_stuck: simulation fails it ($(grep '^errors' "$work/copy_stuck.log"))"
  else
    echo "FAIL copy_stuck: simulation $simulated, where it must fail"
    status=1
  fi
else
  echo "FAIL copy_stuck: the fault was not planted"
  status=1
fi

exit $status
