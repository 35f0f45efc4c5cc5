#!/bin/bash
# the whole sign-off of the release: the base and the changed revisions built to GDS, the sign-off
# command on each layout in turn, and the project's own checks on each, its views and their read-back included
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-steps
jobs=${SIGNOFF_FULL_JOBS:-8}
# SIGNOFF_FLAGS passes --release (the default) or --record to the sign-off command
flags=${SIGNOFF_FLAGS---release}
# SIGNOFF_NAMES narrows the run to some of sre, sre_eco1, sre_eco2 and sre_eco3
names=${SIGNOFF_NAMES:-sre sre_eco1 sre_eco2 sre_eco3}
# SIGNOFF_OWN_ONLY=1 leaves the sign-off command out and runs only the builds and the own checks; such a run
# is no sign-off
own_only=${SIGNOFF_OWN_ONLY:-0}
passed=0
failed=0
failures=""

# the step's label is local, so that the callers' loop variable keeps its value
step() {
  local label=$1 start
  shift
  echo "== $label: $*"
  start=$(date +%s)
  if "$@" > "build/signoff-steps/$label.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $label ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $label"
    echo "FAIL $label ($(( $(date +%s) - start )) s)"
  fi
  tail -n 12 "build/signoff-steps/$label.log"
}

# every layout first, so that the sign-off runs follow one another with nothing else on the machine
step flow make final
for name in $names; do
  case $name in
    sre) ;;
    sre_eco*) step "${name#sre_}" make "${name#sre_}" ;;
    *) echo "unknown name $name"; exit 2 ;;
  esac
done

for name in $names; do
  if [ "$own_only" != 1 ]; then
    step "signoff-$name" signoff run "signoff/$name.toml" -j "$jobs" $flags --out "build/signoff/$name"
  fi
  if [ "$name" = sre ]; then
    step floorplan make floorplan-check
    step route make route-check
    step scan make scan-sim
    step reset make reset-sim
    # the final netlist is proved against the synthesis by the sign-off command's equiv check, and the synthesis
    # against the RTL here
    step equiv make equiv
  else
    eco=${name#sre_}
    # the route check reads the stage's reports; make route-check would run the base flow into that folder
    step "route-$eco" python3 scripts/check_route.py "build/$name/reports"
    step "scan-$eco" make scan-sim BUILD_DIR="build/$name"
    step "reset-$eco" make reset-sim BUILD_DIR="build/$name"
    step "equiv-$eco" make equiv BUILD_DIR="build/$name" RTL_FILE_LIST="build/$name/src/rtl/files.f"
  fi

  # hand-off views of the layout and their read-back against the flat block
  if [ "$name" = sre ]; then
    step views make views
    step views-check make views-check
  else
    step "views-$eco" make "views-$eco"
    step "views-check-$eco" make "views-check-$eco"
  fi
done

[ "$own_only" = 1 ] && echo "the sign-off command was left out (SIGNOFF_OWN_ONLY=1): this run is no sign-off"
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
