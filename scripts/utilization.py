# ---------------------------------------------------------------
# utilization.py  Start and routed utilization by cell group
# ---------------------------------------------------------------
#
# Run by OpenROAD's Python, from the project's root:
#   openroad -python -exit scripts/utilization.py build/flow/results \
#     [--start 2_floorplan.odb] [--final 6_final.odb] [--report build/util/utilization.rpt]

import argparse
import os
import re
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import TOLERANCE, UTILIZATION, microns

# groups in report order, and whether they count towards utilization
GROUPS = [
    ("logic",           "netlist standard cells",                True),
    ("clock gates",     "clock gates",                           True),
    ("clock buffers",   "clock tree buffers and dummy loads",    True),
    ("hold buffers",    "hold buffers",                          True),
    ("timing cells",    "repair buffers",                        True),
    ("tie cells",       "tie cells",                             True),
    ("macros",          "SRAM macros",                           True),
    ("tap cells",       "tap cells",                             False),
    ("antenna diodes",  "antenna diodes",                        False),
    ("fill cells",      "fill and decap cells",                  False),
]


def load(path, problems):
    if not os.path.isfile(path):
        problems.append(f"no database {path}")
        return None
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        problems.append(f"{path} cannot be read: {error}")
        return None
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getCoreArea().area() == 0:
        problems.append(f"{path} holds no block with a core area")
        return None
    return block


def group_of(inst):
    master = inst.getMaster()
    kind = master.getType()
    name = master.getName()
    if kind == "BLOCK":
        return "macros"
    if kind == "CORE_SPACER":
        return "fill cells"
    if kind == "CORE_WELLTAP":
        return "tap cells"
    if kind == "CORE_ANTENNACELL":
        return "antenna diodes"
    if kind in ("CORE_TIEHIGH", "CORE_TIELOW") or name.startswith("sg13g2_tie"):
        return "tie cells"
    if "lgcp" in name:
        return "clock gates"
    # Dummy loads of the clock tree drive nothing but sit on a clock net.
    clock = [t for t in inst.getITerms() if t.getNet() and t.getNet().getSigType() == "CLOCK"]
    if any(t.isOutputSignal() for t in clock) or (clock and inst.getSourceType() == "TIMING"):
        return "clock buffers"
    if inst.getSourceType() == "TIMING":
        return "hold buffers" if re.fullmatch(r"hold\d+", inst.getName()) else "timing cells"
    return "logic"


def tally(block):
    cells = Counter()
    area = Counter()
    for inst in block.getInsts():
        group = group_of(inst)
        master = inst.getMaster()
        cells[group] += 1
        area[group] += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    return cells, area, core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="the flow's results folder")
    parser.add_argument("--start", help="database at the start of placement, else 2_floorplan.odb")
    parser.add_argument("--final", help="routed database, else 6_final.odb")
    parser.add_argument("--report", default="build/util/utilization.rpt")
    parser.add_argument("--utilization-max", type=float,
                        help="bound on start utilization in percent, in place of the 53% target")
    parser.add_argument("--reference", help="start database of another release, reported beside")
    args = parser.parse_args()
    start_path = args.start or os.path.join(args.results, "2_floorplan.odb")
    final_path = args.final or os.path.join(args.results, "6_final.odb")

    problems = []
    lines = []

    # ---------------------------------------------------------------
    # Start of placement
    # ---------------------------------------------------------------

    # Everything but fill and tap cells counts, as in check_floorplan.py.
    start = load(start_path, problems)
    if start:
        cells, area, core_area = tally(start)
        used = sum(area.values()) - area["fill cells"] - area["tap cells"]
        count = sum(cells.values()) - cells["fill cells"] - cells["tap cells"]
        utilization = 100 * used / core_area
        if args.utilization_max is None:
            target = f"target {UTILIZATION} +- {TOLERANCE}"
        else:
            target = f"at most {args.utilization_max:g}"
        lines += [f"start of placement  {start_path}",
                  f"  core area         {core_area:12.1f} um2",
                  f"  cell area         {used:12.1f} um2 in {count} cells",
                  f"  utilization       {utilization:12.2f} %  ({target})"]
        if args.utilization_max is None and abs(utilization - UTILIZATION) > TOLERANCE:
            problems.append(f"start utilization {utilization:.2f}% is off {UTILIZATION}% by more than {TOLERANCE}")
        if args.utilization_max is not None and utilization > args.utilization_max:
            problems.append(f"start utilization {utilization:.2f}% is above {args.utilization_max:g}%")

        # Same outline, so the cell areas compare directly
        reference = load(args.reference, problems) if args.reference else None
        if reference:
            cells, area, core_area = tally(reference)
            used = sum(area.values()) - area["fill cells"] - area["tap cells"]
            lines.append(f"  reference         {100 * used / core_area:12.2f} %  ({args.reference})")
        lines.append("")

    # ---------------------------------------------------------------
    # Final database
    # ---------------------------------------------------------------

    final = load(final_path, problems)
    if final:
        cells, area, core_area = tally(final)
        lines += [f"final database      {final_path}",
                  f"  {'group':36s} {'cells':>8s} {'area um2':>12s} {'% of core':>10s}"]
        counted = sum(area[key] for key, _, counts in GROUPS if counts)
        for key, title, counts in GROUPS:
            lines.append(f"  {title:36s} {cells[key]:8d} {area[key]:12.1f} {100 * area[key] / core_area:10.2f}")
            if key == "macros":
                lines.append(f"  {'utilization':36s} {'':8s} {counted:12.1f} {100 * counted / core_area:10.2f}")
                lines.append("  not counted")
        lines.append(f"  {'core area':36s} {'':>8s} {core_area:12.1f}")

    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append("utilization report " + ("failed" if problems else "passed"))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as out:
        out.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
