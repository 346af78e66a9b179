#!/usr/bin/env python3
# ---------------------------------------------------------------
# released.py  Held nets in the router's remaining violations
# ---------------------------------------------------------------
"""Usage: released.py DRC.rpt ECO.rpt OUT.txt

Adds to OUT.txt the nets of the violations in DRC.rpt that ECO.rpt does
not list as routed again. Exits 1 if violations remain and no net is new.
"""
import re
import sys

drc_path, report_path, out_path = sys.argv[1:4]
routed = {line.split(" ", 1)[1].strip() for line in open(report_path) if line.startswith("rerouted ")}
try:
    known = {line.strip() for line in open(out_path) if line.strip()}
except FileNotFoundError:
    known = set()
violations = 0
held = set()
for line in open(drc_path):
    if "srcs:" in line:
        violations += 1
        held.update(name for name in re.findall(r"net:(\S+)", line) if name not in routed)
new = held - known
with open(out_path, "w") as handle:
    handle.write("".join(name + "\n" for name in sorted(known | held)))
print(f"released.py: {violations} violations, {len(new)} more held nets released")
sys.exit(1 if violations and not new else 0)
