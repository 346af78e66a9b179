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

# The grade's flow through global placement runs beside the release's steps
mkdir -p build
make grade-place FLOW_CORES="${GRADE_CORES:-7}" > build/ci_grade_place.log 2>&1 &
grade_place=$!

grade_place_done() {
  local result=0
  wait "${grade_place}" || result=$?
  tail -5 build/ci_grade_place.log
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
step place_133    grade_place_done
step signoff_133  make grade-bench-mutants
step early_133    make grade-early
step floorplan_133 make grade-floorplan
step floorplan_bad_133 make grade-floorplan-bad

if [ ${failed} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
