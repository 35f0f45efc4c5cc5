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
# the functional changes on the routed layouts they start from: each revision's sign-off configuration with its bench, the
# scripted stage to GDS and the route check on its reports
for eco in eco1 eco2 eco3; do
  step "$eco-bench" make "$eco-bench"
  step "$eco" make "$eco"
  step "$eco-route-check" python3 scripts/check_route.py "build/sre_$eco/reports"
done

# each layout's netlist proved equal to its RTL; the four proofs take about 25 minutes each at 4 threads, so they run
# side by side, each with its own work folder and log
declare -A proofs=(
  [equiv-final]="make equiv NETLIST=build/sre/final.v"
  [eco1-equiv]="make eco1-equiv"
  [eco2-equiv]="make eco2-equiv"
  [eco3-equiv]="make eco3-equiv"
)
declare -A proof_pids
declare -A proof_starts
for name in equiv-final eco1-equiv eco2-equiv eco3-equiv; do
  echo "== $name: ${proofs[$name]}"
  proof_starts[$name]=$(date +%s)
  ${proofs[$name]} > "build/check/$name.log" 2>&1 &
  proof_pids[$name]=$!
done
for name in equiv-final eco1-equiv eco2-equiv eco3-equiv; do
  if wait "${proof_pids[$name]}"; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - proof_starts[$name] )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($(( $(date +%s) - proof_starts[$name] )) s)"
  fi
  tail -n 15 "build/check/$name.log"
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
