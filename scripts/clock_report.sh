#!/usr/bin/env bash
# ---------------------------------------------------------------
# clock_report.sh  Skew and insertion delay at the slow and fast corners
# ---------------------------------------------------------------
#
# Usage: scripts/clock_report.sh RESULTS_FOLDER
# HLR_CHECK_OUT names the report folder (default build/clock).
set -euo pipefail
cd "$(dirname "$0")/.."

results="$1"
out="${HLR_CHECK_OUT:-build/clock}"
mkdir -p "${out}"

status=0
for corner in slow fast; do
  HLR_ODB="${results}/6_final.odb" \
  HLR_SPEF="${results}/6_final_${corner}.spef" \
  HLR_CORNER="${corner}" \
  HLR_SDC="constraints/ijssel_hlr_func.sdc constraints/ijssel_hlr_scan.sdc" \
  HLR_REPORT="${out}/clock_${corner}.rpt" \
    openroad -exit -no_splash -threads 4 scripts/clock_report.tcl > "${out}/${corner}.log" 2>&1 || status=1
  cat "${out}/clock_${corner}.rpt" 2>/dev/null || { tail -5 "${out}/${corner}.log"; status=1; }
done
exit ${status}
