#!/usr/bin/env python3
# ---------------------------------------------------------------
# floorplan.py  Outline, macro sites and pin regions from the netlist
# ---------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------

UTILIZATION = 0.53
ASPECT      = 1.3          # core width over height

# The outline was sized from the netlist at RTL freeze (53% at 1.3:1) and
# is held since, so that the die stays within its area goal after a later
# RTL change.
CORE_WIDTH  = 1607.04
CORE_HEIGHT = 1236.06
SITE_X      = 0.48
ROW_Y       = 3.78
MARGIN_X    = 9.60         # core to die, 20 sites
MARGIN_Y    = 7.56         # core to die, 2 rows
CHANNEL     = 100.0        # pass-through channel at mid-width
KEEP_PINS   = 40.0         # keep-out on a macro's pin side
KEEP_OTHER  = 20.0         # keep-out on its other sides

# The plan's sites are given for a 1,450 x 1,116 um core and scale with it.
PLAN_WIDTH  = 1450.0
PLAN_HEIGHT = 1116.0

# Scan replacement swaps each flip-flop for its scan twin before placement.
SCAN_TWIN = {
    "sg13g2_dfrbp_1":  "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2":  "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# ---------------------------------------------------------------
# Macro sites
# ---------------------------------------------------------------

# name, master, instance pattern, orientation, side that the pins face
MACROS = [
    ("bank0",    "RM_IHPSG13_1P_512x32_c2_bm_bist", r"u_stats[./]u_bank0[./]",              "R90",  "east"),
    ("bank1",    "RM_IHPSG13_1P_512x32_c2_bm_bist", r"u_stats[./]u_bank1[./]",              "R0",   "south"),
    ("knee",     "RM_IHPSG13_1P_256x48_c2_bm_bist", r"u_knee[./]u_table[./]",               "MX",   "north"),
    ("rolloff",  "RM_IHPSG13_1P_256x32_c2_bm_bist", r"u_rolloff[./]u_curve[./]",            "R90",  "east"),
    ("encoder_b", "RM_IHPSG13_1P_256x32_c2_bm_bist", r"u_encoder[./]u_lane_b[./]u_curve[./]", "MX",   "north"),
    ("encoder_g", "RM_IHPSG13_1P_256x32_c2_bm_bist", r"u_encoder[./]u_lane_g[./]u_curve[./]", "R270", "west"),
    ("encoder_r", "RM_IHPSG13_1P_256x32_c2_bm_bist", r"u_encoder[./]u_lane_r[./]u_curve[./]", "R0",   "south"),
]


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def netlist_masters(path):
    # Gate-level netlist from Yosys, one instance header per line
    header = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
    connection = re.compile(r"^\s*\.\w+\((.*)\),?$")
    token = re.compile(r"\\\S+|[\w$]+")
    masters = []
    uses = {}
    tie_nets = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = header.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = match.group(1)
                masters.append(current)
                continue
            match = connection.match(line)
            if match and current:
                for net in token.findall(match.group(1)):
                    uses[net] = uses.get(net, 0) + 1
                if current in ("sg13g2_tiehi", "sg13g2_tielo"):
                    tie_nets.append((current, match.group(1).strip()))
    # The floorplan gives each tie load a tie cell of its own.
    for master, net in tie_nets:
        masters += [master] * max(0, uses[net] - 2)
    return masters


def place_macros(width, height, sizes):
    scale_y = height / PLAN_HEIGHT
    middle  = width / 2
    sites   = {}
    for name, master, pattern, orient, side in MACROS:
        along, across = sizes[master]
        footprint = (across, along) if orient in ("R90", "R270") else (along, across)
        x, y = {
            "bank0":     (0.0,                              170.0 * scale_y),
            "bank1":     (0.0,                              height - footprint[1]),
            "knee":      (0.0,                              0.0),
            "rolloff":   (middle + CHANNEL / 2 + KEEP_OTHER, 0.0),
            "encoder_b": (width - KEEP_OTHER - footprint[0], 0.0),
            "encoder_g": (width - footprint[0],             190.0 * scale_y),
            "encoder_r": (width - KEEP_OTHER - footprint[0], height - footprint[1]),
        }[name]
        # the rolloff curve keeps its keep-out clear of the channel
        x = snap_up(x, SITE_X) if name == "rolloff" else snap_down(x, SITE_X)
        y = snap_down(y, ROW_Y)
        sites[name] = {"master": master, "pattern": pattern, "orient": orient, "pins": side,
                       "x": round(x, 3), "y": round(y, 3),
                       "width": footprint[0], "height": footprint[1]}
    return sites


def keep_out(site, width, height):
    margins = {side: KEEP_OTHER for side in ("west", "east", "south", "north")}
    margins[site["pins"]] = KEEP_PINS
    return [max(0.0, site["x"] - margins["west"]),
            max(0.0, site["y"] - margins["south"]),
            min(width, site["x"] + site["width"] + margins["east"]),
            min(height, site["y"] + site["height"] + margins["north"])]


def check_sites(sites, keepouts, width, height):
    problems = []
    channel = (width / 2 - CHANNEL / 2, width / 2 + CHANNEL / 2)
    names = list(sites)
    for name in names:
        site = sites[name]
        if site["x"] < 0 or site["y"] < 0 or site["x"] + site["width"] > width + 1e-6 \
                or site["y"] + site["height"] > height + 1e-6:
            problems.append(f"{name} leaves the core")
        box = keepouts[name]
        if box[0] < channel[1] - 1e-6 and box[2] > channel[0] + 1e-6:
            problems.append(f"{name} keep-out enters the channel")
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = sites[first], sites[second]
            if a["x"] < b["x"] + b["width"] and b["x"] < a["x"] + a["width"] \
                    and a["y"] < b["y"] + b["height"] and b["y"] < a["y"] + a["height"]:
                problems.append(f"{first} overlaps {second}")
    return problems


def pin_regions(sites, width, height):
    # die coordinates of each interface's stretch of edge
    def die_x(x):
        return round(MARGIN_X + x, 3)

    def die_y(y):
        return round(MARGIN_Y + y, 3)

    bank0, bank1 = sites["bank0"], sites["bank1"]
    knee, encoder_g, encoder_r = sites["knee"], sites["encoder_g"], sites["encoder_r"]
    channel_west = width / 2 - CHANNEL / 2
    channel_east = width / 2 + CHANNEL / 2
    clock_west   = channel_west - 15.0
    return [
        {"group": "pixel_in",  "edge": "left",   "span": [die_y(bank0["y"] + bank0["height"] + KEEP_OTHER), die_y(bank1["y"] - KEEP_PINS)],
         "ports": ["pix_in_*"]},
        {"group": "pixel_out", "edge": "right",  "span": [die_y(encoder_g["y"] + encoder_g["height"] + KEEP_OTHER), die_y(encoder_r["y"] - KEEP_PINS)],
         "ports": ["pix_out_*"]},
        {"group": "axi",       "edge": "top",    "span": [die_x(bank1["x"] + bank1["width"] + KEEP_OTHER), die_x(channel_west)],
         "ports": ["s_axi_*", "axi_clk", "axi_rst_n"]},
        {"group": "scan",      "edge": "bottom", "span": [die_x(knee["x"] + knee["width"] + KEEP_OTHER), die_x(clock_west)],
         "ports": ["scan_*"]},
        {"group": "clock",     "edge": "bottom", "span": [die_x(clock_west), die_x(channel_west)],
         "ports": ["clk", "rst_n"]},
        {"group": "fs_in",     "edge": "bottom", "span": [die_x(channel_west), die_x(channel_east)],
         "ports": ["fs_in_*"]},
        {"group": "fs_out",    "edge": "top",    "span": [die_x(channel_west), die_x(channel_east)],
         "ports": ["fs_out_*"]},
    ]


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as new:
        new.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True, help="folder for outline.mk, plan.tcl and plan.json")
    args = parser.parse_args()

    flow_home = os.environ["FLOW_HOME"]
    sram_lef  = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram_lef, master + ".lef") for master in sorted({m[1] for m in MACROS})]
    sizes = lef_sizes(lefs)

    # ---------------------------------------------------------------
    # Area
    # ---------------------------------------------------------------

    cell_area = buffer_area = macro_area = 0.0
    cells = buffers = flops = 0
    for master in netlist_masters(args.netlist):
        if master not in sizes:
            sys.exit(f"floorplan.py: no LEF size for {master}")
        twin  = SCAN_TWIN.get(master, master)
        area  = sizes[twin][0] * sizes[twin][1]
        if master.startswith("RM_IHPSG13"):
            macro_area += area
        elif master.startswith("sg13g2_buf_"):
            buffers += 1
            buffer_area += area
        else:
            cells += 1
            flops += master in SCAN_TWIN
            cell_area += area

    # ---------------------------------------------------------------
    # Outline
    # ---------------------------------------------------------------

    width  = CORE_WIDTH
    height = CORE_HEIGHT
    utilization = (cell_area + macro_area) / (width * height)
    die  = [0.0, 0.0, round(width + 2 * MARGIN_X, 3), round(height + 2 * MARGIN_Y, 3)]
    core = [MARGIN_X, MARGIN_Y, round(MARGIN_X + width, 3), round(MARGIN_Y + height, 3)]

    sites = place_macros(width, height, sizes)
    keepouts = {name: keep_out(site, width, height) for name, site in sites.items()}
    problems = check_sites(sites, keepouts, width, height)
    if problems:
        sys.exit("floorplan.py: " + "; ".join(problems))
    for name, site in sites.items():
        site["x"] = round(site["x"] + MARGIN_X, 3)
        site["y"] = round(site["y"] + MARGIN_Y, 3)
        keepouts[name] = [round(keepouts[name][0] + MARGIN_X, 3), round(keepouts[name][1] + MARGIN_Y, 3),
                          round(keepouts[name][2] + MARGIN_X, 3), round(keepouts[name][3] + MARGIN_Y, 3)]
    pins = pin_regions({n: dict(s, x=s["x"] - MARGIN_X, y=s["y"] - MARGIN_Y) for n, s in sites.items()},
                       width, height)
    channel = [round(MARGIN_X + width / 2 - CHANNEL / 2, 3), round(MARGIN_X + width / 2 + CHANNEL / 2, 3)]

    # ---------------------------------------------------------------
    # Plan files
    # ---------------------------------------------------------------

    os.makedirs(args.plan, exist_ok=True)
    note = f"Generated by flow/floorplan.py from {os.path.basename(args.netlist)}"

    write_if_changed(os.path.join(args.plan, "outline.mk"),
                     f"# {note}\n"
                     f"export DIE_AREA  = {' '.join(f'{v:g}' for v in die)}\n"
                     f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n")

    lines = [f"# {note}", "",
             f"set plan_die         {{{' '.join(f'{v:g}' for v in die)}}}",
             f"set plan_core        {{{' '.join(f'{v:g}' for v in core)}}}",
             f"set plan_channel     {{{' '.join(f'{v:g}' for v in channel)}}}",
             f"set plan_utilization {utilization:.4f}", "",
             "# name master pattern x y orientation pin_side keep_out"]
    lines.append("set plan_macros {")
    for name, site in sites.items():
        box = " ".join(f"{v:g}" for v in keepouts[name])
        lines.append(f"  {{{name} {site['master']} {{{site['pattern']}}} {site['x']:g} {site['y']:g} "
                     f"{site['orient']} {site['pins']} {{{box}}}}}")
    lines.append("}")
    lines += ["", "# group edge from to ports", "set plan_pins {"]
    for region in pins:
        lines.append(f"  {{{region['group']} {region['edge']} {region['span'][0]:g} {region['span'][1]:g} "
                     f"{{{' '.join(region['ports'])}}}}}")
    lines.append("}")
    write_if_changed(os.path.join(args.plan, "plan.tcl"), "\n".join(lines) + "\n")

    plan = {"generator": note, "die": die, "core": core, "channel": channel,
            "utilization": round(utilization, 4), "target_utilization": UTILIZATION, "aspect": ASPECT,
            "keep_pins": KEEP_PINS, "keep_other": KEEP_OTHER,
            "macros": {name: dict(site, keep_out=keepouts[name]) for name, site in sites.items()},
            "pins": pins}
    write_if_changed(os.path.join(args.plan, "plan.json"), json.dumps(plan, indent=2) + "\n")

    print(f"floorplan.py: {cells} cells ({flops} flip-flops as scan) {cell_area:.0f} um2, "
          f"{buffers} buffers {buffer_area:.0f} um2 left to removal, macros {macro_area:.0f} um2")
    print(f"floorplan.py: core {width:g} x {height:g} um, die {die[2]:g} x {die[3]:g} um, "
          f"utilization {100 * utilization:.2f}%")


if __name__ == "__main__":
    main()
