#!/bin/bash
# the whole sign-off: flow to GDS, the sign-off command on its layout, and the project's own checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-steps
jobs=${SIGNOFF_FULL_JOBS:-6}
# SIGNOFF_FLAGS passes --record or --release to the sign-off command
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "== $name: $*"
  start=$(date +%s)
  if "$@" > "build/signoff-steps/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
  fi
  tail -n 12 "build/signoff-steps/$name.log"
}

step flow make final
step signoff signoff run signoff/sre.toml -j "$jobs" ${SIGNOFF_FLAGS:-}
step floorplan make floorplan-check
step route make route-check
step scan make scan-sim
step reset make reset-sim
step equiv-final make equiv NETLIST=build/sre/final.v

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
