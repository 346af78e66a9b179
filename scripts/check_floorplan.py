# ---------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ---------------------------------------------------------------
#
# Run by OpenROAD's Python, from the project's root:
#   openroad -python -exit scripts/check_floorplan.py --start 2_floorplan.odb \
#     --placed 3_3_place_gp.odb --config flow/config.mk [--utilization-max PERCENT]

import argparse
import fnmatch
import re
import sys

import odb

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------

UTILIZATION = 53.0
TOLERANCE   = 0.5           # points; the outline is rounded to rows and the tie cells estimated
ASPECT      = 1.3
CHANNEL     = 100.0
KEEP_PINS   = 40.0
KEEP_OTHER  = 20.0
GRID        = 0.005         # manufacturing grid

# instance pattern, master, core edge, orientation, side the pins face
MACROS = [
    (r"u_stats[./]u_bank0[./]",              "RM_IHPSG13_1P_512x32_c2_bm_bist", "west",  "R90",  "east"),
    (r"u_stats[./]u_bank1[./]",              "RM_IHPSG13_1P_512x32_c2_bm_bist", "north", "R0",   "south"),
    (r"u_knee[./]u_table[./]",               "RM_IHPSG13_1P_256x48_c2_bm_bist", "south", "MX",   "north"),
    (r"u_rolloff[./]u_curve[./]",            "RM_IHPSG13_1P_256x32_c2_bm_bist", "south", "R90",  "east"),
    (r"u_encoder[./]u_lane_b[./]u_curve[./]", "RM_IHPSG13_1P_256x32_c2_bm_bist", "south", "MX",   "north"),
    (r"u_encoder[./]u_lane_g[./]u_curve[./]", "RM_IHPSG13_1P_256x32_c2_bm_bist", "east",  "R270", "west"),
    (r"u_encoder[./]u_lane_r[./]u_curve[./]", "RM_IHPSG13_1P_256x32_c2_bm_bist", "north", "R0",   "south"),
]

# port patterns, die edge, stretch of that edge as (from, to) reference names
PINS = [
    (["pix_in_*"],                   "west",  ("bank0.top", "bank1.bottom")),
    (["pix_out_*"],                  "east",  ("encoder_g.top", "encoder_r.bottom")),
    (["s_axi_*", "axi_clk", "axi_rst_n"], "north", ("bank1.east", "channel.west")),
    (["clk", "rst_n"],               "south", ("knee.east", "channel.west")),
    (["scan_*"],                     "south", ("knee.east", "clk.west")),
    (["fs_in_*"],                    "south", ("channel.west", "channel.east")),
    (["fs_out_*"],                   "north", ("channel.west", "channel.east")),
]

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS        = {"clk": list(range(7)), "axi_clk": [7]}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


# ---------------------------------------------------------------
# Utilization at the start of placement
# ---------------------------------------------------------------

def check_utilization(block, ceiling=None):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100 * used / core_area
    aspect = core.dx() / core.dy()
    target = f"target {UTILIZATION} +- {TOLERANCE}" if ceiling is None else f"at most {ceiling:g}"
    print(f"utilization {utilization:.2f}% ({target}), "
          f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, aspect {aspect:.3f}")
    if ceiling is None:
        check(abs(utilization - UTILIZATION) <= TOLERANCE, f"utilization {utilization:.2f}% is off {UTILIZATION}%")
    else:
        check(utilization <= ceiling, f"utilization {utilization:.2f}% is above {ceiling:g}%")
    check(abs(aspect - ASPECT) <= 0.01, f"core aspect {aspect:.3f} is not {ASPECT}")


# ---------------------------------------------------------------
# Macros, keep-outs and channel
# ---------------------------------------------------------------

def pin_side(block, inst):
    # the side of the outline nearest the mean of the signal pins
    transform = inst.getTransform()
    xs, ys = [], []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                point = odb.Point((geometry.xMin() + geometry.xMax()) // 2, (geometry.yMin() + geometry.yMax()) // 2)
                transform.apply(point)
                xs.append(point.x())
                ys.append(point.y())
    outline = inst.getBBox()
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    distance = {"west": x - outline.xMin(), "east": outline.xMax() - x,
                "south": y - outline.yMin(), "north": outline.yMax() - y}
    return min(distance, key=distance.get)


def check_macros(block):
    core = box_um(block, block.getCoreArea())
    width = core[2] - core[0]
    channel = (core[0] + width / 2 - CHANNEL / 2, core[0] + width / 2 + CHANNEL / 2)
    blockages = [box_um(block, b.getBBox()) for b in block.getBlockages()]
    sites = {}
    names = ["bank0", "bank1", "knee", "rolloff", "encoder_b", "encoder_g", "encoder_r"]
    for name, (pattern, master, edge, orient, side) in zip(names, MACROS):
        found = [i for i in block.getInsts() if i.getMaster().getName() == master and re.search(pattern, i.getName())]
        if not check(len(found) == 1, f"{name}: {len(found)} instances of {master} match {pattern}"):
            continue
        inst = found[0]
        box = box_um(block, inst.getBBox())
        sites[name] = box
        check(str(inst.getPlacementStatus()) in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        check(inst.getOrient() == orient, f"{name} orientation {inst.getOrient()}, not {orient}")
        location = inst.getLocation()
        check(all(round(microns(block, v) / GRID, 6) % 1 == 0 for v in location),
              f"{name} is off the manufacturing grid")
        check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6
              and box[3] <= core[3] + 1e-6, f"{name} leaves the core")
        gap = {"west": box[0] - core[0], "east": core[2] - box[2],
               "south": box[1] - core[1], "north": core[3] - box[3]}[edge]
        check(gap <= KEEP_OTHER + 4.0, f"{name} stands {gap:.1f} um off the {edge} edge")
        facing = pin_side(block, inst)
        check(facing == side, f"{name} pins face {facing}, not {side}")

        margins = {s: KEEP_OTHER for s in ("west", "east", "south", "north")}
        margins[side] = KEEP_PINS
        wanted = [max(core[0], box[0] - margins["west"]), max(core[1], box[1] - margins["south"]),
                  min(core[2], box[2] + margins["east"]), min(core[3], box[3] + margins["north"])]
        covered = any(b[0] <= wanted[0] + 0.01 and b[1] <= wanted[1] + 0.01 and b[2] >= wanted[2] - 0.01
                      and b[3] >= wanted[3] - 0.01 for b in blockages)
        check(covered, f"{name} has no keep-out of {KEEP_PINS:g} um on its pins and {KEEP_OTHER:g} um elsewhere")
        check(box[2] <= channel[0] or box[0] >= channel[1], f"{name} stands in the pass-through channel")
        print(f"macro {name:10s} {inst.getOrient():5s} at {box[0]:8.2f} {box[1]:8.2f}, pins face {facing}")
    return sites, channel


# ---------------------------------------------------------------
# Pins by interface
# ---------------------------------------------------------------

def check_pins(block, sites, channel):
    die = box_um(block, block.getDieArea())
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    check(box.getTechLayer().getName() == "TopMetal1",
                          f"supply pin {bterm.getName()} on {box.getTechLayer().getName()}")
            continue
        bpins = list(bterm.getBPins())
        if not check(len(bpins) > 0, f"pin {bterm.getName()} is not placed"):
            continue
        box = bpins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        check(layer in SIGNAL_LAYERS, f"pin {bterm.getName()} on {layer}")
        x = microns(block, (box.xMin() + box.xMax()) / 2)
        y = microns(block, (box.yMin() + box.yMax()) / 2)
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        places[bterm.getName()] = (min(distance, key=distance.get), x, y, layer)

    clock_x = places.get("clk", (None, channel[0], 0, None))[1]
    reference = {"channel.west": channel[0], "channel.east": channel[1], "clk.west": clock_x + 0.01}
    for name, box in sites.items():
        reference.update({f"{name}.west": box[0], f"{name}.east": box[2],
                          f"{name}.bottom": box[1], f"{name}.top": box[3]})

    layers = {}
    for patterns, edge, (start, end) in PINS:
        low, high = reference.get(start), reference.get(end)
        ports = [n for n in places if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        if not check(ports and low is not None and high is not None, f"no pins or sites for {patterns}"):
            continue
        for port in ports:
            side, x, y, layer = places[port]
            along = y if edge in ("west", "east") else x
            layers.setdefault(patterns[0], set()).add(layer)
            check(side == edge and low - 0.01 <= along <= high + 0.01,
                  f"pin {port} at {x:.1f} {y:.1f} on the {side} edge, not {edge} between {start} and {end}")
        print(f"pins {' '.join(patterns):30s} {len(ports):3d} on {edge}, {' '.join(sorted(layers[patterns[0]]))}")
    for group in ("fs_in_*", "fs_out_*"):
        check(layers.get(group) == {"Metal2", "Metal4"}, f"{group} pins not on Metal2 and Metal4")


# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------

def net_driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    # the net behind buffers and clock gates, and the port or cell that drives it
    while net is not None:
        driver = net_driver(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver.getName() if driver else None
        master = driver.getInst().getMaster().getName()
        upstream = {"buf": "A", "clkbuf": "A", "slgcp": "CLK", "dlygate": "A"}
        key = next((k for k in upstream if f"sg13g2_{k}" in master), None)
        if key is None:
            return driver.getInst()
        net = driver.getInst().findITerm(upstream[key]).getNet()
    return None


def forward(net):
    # loads of a net, past buffers
    loads = []
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            master = iterm.getInst().getMaster().getName()
            if master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
                output = [t for t in iterm.getInst().getITerms() if t.isOutputSignal()][0]
                if output.getNet():
                    loads += forward(output.getNet())
            else:
                loads.append(iterm)
    loads += [b for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
    return loads


def check_scan(block):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")]
    chained = set()
    for clock, ports in CHAINS.items():
        for port in ports:
            scan_in = block.findBTerm(f"scan_in[{port}]")
            net = scan_in.getNet() if scan_in else None
            members = []
            end = None
            while net is not None and len(members) <= len(flops):
                loads = forward(net)
                scan = [t for t in loads if isinstance(t, odb.dbITerm) and t.getMTerm().getName() == "SCD"]
                outputs = [t.getName() for t in loads if isinstance(t, odb.dbBTerm)]
                if f"scan_out[{port}]" in outputs:
                    end = members[-1] if members else None
                if len(scan) != 1:
                    break
                flop = scan[0].getInst()
                members.append(flop)
                net = flop.findITerm("Q").getNet()
            if not check(end is not None and end is members[-1],
                         f"scan_in[{port}] does not reach scan_out[{port}] through a chain"):
                continue
            domains = {through_buffers(f.findITerm("CLK").getNet()) for f in members}
            check(domains == {clock}, f"chain {port} is clocked from {sorted(map(str, domains))}, not {clock}")
            data = through_buffers(members[-1].findITerm("D").getNet())
            check(data not in ("rst_n", "axi_rst_n"), f"chain {port} ends on a synchronizer's first stage")
            chained.update(f.getName() for f in members)
            print(f"scan chain {port} on {clock}: {len(members)} flip-flops")
    check(len(chained) == len(flops), f"{len(flops) - len(chained)} scan flip-flops are in no chain")


# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------

def check_layers(block, config):
    settings = {}
    with open(config) as text:
        for line in text:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        check(settings.get(key) in SIGNAL_LAYERS, f"{key} is {settings.get(key)}")
    check(settings.get("MAX_ROUTING_LAYER") == "Metal5", "MAX_ROUTING_LAYER is not Metal5")
    for key in ("IO_PLACER_H", "IO_PLACER_V"):
        check(all(layer in SIGNAL_LAYERS for layer in settings.get(key, "").split()), f"{key} leaves Metal1 to Metal5")
    top = block.getTech().findLayer("TopMetal2")
    used = 0
    for net in block.getNets():
        for swire in net.getSWires():
            used += sum(1 for box in swire.getWires() if box.getTechLayer() == top)
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            used += decoder.getLayer() == top
    check(used == 0, f"{used} shapes on TopMetal2")
    print(f"layers: signals {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
          f"{used} shapes on TopMetal2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="database at the start of placement")
    parser.add_argument("--placed", required=True, help="database after global placement")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--utilization-max", type=float, metavar="PERCENT",
                        help="hold starting utilization to at most PERCENT instead of the release target")
    args = parser.parse_args()

    check_utilization(load(args.start), args.utilization_max)
    placed = load(args.placed)
    sites, channel = check_macros(placed)
    check_pins(placed, sites, channel)
    check_scan(placed)
    check_layers(placed, args.config)

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
