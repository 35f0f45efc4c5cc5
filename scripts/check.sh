#!/bin/bash
# runs every step of the test command; a step that cannot run counts as failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/check
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  echo "== $name: $*"
  start=$(date +%s)
  if "$@" > "build/check/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
  fi
  tail -n 15 "build/check/$name.log"
}

step model make model
step function make function
step flow make place
step early make early
step equiv make equiv
step floorplan make floorplan-check
step route make final
step route-check make route-check
step scan make scan-sim
step reset make reset-sim
step equiv-final make equiv NETLIST=build/sre/final.v
# the functional changes on the routed layouts they start from: each revision's sign-off configuration with its bench, the
# scripted stage to GDS, the route check on its reports, and the changed netlist proved equal to the patched RTL
for eco in eco1 eco2 eco3; do
  step "$eco-bench" make "$eco-bench"
  step "$eco" make "$eco"
  step "$eco-route-check" python3 scripts/check_route.py "build/sre_$eco/reports"
  step "$eco-equiv" make "$eco-equiv"
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
