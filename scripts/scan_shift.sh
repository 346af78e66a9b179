#!/usr/bin/env bash
# ---------------------------------------------------------------
# scan_shift.sh  Scan shift simulation through every chain
# ---------------------------------------------------------------
#
# Usage: scripts/scan_shift.sh [RESULTS_FOLDER | DATABASE.odb] [OUT_FOLDER]
# A results folder stands for its 6_final.odb, and its 6_final.v is then
# simulated in place of a netlist written from the database.
set -euo pipefail
cd "$(dirname "$0")/.."

source="${1:-build/flow/results}"
out="${2:-build/scan}"
mkdir -p "${out}"
rm -f "${out}"/{setup.json,scan_out.txt,scan_shift.vvp,netlist.v,scan_shift.rpt}

netlist=()
if [ -d "${source}" ]; then
  database="${source}/6_final.odb"
  if [ -f "${source}/6_final.v" ]; then
    netlist=(--netlist "${source}/6_final.v")
  fi
else
  database="${source}"
fi
if [ ! -f "${database}" ]; then
  echo "scan_shift: no database ${database}"
  exit 1
fi

# Chains, netlist, cell models and testbench
openroad -python -exit -threads 4 scripts/scan_shift.py prepare \
  --odb "${database}" "${netlist[@]}" --out "${out}" > "${out}/prepare.log" 2>&1 || true
grep -v "^\[WARNING ORD-0039\]" "${out}/prepare.log" | grep "^chain\|^netlist\|^no logic\|^read\|^FAIL\|Error" || true
if [ ! -f "${out}/setup.json" ]; then
  tail -20 "${out}/prepare.log"
  exit 1
fi

# Shift simulation in Icarus, which is four-state, so that an unknown that
# reaches a scan output is seen as one.
sources=$(python3 -c "import json; print(' '.join(json.load(open('${out}/setup.json'))['sources']))")
iverilog -g2005 -o "${out}/scan_shift.vvp" -s scan_shift_tb ${sources} > "${out}/compile.log" 2>&1 \
  || { tail -20 "${out}/compile.log"; exit 1; }
if grep -i -A1 "warning" "${out}/compile.log"; then
  echo "scan_shift: the netlist does not compile cleanly"
  exit 1
fi
(cd "${out}" && vvp -n scan_shift.vvp) > "${out}/simulate.log" 2>&1 \
  || { tail -20 "${out}/simulate.log"; exit 1; }
grep "^scan shift" "${out}/simulate.log"

python3 scripts/scan_shift.py check --out "${out}" | tee "${out}/scan_shift.rpt"
exit "${PIPESTATUS[0]}"
