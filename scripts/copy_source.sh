#!/usr/bin/env bash
# ---------------------------------------------------------------
# copy_source.sh  Patched project copy of a later release
# ---------------------------------------------------------------
#
# Usage: scripts/copy_source.sh FOLDER SERIES
# The copy is the repository with the release 1.1 patch and then the
# patches that SERIES lists, by their path from this root, applied in
# order. Synthesis, the flow, the views and the project checks run in the
# copy as the project's root, and its build folder links to FOLDER's
# parent. FOLDER/../design.json names every file by its path from this
# root, where sign-off runs.
set -eu
cd "$(dirname "$0")/.."

folder="$1"
series="$2"
staging="${folder}.new"

rm -rf "${staging}"
mkdir -p "${staging}"
cp -r Makefile design.json constraints doc eco flow grade lp model rtl scripts tb tests "${staging}/"
patch -p1 --quiet --forward --no-backup-if-mismatch -d "${staging}" < eco/pass_done_w1c.patch
while read -r name; do
  case "${name}" in ""|"#"*) continue ;; esac
  patch -p1 --quiet --forward --no-backup-if-mismatch -d "${staging}" < "${name}"
done < "${series}"

# Only files whose content changed are written, so that later stages
# see the dates of real changes.
mkdir -p "${folder}"
rsync -rc --delete --exclude /build --out-format="copy_source.sh: %n" "${staging}/" "${folder}/"
rm -rf "${staging}"
ln -sfn .. "${folder}/build"

python3 - "${folder}" <<'PYTHON'
import json
import os
import sys

folder = sys.argv[1]
design = json.load(open(f"{folder}/design.json"))


def moved(name):
    return f"{folder}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
text = json.dumps(design, indent=2) + "\n"
path = os.path.join(os.path.dirname(folder), "design.json")
if not os.path.exists(path) or open(path).read() != text:
    with open(path, "w") as handle:
        handle.write(text)
PYTHON
