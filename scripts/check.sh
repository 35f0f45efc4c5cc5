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

# each layout's netlist: sign-off's equivalence check proves it register by register against the synthesis of its
# RTL, and the equivalence checker proves that synthesis equal to the RTL (the base's above). The checker gave no
# verdict on the layout netlists of the base change within 5,400 s, since its search for a register relation does
# not pair by name.
for name in sre sre_eco1 sre_eco2 sre_eco3; do
  step "$name-layout-equiv" signoff run "signoff/$name.toml" --only equiv -j 4 --out "build/signoff/equiv-$name"
done
for eco in eco1 eco2 eco3; do
  step "$eco-synth-equiv" make equiv BUILD_DIR="build/sre_$eco" RTL_FILE_LIST="build/sre_$eco/src/rtl/files.f"
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
