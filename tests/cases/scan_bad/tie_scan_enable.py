# ---------------------------------------------------------------
# tie_scan_enable.py  Scan chain 3 with one enable tied low
# ---------------------------------------------------------------
#
# Run by OpenROAD's Python, from the project's root:
#   openroad -python -exit tests/cases/scan_bad/tie_scan_enable.py 6_final.odb bad.odb
# The chain stays stitched, so only the shift simulation sees the fault.

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_floorplan import forward

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# first flip-flop of chain 3, past the input buffers
loads = [t for t in forward(block.findBTerm("scan_in[3]").getNet())
         if isinstance(t, odb.dbITerm) and t.getMTerm().getName() == "SCD"]
if len(loads) != 1:
    sys.exit(f"scan_in[3] drives {len(loads)} scan inputs, not one")
flop = loads[0].getInst()

# its scan enable from a new tie-low cell
tie = odb.dbInst.create(block, database.findMaster("sg13g2_tielo"), "scan_bad_tie")
low = odb.dbNet.create(block, "scan_bad_low")
tie.findITerm("L_LO").connect(low)
enable = flop.findITerm("SCE")
enable.disconnect()
enable.connect(low)

odb.write_db(database, target)
print(f"{flop.getName()}: SCE tied low in {target}")
