#!/usr/bin/env bash
# ---------------------------------------------------------------
# signoff.sh  Full rebuild, sign-off and project checks
# ---------------------------------------------------------------
#
# Usage: scripts/signoff.sh   (make signoff)
# Builds release 1.0 and the release 1.1 ECO on its database, and runs
# sign-off and the project checks on both. Exits with 0 only when both
# sign-off runs pass and every project check passes.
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
step eco             make eco
step eco_handoff     make eco-handoff

# ---------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------

# The sign-off run refuses a folder that holds files of another run
rm -rf build/signoff/ijssel_hlr build/signoff/ijssel_hlr_eco1
step signoff_run     signoff run signoff/ijssel_hlr.toml -j "${FLOW_CORES:-8}" ${SIGNOFF_ARGS:-}
tail -1 build/signoff/signoff_run.log | tee -a "${summary}"
step eco_signoff_run signoff run signoff/ijssel_hlr_eco1.toml -j "${FLOW_CORES:-8}" ${SIGNOFF_ARGS:-}
tail -1 build/signoff/eco_signoff_run.log | tee -a "${summary}"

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

# The same checks on the release 1.1 database
step eco_scan_shift  make eco-scan-shift
step eco_reset_xcheck make eco-reset-xcheck
step eco_utilization make eco-utilization
step eco_clock_report make eco-clock-report
step eco_stall_paths make eco-stall-paths

exit ${status}
