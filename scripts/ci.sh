#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci.sh  Steps of the continuous integration run
# ---------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# The flows of the grade and of release 1.2 through global placement run
# beside the release's steps
mkdir -p build
make grade-place FLOW_CORES="${GRADE_CORES:-7}" > build/ci_grade_place.log 2>&1 &
grade_place=$!
make lp-place FLOW_CORES="${LP_CORES:-8}" > build/ci_lp_place.log 2>&1 &
lp_place=$!

place_done() {
  local result=0
  wait "$1" || result=$?
  tail -5 "$2"
  return ${result}
}

step model        make model-test
step cases        make check-cases
step signoff      make bench-mutants
step signoff_eco1 make eco-bench-mutants
step xcheck       make reset-xcheck
step xcheck_bad   make reset-xcheck-bad
step place        make global_place
step early        make early
step floorplan    make check-floorplan
step floorplan_bad make check-floorplan-bad

# Release 2.0, the 7.5 ns grade
step place_133    place_done "${grade_place}" build/ci_grade_place.log
step signoff_133  make grade-bench-mutants
step early_133    make grade-early
step floorplan_133 make grade-floorplan
step floorplan_bad_133 make grade-floorplan-bad

# Release 1.2, power recovery at 120 MHz
step place_lp     place_done "${lp_place}" build/ci_lp_place.log
step signoff_lp   make lp-bench-mutants
step early_lp     make lp-early
step floorplan_lp make lp-floorplan
step floorplan_bad_lp make lp-floorplan-bad

if [ ${failed} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
