#!/usr/bin/env bash
# ---------------------------------------------------------------
# source.sh  Patched copy of the sources for an ECO
# ---------------------------------------------------------------
#
# Usage: eco/source.sh PATCH FOLDER
# The copy holds the committed design, bench, model, documents and
# constraints with PATCH applied. Its design.json names each file by its
# path in the copy, counted from the project's root, where sign-off runs.
set -eu
cd "$(dirname "$0")/.."

patch_file="$1"
folder="$2"
staging="${folder}.new"

rm -rf "${staging}"
mkdir -p "${staging}"
cp -r design.json rtl tb model doc constraints "${staging}/"
patch -p1 --quiet --forward --no-backup-if-mismatch -d "${staging}" < "${patch_file}"

python3 - "${staging}" "${folder}" <<'PYTHON'
import json
import sys

staging, folder = sys.argv[1], sys.argv[2]
path = f"{staging}/design.json"
design = json.load(open(path))


def moved(name):
    return f"{folder}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON

# Replace the copy only when its content changed, so that later stages
# see the dates of real changes.
if [ -d "${folder}" ] && diff -r -q "${staging}" "${folder}" > /dev/null; then
  rm -rf "${staging}"
  echo "source.sh: ${folder} is up to date"
else
  rm -rf "${folder}"
  mv "${staging}" "${folder}"
  echo "source.sh: ${folder} written from ${patch_file}"
fi
