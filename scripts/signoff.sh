#!/usr/bin/env bash
# ---------------------------------------------------------------
# signoff.sh  Full rebuild, sign-off and project checks
# ---------------------------------------------------------------
#
# Usage: scripts/signoff.sh   (make signoff)
# Builds release 1.0, the release 1.1 ECO on its database, the 7.5 ns
# grade (release 2.0) and the power release 1.2, and runs sign-off and the
# project checks on all four. Exits with 0 only when every sign-off run
# passes and every project check passes. The release flow and the grade's
# flow run side by side at FLOW_CORES and GRADE_CORES threads, and release
# 1.2 follows the release flow at LP_CORES threads.
# SIGNOFF_ARGS adds options to the sign-off runs (--record renews
# runs/signoff.csv). HLR_RUN names the run in the stall path report.
set -u
cd "$(dirname "$0")/.."

summary=build/signoff/summary.txt
mkdir -p build/signoff
: > "${summary}"
export HLR_RUN="${HLR_RUN:-$(git rev-parse --short HEAD)}"
cores="${FLOW_CORES:-8}"
grade_cores="${GRADE_CORES:-7}"
lp_cores="${LP_CORES:-8}"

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
  else
    result="FAIL"
  fi
  printf "%-22s %-34s %6d s  %s\n" "${name}" "${result}" $((SECONDS - start)) "${log}" | tee -a "${summary}"
}

# ---------------------------------------------------------------
# Release 1.0 and 1.1
# ---------------------------------------------------------------

wait_for() {
  while ! grep -q "^$1 " "${summary}"; do
    sleep 30
  done
}

# The sign-off run refuses a folder that holds files of another run
rm -rf build/signoff/ijssel_hlr build/signoff/ijssel_hlr_eco1 build/signoff/ijssel_hlr_133 build/signoff/ijssel_hlr_lp

releases() {
  step flow             make gds FLOW_CORES="${cores}"
  step release_db       sha256sum --check --strict runs/release-1.0-odb.sha256
  step handoff          make handoff_views
  step eco              make eco FLOW_CORES="${cores}"
  step eco_handoff      make eco-handoff
  step signoff_run      signoff run signoff/ijssel_hlr.toml -j "${cores}" ${SIGNOFF_ARGS:-}
  tail -1 build/signoff/signoff_run.log | tee -a "${summary}"
  step eco_signoff_run  signoff run signoff/ijssel_hlr_eco1.toml -j "${cores}" ${SIGNOFF_ARGS:-}
  tail -1 build/signoff/eco_signoff_run.log | tee -a "${summary}"
}

# ---------------------------------------------------------------
# Release 2.0, the 7.5 ns grade
# ---------------------------------------------------------------

# Its sign-off compares pins and outline with the release 1.0 database,
# so it waits for that flow.
grade() {
  step grade_flow       make grade-gds FLOW_CORES="${grade_cores}"
  step grade_db         sha256sum --check --strict runs/release-2.0-odb.sha256
  step grade_handoff    make grade-handoff
  wait_for flow
  step grade_pins       make grade-pins
  step grade_signoff_run signoff run signoff/ijssel_hlr_133.toml -j "${grade_cores}" ${SIGNOFF_ARGS:-}
  tail -1 build/signoff/grade_signoff_run.log | tee -a "${summary}"
}

# ---------------------------------------------------------------
# Release 1.2, power recovery at 120 MHz
# ---------------------------------------------------------------

# Its flow takes the release flow's cores once that flow has ended, and
# its sign-off compares pins and outline with that database.
power() {
  wait_for flow
  step lp_flow          make lp-gds FLOW_CORES="${lp_cores}"
  step lp_handoff       make lp-handoff
  step lp_signoff_run   signoff run signoff/ijssel_hlr_lp.toml -j "${lp_cores}" ${SIGNOFF_ARGS:-}
  tail -1 build/signoff/lp_signoff_run.log | tee -a "${summary}"
}

releases &
grade &
power &
wait

# ---------------------------------------------------------------
# Project checks and their bad inputs
# ---------------------------------------------------------------

step scan_shift       make scan-shift
step scan_shift_bad   make scan-shift-bad
step reset_xcheck     make reset-xcheck
step reset_xcheck_bad make reset-xcheck-bad
step utilization      make utilization
step utilization_bad  make utilization-bad
step clock_report     make clock-report
step stall_paths      make stall-paths
step stall_paths_bad  make stall-paths-bad
step floorplan        make check-floorplan
step floorplan_bad    make check-floorplan-bad
step clock_period_bad make clock-report-period-bad
step stall_period_bad make stall-paths-period-bad
step supply_pins_bad  make supply-pins-bad

# The same checks on the release 1.1 database
step eco_scan_shift   make eco-scan-shift
step eco_reset_xcheck make eco-reset-xcheck
step eco_utilization  make eco-utilization
step eco_clock_report make eco-clock-report
step eco_stall_paths  make eco-stall-paths

# And on the grade's, each read from its copy
step grade_scan_shift      make grade-scan-shift
step grade_scan_shift_bad  make grade-scan-shift-bad
step grade_reset_xcheck    make grade-reset-xcheck
step grade_utilization     make grade-utilization
step grade_clock_report    make grade-clock-report
step grade_clock_report_bad make grade-clock-report-bad
step grade_stall_paths     make grade-stall-paths
step grade_stall_paths_bad make grade-stall-paths-bad
step grade_floorplan       make grade-floorplan
step grade_floorplan_bad   make grade-floorplan-bad
step grade_supply_pins     make grade-supply-pins

# And on release 1.2's
step lp_scan_shift         make lp-scan-shift
step lp_scan_shift_bad     make lp-scan-shift-bad
step lp_reset_xcheck       make lp-reset-xcheck
step lp_reset_xcheck_bad   make lp-reset-xcheck-bad
step lp_utilization        make lp-utilization
step lp_utilization_bad    make lp-utilization-bad
step lp_clock_report       make lp-clock-report
step lp_clock_period_bad   make lp-clock-report-period-bad
step lp_stall_paths        make lp-stall-paths
step lp_stall_paths_bad    make lp-stall-paths-bad
step lp_stall_period_bad   make lp-stall-paths-period-bad
step lp_floorplan          make lp-floorplan
step lp_floorplan_bad      make lp-floorplan-bad
step lp_supply_pins        make lp-supply-pins

# Only SIGNOFF PASS on all four counts, besides every step
if grep -q "FAIL" "${summary}" || [ "$(grep -c "^SIGNOFF PASS" "${summary}")" -ne 4 ]; then
  exit 1
fi
