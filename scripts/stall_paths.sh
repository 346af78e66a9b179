#!/usr/bin/env bash
# ---------------------------------------------------------------
# stall_paths.sh  Stall path report at the slow and fast corners
# ---------------------------------------------------------------
#
# Usage: scripts/stall_paths.sh RESULTS_FOLDER [EXTRA_SDC]
set -euo pipefail
cd "$(dirname "$0")/.."

results="$1"
extra="${2:-}"
out=build/stall
# A run with an extra constraint file writes apart, to keep the report
if [ -n "${extra}" ]; then
  out=build/stall/extra
fi
mkdir -p "${out}"

status=0
for corner in slow fast; do
  HLR_ODB="${results}/6_final.odb" \
  HLR_SPEF="${results}/6_final.spef" \
  HLR_CORNER="${corner}" \
  HLR_SDC="constraints/ijssel_hlr_func.sdc constraints/ijssel_hlr_scan.sdc ${extra}" \
  HLR_REPORT="${out}/stall_paths_${corner}.rpt" \
    openroad -exit -no_splash -threads 4 scripts/stall_paths.tcl > "${out}/${corner}.log" 2>&1 || status=1
  grep -A8 "^stall paths" "${out}/${corner}.log" || { tail -5 "${out}/${corner}.log"; status=1; }
done
exit ${status}
