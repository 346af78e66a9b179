# ---------------------------------------------------------------
# power_breakdown.py  Sign-off power by group, unit and clock tree
# ---------------------------------------------------------------
#
# Run by OpenROAD's Python on a sign-off power folder:
#   openroad -python -exit scripts/power_breakdown.py 6_final.odb power/instances.tsv \
#     report.json breakdown.rst [--spef typ.spef] [--activity activity.tcl]

import argparse
import bisect
import collections
import json
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("instances")
parser.add_argument("report")
parser.add_argument("out")
parser.add_argument("--liberty", default="/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
parser.add_argument("--macro-liberty", default="/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib")
parser.add_argument("--spef")
parser.add_argument("--activity")
args = parser.parse_args()

CLOCK_PORTS = ("clk", "axi_clk")
CLOCK_HZ = 120e6
VOLTAGE = 1.2
SIZING_SLEW = 0.1
SIZING_INPUT_SLEW = 0.1
SIZES = ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")


def fail(message):
    print(f"power_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------
# Sign-off figures
# ---------------------------------------------------------------

power = {}
cell_of = {}
with open(args.instances) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{args.instances}: unexpected header {header}")
    for number, line in enumerate(table, start=2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{args.instances}:{number}: unparsed line: {line.strip()}")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{args.instances}:{number}: parts do not add up to the total")
        power[fields[0]] = (internal, switching, leakage, total)
        cell_of[fields[0]] = fields[1]

with open(args.report) as report:
    figures = json.load(report)["figures"]
signoff_mw = figures["power_mw"]
table_mw = sum(entry[3] for entry in power.values()) * 1e3
if abs(table_mw - signoff_mw) > 0.005 * signoff_mw:
    fail(f"instance table sums to {table_mw:.3f} mW, sign-off reports {signoff_mw:.3f} mW")

# ---------------------------------------------------------------
# Database
# ---------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
instances = {plain(inst.getName()): inst for inst in block.getInsts()}

missing = [name for name in power if name not in instances]
if missing:
    fail(f"{len(missing)} instances of the table are not in the database, first {missing[0]}")
mismatched = [name for name in power if instances[name].getMaster().getName() != cell_of[name]]
if mismatched:
    fail(f"{len(mismatched)} instances have another cell in the database, first {mismatched[0]}")
unpowered = [name for name in instances if name not in power]
if unpowered:
    fail(f"{len(unpowered)} database instances have no power figure, first {unpowered[0]}")


def master(inst):
    return inst.getMaster().getName()


def is_register(inst):
    return re.match(r"sg13g2_(s?df|dl[hl])", master(inst)) is not None


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_gate(inst):
    return master(inst).startswith("sg13g2_slgcp")


def is_repeater(inst):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master(inst)) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def milliwatts(names, part=3):
    return sum(power[name][part] for name in names) * 1e3


# ---------------------------------------------------------------
# Clock tree trace
# ---------------------------------------------------------------

# Each clock cell keeps its port, its nearest clock gate above and its
# driver. Registers and SRAMs are recorded as sinks.
clock_cells = {}
register_sinks = {}
macro_sinks = {}
other_sinks = []
antenna_masters = set()
children = collections.defaultdict(list)
depth = {}

for port in CLOCK_PORTS:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no clock port {port}")
    queue = collections.deque([(bterm.getNet(), None, "free " + port, 0)])
    while queue:
        net, driver, subtree, step = queue.popleft()
        for iterm in sinks(net):
            inst = iterm.getInst()
            name = plain(inst.getName())
            pin = iterm.getMTerm().getName()
            if is_register(inst) and pin in ("CLK", "GATE", "GATE_N"):
                register_sinks[name] = (driver, subtree, port)
            elif is_macro(inst) and pin.endswith("CLK"):
                macro_sinks[name] = (driver, subtree, port)
            elif (is_gate(inst) and pin == "CLK") or (is_repeater(inst) and pin == "A"):
                if name in clock_cells:
                    fail(f"clock cell {name} is reached twice")
                below = name if is_gate(inst) else subtree
                clock_cells[name] = {"driver": driver, "subtree": subtree, "port": port}
                if driver is not None:
                    children[driver].append(name)
                depth[name] = step
                out = output_net(inst)
                if out is not None:
                    queue.append((out, name, below, step + 1))
            elif master(inst).startswith("sg13g2_antenna"):
                # Antenna diodes on clock nets draw no power of their own,
                # but their pins load the net
                antenna_masters.add(master(inst))
                continue
            else:
                other_sinks.append(f"{name}/{pin}")

if other_sinks:
    fail(f"{len(other_sinks)} clock sinks are neither registers, SRAMs nor clock cells, first {other_sinks[0]}")

registers = [name for name, inst in instances.items() if is_register(inst)]
unclocked = [name for name in registers if name not in register_sinks]
if unclocked:
    fail(f"{len(unclocked)} registers are not reached from {' or '.join(CLOCK_PORTS)}, first {unclocked[0]}")
register_children = collections.defaultdict(list)
for name, (driver, subtree, port) in register_sinks.items():
    register_children[driver].append(name)
macro_children = collections.defaultdict(list)
for name, (driver, subtree, port) in macro_sinks.items():
    macro_children[driver].append(name)

# ---------------------------------------------------------------
# Tree levels
# ---------------------------------------------------------------

# Names of the balancing edits: clock_skew_ and clock_axi_pad_ after the
# tree, clock_eco_ after routing, delaybuf_ from the tree builder.
# clkload cells are the tree builder's dummy loads and drive nothing.
BALANCING = re.compile(r"(clock_skew_|clock_eco_|clock_axi_pad_|delaybuf_)")


def level_of(name):
    inst = instances[name]
    if is_gate(inst):
        return "clock gates"
    if master(inst).startswith("sg13g2_dlygate") or BALANCING.match(name):
        return "delay chains"
    if name.startswith("clkload") or output_net(inst) is None:
        return "dummy loads"
    drives_clock_pins = any(is_gate(instances[child]) for child in children[name]) or register_children[name]
    if drives_clock_pins:
        return "leaves"
    if macro_children[name]:
        return "SRAM clock buffers"
    return "upper tree"


LEVELS = ("leaves", "upper tree", "delay chains", "SRAM clock buffers", "dummy loads", "clock gates")
level = {name: level_of(name) for name in clock_cells}

# ---------------------------------------------------------------
# Groups
# ---------------------------------------------------------------

group = {}
for name, inst in instances.items():
    if name in clock_cells:
        group[name] = "clock network"
    elif is_register(inst):
        group[name] = "registers"
    elif is_macro(inst):
        group[name] = "SRAM macros"
    else:
        group[name] = "logic"
GROUPS = ("clock network", "registers", "SRAM macros", "logic")

# ---------------------------------------------------------------
# Units
# ---------------------------------------------------------------

# RTL names carry their unit. Cells named by the tools are given the unit
# of the nearest register, SRAM or clock gate input in their fanout, and
# clock cells the unit of every sink below them, or the shared tree.
def named_unit(name):
    if name.startswith("u_"):
        first = name.split(".")[0]
        return "top level" if first.startswith("u_gate_") else first
    if "$_" in name or re.match(r"[a-z]\w*\[\d+\]", name):
        return "top level"
    return None


unit = {}
for name in instances:
    if named_unit(name) is not None:
        unit[name] = named_unit(name)

frontier = sorted(name for name in unit)
while frontier:
    following = []
    for name in frontier:
        for iterm in instances[name].getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for source in net.getITerms():
                if not source.isOutputSignal():
                    continue
                driver = plain(source.getInst().getName())
                if driver not in unit and group[driver] == "logic":
                    unit[driver] = unit[name]
                    following.append(driver)
    frontier = sorted(following)

for name, inst in instances.items():
    if name in unit or group[name] != "logic":
        continue
    out = output_net(inst)
    if out is not None and out.getBTerms():
        unit[name] = "ports"
    elif power[name][3] == 0.0:
        unit[name] = "physical cells"
    else:
        unit[name] = "unattributed"

below_units = {}


def collect_units(name):
    if name in below_units:
        return below_units[name]
    found = set()
    if is_gate(instances[name]) and named_unit(name):
        found.add(named_unit(name))
    for sink in register_children[name] + macro_children[name]:
        found.add(unit[sink])
    for child in children[name]:
        found |= collect_units(child)
    below_units[name] = found
    return found


for name in sorted(clock_cells, key=lambda item: -depth[item]):
    found = collect_units(name)
    unit[name] = next(iter(found)) if len(found) == 1 else "shared clock tree"

# ---------------------------------------------------------------
# Clock gate subtrees
# ---------------------------------------------------------------

subtree_of = {}
for name, cell in clock_cells.items():
    subtree_of[name] = name if is_gate(instances[name]) else cell["subtree"]
for name, (driver, subtree, port) in list(register_sinks.items()) + list(macro_sinks.items()):
    subtree_of[name] = subtree

rate = {}
if args.activity:
    with open(args.activity) as activity:
        for line in activity:
            found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if found:
                rate[plain(found.group(1))] = float(found.group(2))
clock_rate = rate.get("clk", 2 * CLOCK_HZ)

# ---------------------------------------------------------------
# Liberty and parasitics
# ---------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_cells(path, wanted):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    cells = {}
    for name in wanted:
        found = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
        if found is None:
            fail(f"{path}: no cell {name}")
        end = re.compile(r"\n\s*cell\s*\(").search(text, found.end())
        tokens = TOKEN.findall(text[found.end():end.start() if end else len(text)])
        cells[name], _ = parse_group(tokens, 0)
    return cells


def parse_group(tokens, position):
    node = {"attributes": {}, "groups": []}
    while tokens[position] != "}":
        key = tokens[position]
        if tokens[position + 1] == ":":
            node["attributes"][key] = tokens[position + 2].strip('"')
            position += 3
            if tokens[position] == ";":
                position += 1
            continue
        end = tokens.index(")", position)
        values = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
        position = end + 1
        if tokens[position] == "{":
            child, position = parse_group(tokens, position + 1)
            child["kind"], child["names"] = key, values
            node["groups"].append(child)
        else:
            node["attributes"][key] = values
            if tokens[position] == ";":
                position += 1
    return node, position + 1


def groups(node, kind, names=None):
    return [child for child in node["groups"] if child["kind"] == kind and (names is None or child["names"] == names)]


def pin_capacitance(cell, pin):
    for child in groups(cell, "pin", [pin]):
        return float(child["attributes"]["capacitance"])
    for bus in groups(cell, "bus"):
        for child in groups(bus, "pin", [pin]):
            return float(child["attributes"]["capacitance"])
    fail(f"no capacitance for pin {pin}")


def lookup_table(group_node):
    first = [float(value) for value in group_node["attributes"]["index_1"][0].split(",")]
    second = [float(value) for value in group_node["attributes"]["index_2"][0].split(",")]
    rows = [[float(value) for value in row.split(",")] for row in group_node["attributes"]["values"]]
    return first, second, rows


def lookup(data, slew, load):
    first, second, rows = data

    def place(axis, value):
        index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_fraction = place(first, slew)
    column, column_fraction = place(second, load)
    low = rows[row][column] * (1 - column_fraction) + rows[row][column + 1] * column_fraction
    high = rows[row + 1][column] * (1 - column_fraction) + rows[row + 1][column + 1] * column_fraction
    return low * (1 - row_fraction) + high * row_fraction


def buffer_model(cell):
    output = groups(cell, "pin", ["X"])[0]
    timing = groups(output, "timing")[0]
    internal = groups(output, "internal_power")[0]
    return {
        "input": pin_capacitance(cell, "A"),
        "rise": lookup_table(groups(timing, "rise_transition")[0]),
        "fall": lookup_table(groups(timing, "fall_transition")[0]),
        "rise_power": lookup_table(groups(internal, "rise_power")[0]),
        "fall_power": lookup_table(groups(internal, "fall_power")[0]),
    }


def slew(model, load):
    return max(lookup(model["rise"], SIZING_INPUT_SLEW, load), lookup(model["fall"], SIZING_INPUT_SLEW, load))


def energy(model, load):
    return lookup(model["rise_power"], SIZING_INPUT_SLEW, load) + lookup(model["fall_power"], SIZING_INPUT_SLEW, load)


clock_masters = {master(instances[name]) for name in clock_cells} | {master(instances[name]) for name in register_sinks}
standard = liberty_cells(args.liberty, sorted(clock_masters | antenna_masters | set(SIZES)))
models = {size: buffer_model(standard[size]) for size in SIZES}

sizing = None
if args.spef:
    wire = {}
    aliases = {}
    with open(args.spef) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, net, capacitance = line.split()[:3]
                wire[plain(aliases.get(net, net))] = float(capacitance)
            elif line.startswith("*") and line[1:2].isdigit() and not wire:
                alias, net = line.split()[:2]
                aliases[alias] = net

    macro_caps = {}
    for name in macro_sinks:
        cell = master(instances[name])
        if cell not in macro_caps:
            macro_caps[cell] = pin_capacitance(liberty_cells(args.macro_liberty.format(cell), [cell])[cell], "A_CLK")

    def load_of(inst):
        net = output_net(inst)
        total = wire.get(plain(net.getName()))
        if total is None:
            fail(f"no parasitics for clock net {net.getName()}")
        for iterm in sinks(net):
            cell = master(iterm.getInst())
            pin = iterm.getMTerm().getName()
            total += macro_caps[cell] if iterm.getInst().getMaster().isBlock() else pin_capacitance(standard[cell], pin)
        return total

    sizing = []
    for name in sorted(clock_cells):
        if level[name] not in ("leaves", "upper tree", "SRAM clock buffers"):
            continue
        inst = instances[name]
        if master(inst) not in SIZES:
            continue
        load = load_of(inst)
        chosen = next((size for size in SIZES if slew(models[size], load) <= SIZING_SLEW), SIZES[-1])
        toggles = rate.get(name + ".A", clock_rate)
        internal_saved = (energy(models[master(inst)], load) - energy(models[chosen], load)) * 1e-12 * toggles / 2
        input_saved = (models[master(inst)]["input"] - models[chosen]["input"]) * 1e-12 * VOLTAGE ** 2 * toggles / 2
        sizing.append((name, level[name], master(inst), chosen, load, internal_saved, input_saved))

# ---------------------------------------------------------------
# Tables
# ---------------------------------------------------------------

lines = []


def emit(sentence, header, rows, total=None):
    text = [header] + [[str(value) for value in row] for row in rows]
    if total is not None:
        text.append([str(value) for value in total])
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def render(row):
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    lines.extend([sentence, "", rule, render(text[0]), rule])
    lines.extend(render(row) for row in text[1:len(rows) + 1])
    if total is not None:
        lines.extend([rule.replace("=", "-"), render(text[-1])])
    lines.extend([rule, ""])


def mw(value):
    return f"{value:.3f}"


def share(value, whole):
    return f"{100 * value / whole:.1f}"


total_mw = table_mw
by_group = collections.defaultdict(list)
for name, value in group.items():
    by_group[value].append(name)
emit(f"The instance table of sign-off sums to {total_mw:.3f} mW against its reported {signoff_mw:.3f} mW.",
     ["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"],
     [[key, len(by_group[key]), mw(milliwatts(by_group[key], 0)), mw(milliwatts(by_group[key], 1)),
       mw(milliwatts(by_group[key], 2)), mw(milliwatts(by_group[key])), share(milliwatts(by_group[key]), total_mw)]
      for key in GROUPS],
     ["total", len(group), mw(milliwatts(group, 0)), mw(milliwatts(group, 1)), mw(milliwatts(group, 2)),
      mw(total_mw), "100.0"])

by_unit = collections.defaultdict(lambda: collections.defaultdict(list))
for name, value in unit.items():
    by_unit[value][group[name]].append(name)
def ungated(names):
    return sum(1 for name in names if register_sinks[name][1].startswith("free"))


unit_rows = []
for key in sorted(by_unit, key=lambda item: -sum(milliwatts(names) for names in by_unit[item].values())):
    parts = [milliwatts(by_unit[key][name]) for name in GROUPS]
    unit_rows.append([key, len(by_unit[key]["registers"]), ungated(by_unit[key]["registers"])] +
                     [mw(value) for value in parts] + [mw(sum(parts)), share(sum(parts), total_mw)])
emit("Power by unit follows, with cells named by the tools attributed by connectivity.",
     ["Unit", "Registers", "Ungated", "Clock mW", "Registers mW", "SRAM mW", "Logic mW", "Total mW", "Share %"], unit_rows,
     ["total", len(registers), ungated(registers)] + [mw(milliwatts(by_group[key])) for key in GROUPS] +
     [mw(total_mw), "100.0"])

by_subtree = collections.defaultdict(lambda: collections.defaultdict(list))
for name, value in subtree_of.items():
    by_subtree[value][group[name]].append(name)
subtree_rows = []
for key in sorted(by_subtree, key=lambda item: (not item.startswith("free"), item)):
    members = by_subtree[key]
    buffers = [name for name in members["clock network"] if name != key]
    gate_mw = milliwatts([key]) if key in power else 0.0
    opened = ""
    if key in clock_cells and rate:
        opened = f"{100 * rate.get(key + '.GCLK', 0.0) / clock_rate:.1f}"
    elif rate:
        opened = "100.0"
    subtree_rows.append([key.replace(".u_cell", ""), len(members["registers"]), opened, mw(gate_mw),
                         mw(milliwatts(buffers)), mw(milliwatts(members["registers"])),
                         mw(gate_mw + milliwatts(buffers) + milliwatts(members["registers"]))])
emit("Each clock gate subtree holds the clock cells and registers below that gate and above the next one.",
     ["Subtree", "Registers", "Open %", "Gate mW", "Buffers mW", "Registers mW", "Total mW"], subtree_rows)

by_type = collections.defaultdict(list)
for name in clock_cells:
    by_type[master(instances[name])].append(name)
emit("The clock network by cell type follows.",
     ["Cell", "Count", "Internal mW", "Switching mW", "Total mW", "uW each"],
     [[key, len(names), mw(milliwatts(names, 0)), mw(milliwatts(names, 1)), mw(milliwatts(names)),
       f"{1e3 * milliwatts(names) / len(names):.1f}"]
      for key, names in sorted(by_type.items(), key=lambda item: -milliwatts(item[1]))],
     ["total", len(clock_cells), mw(milliwatts(clock_cells, 0)), mw(milliwatts(clock_cells, 1)),
      mw(milliwatts(clock_cells)), ""])

by_level = collections.defaultdict(list)
for name, value in level.items():
    by_level[value].append(name)
level_rows = []
for key in LEVELS:
    names = by_level[key]
    types = collections.Counter(master(instances[name]).replace("sg13g2_", "") for name in names)
    level_rows.append([key, len(names), mw(milliwatts(names, 0)), mw(milliwatts(names, 1)), mw(milliwatts(names)),
                       f"{1e3 * milliwatts(names) / max(len(names), 1):.1f}",
                       " ".join(f"{cell} {count}" for cell, count in types.most_common())])
emit("The clock network by tree level follows.",
     ["Level", "Cells", "Internal mW", "Switching mW", "Total mW", "uW each", "Cell types"], level_rows,
     ["total", len(clock_cells), mw(milliwatts(clock_cells, 0)), mw(milliwatts(clock_cells, 1)),
      mw(milliwatts(clock_cells)), "", ""])

leaves = by_level["leaves"]
fanout = collections.Counter(len(register_children[name]) + len(children[name]) for name in leaves)
register_types = collections.Counter(master(instances[name]) for name in registers)
count_rows = [[f"registers ({cell})", count] for cell, count in sorted(register_types.items())]
count_rows += [[f"registers on {port}", sum(1 for entry in register_sinks.values() if entry[2] == port)]
               for port in CLOCK_PORTS]
count_rows += [["SRAM clock pins", len(macro_sinks)], ["clock gates", len(by_level["clock gates"])],
               ["leaves", len(leaves)],
               ["mean loads per leaf", f"{sum(key * value for key, value in fanout.items()) / max(len(leaves), 1):.2f}"],
               ["greatest tree depth", max(depth.values()) + 1]]
count_rows += [[f"clock {cell}", len(names)] for cell, names in sorted(by_type.items())]
dummy_pf = sum(pin_capacitance(standard[master(instances[name])], "A") for name in by_level["dummy loads"])
count_rows += [["dummy load input capacitance, fF", f"{1e3 * dummy_pf:.0f}"],
               ["dummy load input switching at full rate, mW", f"{1e3 * dummy_pf * 1e-12 * VOLTAGE ** 2 * CLOCK_HZ:.3f}"]]
emit("The counts of the clock network follow.", ["Item", "Count"], count_rows)

if sizing is not None:
    sized = collections.defaultdict(list)
    for entry in sizing:
        sized[(entry[1], entry[2], entry[3])].append(entry)
    sizing_rows = []
    for key in sorted(sized):
        entries = sized[key]
        loads = sorted(entry[4] for entry in entries)
        sizing_rows.append([key[0], key[1].replace("sg13g2_", ""), key[2].replace("sg13g2_", ""), len(entries),
                            f"{1e3 * loads[len(loads) // 2]:.1f}", f"{1e3 * loads[-1]:.1f}",
                            mw(sum(entry[5] for entry in entries) * 1e3), mw(sum(entry[6] for entry in entries) * 1e3)])
    emit(f"Sizing each clock buffer to the smallest cell with output slew under {1e3 * SIZING_SLEW:.0f} ps "
         f"at {1e3 * SIZING_INPUT_SLEW:.0f} ps input slew, with its load lumped, would save the following.",
         ["Level", "From", "To", "Buffers", "Median load fF", "Largest load fF", "Internal saved mW",
          "Input cap saved mW"], sizing_rows,
         ["total", "", "", len(sizing), "", "", mw(sum(entry[5] for entry in sizing) * 1e3),
          mw(sum(entry[6] for entry in sizing) * 1e3)])

with open(args.out, "w") as out:
    out.write("\n".join(lines))
print(f"power_breakdown: {total_mw:.3f} mW in the table, {signoff_mw:.3f} mW reported, {len(clock_cells)} clock cells, "
      f"{len(registers)} registers, {len(leaves)} leaves")
