#!/usr/bin/env bash
# ---------------------------------------------------------------
# stall_paths.sh  Stall path report at the slow and fast corners
# ---------------------------------------------------------------
#
# Usage: scripts/stall_paths.sh RESULTS_FOLDER [EXTRA_SDC]
# The parasitics are those that the sign-off run extracted, at maximum RC
# for the slow corner and minimum RC for the fast one (HLR_PARASITICS).
# HLR_CHECK_OUT names the report folder (default build/stall), HLR_CONSTRAINTS
# the folder of the SDC files (default constraints) and HLR_DESIGN_JSON the
# design description whose clk period the constraints must give.
set -euo pipefail
cd "$(dirname "$0")/.."

results="$1"
extra="${2:-}"
out="${HLR_CHECK_OUT:-build/stall}"
# A run with an extra constraint file writes apart, to keep the report
if [ -n "${extra}" ]; then
  out="${out}/extra"
fi
mkdir -p "${out}"

parasitics="${HLR_PARASITICS:-build/signoff/ijssel_hlr/parasitics}"
constraints="${HLR_CONSTRAINTS:-constraints}"
run="${HLR_RUN:-$(git rev-parse --short HEAD 2>/dev/null || echo unknown)}"

design_json="${HLR_DESIGN_JSON:-design.json}"
period=$(python3 -c 'import json, sys; print(float(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk")))' "${design_json}") || {
  echo "stall paths: no clk period in ${design_json}"
  exit 1
}

status=0
for corner in slow fast; do
  spef="${parasitics}/$(case ${corner} in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac).spef"
  if [ ! -s "${spef}" ]; then
    echo "stall paths (${corner}): ${spef} is missing"
    status=1
    continue
  fi
  HLR_ODB="${results}/6_final.odb" \
  HLR_SPEF="${spef}" \
  HLR_RUN="${run}" \
  HLR_CORNER="${corner}" \
  HLR_SDC="${constraints}/ijssel_hlr_func.sdc ${constraints}/ijssel_hlr_scan.sdc" \
  HLR_EXTRA_SDC="${extra}" \
  HLR_DESIGN_PERIOD="${period}" \
  HLR_REPORT="${out}/stall_paths_${corner}.rpt" \
    openroad -exit -no_splash -threads 4 scripts/stall_paths.tcl > "${out}/${corner}.log" 2>&1 || status=1
  grep -A8 -e "^clk period" -e "^stall paths" "${out}/${corner}.log" || { tail -5 "${out}/${corner}.log"; status=1; }
done
exit ${status}
