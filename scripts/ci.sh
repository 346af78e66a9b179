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

if [ ${failed} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
