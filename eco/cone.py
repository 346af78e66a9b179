#!/usr/bin/env python3
# ---------------------------------------------------------------
# cone.py  Fan-in cones of changed registers, as ECO edits
# ---------------------------------------------------------------
"""Writes the combinational fan-in cone of each changed register's D pin,
from the patched netlist (Yosys JSON), as Tcl lists for eco.tcl.

Usage: cone.py NETLIST.json REGISTERS LIBERTY OUT.tcl REPORT [START.json]

With START.json (the released netlist), a cone net whose function equals
that of a released net, over the same register outputs, is taken from the
release instead of copied. Functions are compared over every input value.
"""
import json
import re
import sys

import numpy

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
MAX_SUPPORT = 22
MAX_FANOUT = 8


# ---------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------

def liberty_functions(path):
    functions = {}
    cell = pin = None
    direction = function = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))


class Netlist:
    def __init__(self, path, functions):
        data = json.load(open(path))
        self.module = next(m for m in data["modules"].values()
                           if m.get("attributes", {}).get("top"))
        self.cells = self.module["cells"]
        self.functions = functions
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = (name, pin)
        self.loads = {}
        for cell in self.cells.values():
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    for bit in cell["connections"][pin]:
                        self.loads[bit] = self.loads.get(bit, 0) + 1
        for port in self.module["ports"].values():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    self.loads[bit] = self.loads.get(bit, 0) + 1
        self.inputs = {}
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        self.names = {}
        for name, net in sorted(self.module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    def combinational(self, cell_name):
        cell = self.cells[cell_name]
        outputs = self.functions.get(cell["type"])
        if not outputs:
            return False
        return all(not re.search(r"IQ|int_", outputs.get(pin, "IQ"))
                   for pin, direction in cell["port_directions"].items() if direction == "output")

    def resolve(self, bit):
        """Buffers are wires here: the flow sizes and buffers the copy again."""
        while bit in self.driver:
            cell = self.cells[self.driver[bit][0]]
            if not BUFFER.match(cell["type"]):
                break
            bit = cell["connections"]["A"][0]
        return bit

    def variable(self, bit):
        """The register output or port that a bit is, else None."""
        if bit in self.inputs:
            return "port " + self.inputs[bit]
        if bit in self.driver and not self.combinational(self.driver[bit][0]):
            name, pin = self.driver[bit]
            return f"{base_name(name)} {pin}"
        return None

    def support(self, bit, memo, limit=None):
        """Registers and ports a bit depends on; None past the limit."""
        if bit in ("0", "1"):
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        variable = self.variable(bit)
        if variable is not None:
            result = frozenset([variable])
        elif bit not in self.driver:
            result = None
        else:
            cell = self.cells[self.driver[bit][0]]
            result = frozenset()
            for pin, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                part = self.support(cell["connections"][pin][0], memo, limit)
                if part is None or (limit is not None and not part <= limit):
                    result = None
                    break
                result = result | part
        memo[bit] = result
        return result

    def evaluate(self, bit, space, memo):
        if bit in ("0", "1"):
            return space["ONE"] if bit == "1" else space["ZERO"]
        if bit in memo:
            return memo[bit]
        variable = self.variable(bit)
        if variable is not None:
            value = space[variable]
        else:
            name, pin = self.driver[bit]
            cell = self.cells[name]
            values = {input_pin: self.evaluate(cell["connections"][input_pin][0], space, memo)
                      for input_pin, direction in cell["port_directions"].items() if direction == "input"}
            values["ZERO"] = space["ZERO"]
            values["ONE"] = space["ONE"]
            value = eval(python_expression(self.functions[cell["type"]][pin]), {}, values)
        memo[bit] = value
        return value


def base_name(name):
    return name.split("$", 1)[0] if not name.startswith("$") else name


def truth_space(variables):
    count = len(variables)
    index = numpy.arange(1 << count, dtype=numpy.uint32)
    space = {name: ((index >> position) & 1).astype(bool) for position, name in enumerate(variables)}
    space["ZERO"] = numpy.zeros(1 << count, dtype=bool)
    space["ONE"] = numpy.ones(1 << count, dtype=bool)
    return space


# ---------------------------------------------------------------
# Cones
# ---------------------------------------------------------------

def main():
    netlist_path, registers_path, liberty_path, out_path, report_path = sys.argv[1:6]
    start_path = sys.argv[6] if len(sys.argv) > 6 else None
    functions = liberty_functions(liberty_path)
    new = Netlist(netlist_path, functions)
    registers = [line.split("#")[0].strip() for line in open(registers_path)]
    registers = [name for name in registers if name]

    by_base = {}
    for name in new.cells:
        if not new.combinational(name):
            by_base.setdefault(base_name(name), []).append(name)
    targets = []
    for register in registers:
        matches = by_base.get(register, [])
        if len(matches) != 1:
            sys.exit(f"cone.py: register {register} matches {matches or 'nothing'} in {netlist_path}")
        targets.append((register, new.resolve(new.cells[matches[0]]["connections"]["D"][0])))

    # Full cones, for their support
    new_support = {}
    full = set()
    work = [bit for _, bit in targets]
    while work:
        bit = new.resolve(work.pop())
        if bit in full or new.variable(bit) is not None:
            continue
        if bit in ("0", "1") or bit not in new.driver:
            sys.exit(f"cone.py: bit {bit} ({new.names.get(bit)}) is constant or undriven")
        full.add(bit)
        cell = new.cells[new.driver[bit][0]]
        work.extend(cell["connections"][pin][0] for pin, direction in cell["port_directions"].items()
                    if direction == "input")
    for bit in full:
        new.support(bit, new_support)
    variables = frozenset().union(*(new_support[bit] for bit in full))

    # Released nets with the function of a cone net
    equal = {}
    if start_path:
        old = Netlist(start_path, functions)
        old_support = {}
        by_support = {}
        for bit in old.driver:
            if not isinstance(bit, int) or old.variable(bit) is not None or bit not in old.names:
                continue
            support = old.support(bit, old_support, variables)
            if support and len(support) <= MAX_SUPPORT:
                by_support.setdefault(support, []).append(bit)
        for support in {new_support[bit] for bit in full}:
            if support not in by_support:
                continue
            space = truth_space(sorted(support))
            new_memo, old_memo = {}, {}
            tables = {}
            for bit in by_support[support]:
                tables.setdefault(old.evaluate(bit, space, old_memo).tobytes(), []).append(bit)
            for bit in full:
                if new_support[bit] == support:
                    found = tables.get(new.evaluate(bit, space, new_memo).tobytes(), [])
                    found = [other for other in found if old.loads.get(other, 0) < MAX_FANOUT]
                    names = sorted({old.names[other] for other in found}, key=lambda name: ("[" in name, name))
                    if names:
                        equal[bit] = names

    # Loads on the release's register outputs
    old_fanout = {}
    if start_path:
        for bit in old.driver:
            variable = old.variable(bit)
            if variable is not None and isinstance(bit, int):
                old_fanout[variable] = old.loads.get(bit, 0)

    # The cone to copy, up to register outputs and released equal nets
    cone = {}
    boundary = {}
    work = [bit for _, bit in targets]
    while work:
        bit = new.resolve(work.pop())
        variable = new.variable(bit)
        if variable is not None:
            kind, name = variable.split(" ", 1)
            if start_path and kind != "port" and old_fanout.get(variable, 0) >= MAX_FANOUT:
                sys.exit(f"cone.py: {variable} drives {old_fanout[variable]} loads in {start_path}, "
                         "and the cone would add one")
            boundary[bit] = ("port", name, "") if kind == "port" else ("cell", kind, name)
            continue
        if bit in equal:
            boundary[bit] = ("net", " ".join(equal[bit]), "")
            continue
        cell_name = new.driver[bit][0]
        if cell_name in cone:
            continue
        cone[cell_name] = new.cells[cell_name]
        cell = new.cells[cell_name]
        work.extend(cell["connections"][pin][0] for pin, direction in cell["port_directions"].items()
                    if direction == "input")

    # Edits for eco.tcl
    lines = ["# Generated by eco/cone.py from " + netlist_path, "set ::eco_cells {"]
    for name, cell in sorted(cone.items()):
        pins = " ".join(f"{pin} {new.resolve(cell['connections'][pin][0])}" for pin in sorted(cell["connections"]))
        lines.append(f"  {{{name} {cell['type']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set ::eco_boundary {")
    for bit, (kind, name, pin) in sorted(boundary.items()):
        lines.append(f"  {{{bit} {kind} {{{name}}} {pin}}}")
    lines.append("}")
    lines.append("set ::eco_targets {")
    for register, bit in targets:
        lines.append(f"  {{{{{register}}} {bit}}}")
    lines.append("}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(report_path, "w") as handle:
        handle.write(f"netlist {netlist_path}\n")
        handle.write(f"start {start_path or 'none'}\n")
        for register, bit in targets:
            handle.write(f"register {register} D {new.names.get(bit, bit)}\n")
        handle.write(f"full cone cells {len(full)} (buffers aside), support {len(variables)}\n")
        handle.write(f"cone nets equal to released nets {len(equal)}\n")
        handle.write(f"cells to copy {len(cone)}\n")
        types = {}
        for cell in cone.values():
            types[cell["type"]] = types.get(cell["type"], 0) + 1
        for cell_type, count in sorted(types.items()):
            handle.write(f"  {cell_type:24s} {count}\n")
        handle.write(f"boundary nets {len(boundary)}\n")
        for bit, (kind, name, pin) in sorted(boundary.items(), key=lambda item: item[1]):
            handle.write(f"  {kind:5s} {name} {pin}\n")


if __name__ == "__main__":
    main()
