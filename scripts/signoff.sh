#!/usr/bin/env bash
# ---------------------------------------------------------------
# signoff.sh  Full rebuild, sign-off and project checks
# ---------------------------------------------------------------
#
# Usage: scripts/signoff.sh   (make signoff)
# Exits with 0 only when sign-off passes and every project check passes.
# SIGNOFF_ARGS adds options to the sign-off run (--record renews
# runs/signoff.csv). HLR_RUN names the run in the stall path report.
set -u
cd "$(dirname "$0")/.."

summary=build/signoff/summary.txt
mkdir -p build/signoff
: > "${summary}"
status=0
export HLR_RUN="${HLR_RUN:-$(git rev-parse --short HEAD)}"

# A project check that fails is still open when signoff/pending lists it.
step() {
  local name="$1"
  shift
  local start=$SECONDS
  local log="build/signoff/${name}.log"
  if "$@" > "${log}" 2>&1; then
    result="pass"
  elif grep -q "^${name} " signoff/pending 2>/dev/null; then
    result="FAIL (listed in signoff/pending)"
    status=1
  else
    result="FAIL"
    status=1
  fi
  printf "%-20s %-34s %6d s  %s\n" "${name}" "${result}" $((SECONDS - start)) "${log}" | tee -a "${summary}"
}

# ---------------------------------------------------------------
# Rebuild
# ---------------------------------------------------------------

step flow            make gds
step handoff         make handoff_views

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------

# The sign-off run refuses a folder that holds files of another run
rm -rf build/signoff/ijssel_hlr
step signoff_run     signoff run signoff/ijssel_hlr.toml -j "${FLOW_CORES:-8}" ${SIGNOFF_ARGS:-}
tail -1 build/signoff/signoff_run.log | tee -a "${summary}"

# ---------------------------------------------------------------
# Project checks and their bad inputs
# ---------------------------------------------------------------

step scan_shift      make scan-shift
step scan_shift_bad  make scan-shift-bad
step reset_xcheck    make reset-xcheck
step reset_xcheck_bad make reset-xcheck-bad
step utilization     make utilization
step utilization_bad make utilization-bad
step clock_report    make clock-report
step stall_paths     make stall-paths
step stall_paths_bad make stall-paths-bad
step floorplan       make check-floorplan
step floorplan_bad   make check-floorplan-bad

exit ${status}
