#!/bin/sh
# Build and check the Murphi models of the top's return protocol.
# Usage: run.sh [MODEL [NAME=VALUE ...]]
# With no argument both models must pass and every planted fault must be caught.
# With a model name it runs that model alone, each NAME=VALUE replacing one constant.

set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/murphi}
limit=${MURPHI_LIMIT:-300}
threads=${MURPHI_THREADS:-4}
mkdir -p "$out"

# check MODEL TAG [NAME=VALUE ...]: 0 pass, 1 error found, 2 could not run
check() {
  model=$1
  tag=$2
  shift 2
  source="$out/$tag.m"
  case $model in pipeline) options="--deadlock-detection off" ;; *) options="" ;; esac
  cp "$here/$model.m" "$source" || return 2
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $name: " "$source" || { echo "$tag: no constant $name"; return 2; }
    sed -i "s/^  $name: .*;/  $name: $value;/" "$source"
  done
  rumur --threads "$threads" $options --output "$source.c" "$source" > "$out/$tag.rumur.log" 2>&1 || { echo "$tag: rumur failed"; return 2; }
  cc -O2 -mcx16 -pthread -o "$out/$tag" "$source.c" > "$out/$tag.cc.log" 2>&1 || { echo "$tag: cc failed"; return 2; }
  start=$(date +%s)
  timeout "$limit" "$out/$tag" > "$out/$tag.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$out/$tag.log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "$tag: over ${limit}s"
    return 2
  fi
  if grep -q "No error found" "$out/$tag.log"; then
    echo "$tag: pass, $states, ${seconds}s"
    return 0
  fi
  if grep -q "error(s) found\|Error" "$out/$tag.log"; then
    message=$(grep -A2 "error trace for the error" "$out/$tag.log" | tail -1 | sed 's/^[[:space:]]*//')
    [ -n "$message" ] || message=$(grep -m1 "property .* violated" "$out/$tag.log" | sed 's/^[[:space:]]*//')
    echo "$tag: error \"$message\", $states, ${seconds}s"
    return 1
  fi
  echo "$tag: no verdict (status $status)"
  return 2
}

if [ $# -gt 0 ]; then
  model=$1
  shift
  check "$model" "$model${1:+_$(echo "$*" | tr ' =' '__')}" "$@"
  exit $?
fi

failed=0
check messages messages || failed=1
check pipeline pipeline || failed=1

# planted faults and literal rules must each be caught
while read -r model tag settings; do
  case $model in ''|'#'*) continue ;; esac
  check "$model" "$tag" $settings
  [ $? -eq 1 ] || { echo "$tag: expected an error"; failed=1; }
done < "$here/faults/list"

[ $failed -eq 0 ] && echo "MODEL PASS" || echo "MODEL FAIL"
exit $failed
