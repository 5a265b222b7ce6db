#!/bin/sh
# The placement stage must stop on a cell whose supply pin is on no net
set -u
good=${1:-build/pcflow/3_3_repair.odb}
out=$(mktemp -d)
GOOD_DB=$good BAD_DB=$out/bad.odb openroad -exit -no_init tests/cases/flow/supply_open.tcl > $out/make.log 2>&1 || { echo "supply_open: could not build the bad input"; exit 2; }
REPO_ROOT=$(pwd) PC_DONT_USE="" PC_INPUT=$out/bad.odb PC_OUTPUT=$out/out.odb \
  openroad -exit -no_init flow/rdp_pc/3_4_detail_place.tcl > $out/stage.log 2>&1
if grep -q "supply: 1 pins on no net" $out/stage.log; then
  echo "supply_open: stage stopped as it should"
  exit 0
fi
echo "supply_open: the stage did not stop (log $out/stage.log)"
exit 1
