#!/usr/bin/env bash
# ---------------------------------------------------------------
# reset_xcheck.sh  Icarus four-state check of control outputs after reset
# ---------------------------------------------------------------
#
# Usage: scripts/reset_xcheck.sh [RTL_FOLDER]
# RTL_FOLDER replaces rtl/ (the bad input in tests/cases/xcheck_bad uses it).
set -euo pipefail
cd "$(dirname "$0")/.."

rtl="${1:-rtl}"
out=build/xcheck
mkdir -p "${out}"
kit="${PDK_ROOT}/ihp-sg13g2/libs.ref"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
files="${files//rtl\//${rtl}/}"

# Kit models without FUNCTIONAL, so SRAM contents and flip-flops start unknown
iverilog -g2012 -o "${out}/xcheck.vvp" -s ijssel_hlr_xcheck_tb \
  "${kit}/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "${kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "${kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "${kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "${kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "${kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  ${files} tb/ijssel_hlr_xcheck_tb.sv > "${out}/compile.log" 2>&1 || { tail -20 "${out}/compile.log"; exit 1; }

vvp -n "${out}/xcheck.vvp" | tee "${out}/run.log"
grep -q "^XCHECK PASS" "${out}/run.log"
