#!/usr/bin/env bash
# ---------------------------------------------------------------
# reset_xcheck_bad.sh  The four-state check must fail on a bad input
# ---------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

copy=build/xcheck/bad
rm -rf "${copy}"
mkdir -p "${copy}"
cp -r rtl "${copy}/rtl"
patch -s -p1 -d "${copy}" < tests/cases/xcheck_bad/no_valid_reset.patch

if scripts/reset_xcheck.sh "${copy}/rtl"; then
  echo "reset_xcheck passed on a design whose pix_out_valid has no reset"
  exit 1
fi
echo "reset_xcheck failed on the bad input, as it must"
