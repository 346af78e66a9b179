#!/usr/bin/env bash
# ---------------------------------------------------------------
# clock_report.sh  Skew and insertion delay at the slow and fast corners
# ---------------------------------------------------------------
#
# Usage: scripts/clock_report.sh RESULTS_FOLDER
# HLR_CHECK_OUT names the report folder (default build/clock), HLR_CONSTRAINTS
# the folder of the SDC files (default constraints) and HLR_DESIGN_JSON the
# design description whose clk period the constraints must give.
set -euo pipefail
cd "$(dirname "$0")/.."

results="$1"
out="${HLR_CHECK_OUT:-build/clock}"
mkdir -p "${out}"
constraints="${HLR_CONSTRAINTS:-constraints}"

design_json="${HLR_DESIGN_JSON:-design.json}"
period=$(python3 -c 'import json, sys; print(float(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk")))' "${design_json}") || {
  echo "clock report: no clk period in ${design_json}"
  exit 1
}

status=0
for corner in slow fast; do
  HLR_ODB="${results}/6_final.odb" \
  HLR_SPEF="${results}/6_final_${corner}.spef" \
  HLR_CORNER="${corner}" \
  HLR_SDC="${constraints}/ijssel_hlr_func.sdc ${constraints}/ijssel_hlr_scan.sdc" \
  HLR_DESIGN_PERIOD="${period}" \
  HLR_REPORT="${out}/clock_${corner}.rpt" \
    openroad -exit -no_splash -threads 4 scripts/clock_report.tcl > "${out}/${corner}.log" 2>&1 || status=1
  cat "${out}/clock_${corner}.rpt" 2>/dev/null || { tail -5 "${out}/${corner}.log"; status=1; }
done
exit ${status}
