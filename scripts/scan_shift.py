# ---------------------------------------------------------------
# scan_shift.py  Scan shift testbench, cell models and result check
# ---------------------------------------------------------------
#
# Run from the project's root by scripts/scan_shift.sh:
#   openroad -python -exit scripts/scan_shift.py prepare --odb 6_final.odb --out build/scan
#   python3 scripts/scan_shift.py check --out build/scan

import argparse
import json
import os
import random
import re
import sys
from collections import Counter

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
KIT     = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAMS   = os.path.join(KIT, "sg13g2_sram", "verilog")

ZEROS  = 32
ONES   = 32
RANDOM = 256                # random bits beyond the longest chain
PERIOD = 40.0               # ns, scan shift at 25 MHz
SEED   = 1

# Both clock gates are statetable cells in the Liberty, so their models are
# written here. The enable latch is open while the clock is low.
CLOCK_GATES = {
    "sg13g2_slgcp_1": """module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input  CLK, GATE, SCE;
  reg    enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""",
    "sg13g2_lgcp_1": """module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input  CLK, GATE;
  reg    enable;
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
""",
}


# ---------------------------------------------------------------
# Liberty reading
# ---------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attr>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;)
  | (?P<complex>\w+\s*\([^)]*\)\s*;)
""", re.VERBOSE | re.DOTALL)


def read_liberty(path):
    # cells as {name: {"pins": {pin: attributes}, "ff": ..., "latch": ..., "statetable": bool}}
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL).replace("\\\n", " ")
    cells = {}
    stack = []
    for token in TOKEN.finditer(text):
        if token.group("open"):
            group = token.group("group")
            args = [a.strip().strip('"') for a in token.group("args").split(",")]
            node = {"group": group, "args": args, "attrs": {}}
            if group == "cell" and len(stack) == 1:
                cells[args[0]] = {"pins": {}, "ff": None, "latch": None, "statetable": False}
            elif len(stack) >= 2 and stack[1]["group"] == "cell":
                cell = cells[stack[1]["args"][0]]
                if len(stack) == 2 and group == "pin":
                    cell["pins"][args[0]] = node["attrs"]
                elif len(stack) == 2 and group in ("ff", "latch"):
                    cell[group] = {"state": args, "attrs": node["attrs"]}
                elif len(stack) == 2 and group == "statetable":
                    cell["statetable"] = True
            stack.append(node)
        elif token.group("close"):
            stack.pop()
        elif token.group("attr") and stack:
            stack[-1]["attrs"][token.group("key")] = token.group("value").strip('"').strip()
    return cells


def expression(function):
    # Liberty boolean syntax to Verilog
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    if re.search(r"[^\w\s~&|^()]|[\w)]\s+[\w(~]", re.sub(r"1'b[01]", "1", text)):
        raise ValueError(f"Liberty function '{function}' is not understood")
    return text


def cell_model(name, cell):
    # a Verilog model, or None for a cell without logic function
    if name in CLOCK_GATES:
        return CLOCK_GATES[name]
    pins = {p: a for p, a in cell["pins"].items() if a.get("direction") in ("input", "output", "inout")}
    outputs = {p: a for p, a in pins.items() if a.get("direction") == "output" and "function" in a}
    if not outputs:
        return None
    if cell["statetable"]:
        raise ValueError(f"{name} is a statetable cell without a model")

    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, attrs in pins.items():
        lines.append(f"  {attrs['direction']} {pin};")

    storage = cell["ff"] or cell["latch"]
    if storage:
        state, inverse = storage["state"][:2]
        attrs = storage["attrs"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clear = attrs.get("clear")
        preset = attrs.get("preset")
        # Flip-flops update by nonblocking assignment, so that an edge has passed
        # the whole clock tree before any output moves.
        if cell["ff"]:
            events = ["posedge clock_edge"]
            lines.append(f"  wire clock_edge = {expression(attrs['clocked_on'])};")
            if clear:
                lines.append(f"  wire clear = {expression(clear)};")
                events.append("posedge clear")
            if preset:
                lines.append(f"  wire preset = {expression(preset)};")
                events.append("posedge preset")
            lines.append(f"  always @({' or '.join(events)})")
            prefix = "    "
            if clear:
                lines.append(f"{prefix}if (clear) {state} <= 1'b0;")
                prefix = "    else "
            if preset:
                lines.append(f"{prefix}if (preset) {state} <= 1'b1;")
                prefix = "    else "
            lines.append(f"{prefix}{state} <= {expression(attrs['next_state'])};")
        else:
            lines.append("  always @*")
            prefix = "    "
            if clear:
                lines.append(f"{prefix}if ({expression(clear)}) {state} = 1'b0;")
                prefix = "    else "
            if preset:
                lines.append(f"{prefix}if ({expression(preset)}) {state} = 1'b1;")
                prefix = "    else "
            lines.append(f"{prefix}if ({expression(attrs['enable'])}) {state} = {expression(attrs['data_in'])};")

    for pin, attrs in outputs.items():
        value = expression(attrs["function"])
        if "three_state" in attrs:
            value = f"({expression(attrs['three_state'])}) ? 1'bz : ({value})"
        lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def passive_model(name, cell):
    pins = {p: a for p, a in cell["pins"].items() if a.get("direction") in ("input", "output", "inout")}
    lines = [f"module {name} ({', '.join(pins)});"]
    lines += [f"  {attrs['direction']} {pin};" for pin, attrs in pins.items()]
    return "\n".join(lines + ["endmodule"]) + "\n"


# ---------------------------------------------------------------
# Chain tracing in the database
# ---------------------------------------------------------------

def trace_chains(block, problems):
    sys.path.insert(0, SCRIPTS)
    import odb
    from check_floorplan import CHAINS, forward, through_buffers

    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")]
    chains = {}
    chained = set()
    for clock, ports in CHAINS.items():
        for port in ports:
            scan_in = block.findBTerm(f"scan_in[{port}]")
            net = scan_in.getNet() if scan_in else None
            members = []
            reached = False
            while net is not None and len(members) <= len(flops):
                loads = forward(net)
                if f"scan_out[{port}]" in [t.getName() for t in loads if isinstance(t, odb.dbBTerm)]:
                    reached = True
                scan = [t for t in loads if isinstance(t, odb.dbITerm) and t.getMTerm().getName() == "SCD"]
                if len(scan) != 1:
                    break
                members.append(scan[0].getInst())
                net = scan[0].getInst().findITerm("Q").getNet()
                reached = False
            if not reached or not members:
                problems.append(f"chain {port}: scan_in[{port}] does not reach scan_out[{port}] through scan flip-flops")
                continue
            domains = {str(through_buffers(f.findITerm("CLK").getNet())) for f in members}
            if domains != {clock}:
                problems.append(f"chain {port}: clocked from {sorted(domains)}, not {clock}")
            chained.update(f.getName() for f in members)
            chains[port] = {"clock": clock, "length": len(members),
                            "first": members[0].getName(), "last": members[-1].getName()}
            print(f"chain {port} on {clock:7s} {len(members):5d} flip-flops")
    if len(chained) != len(flops):
        problems.append(f"{len(flops) - len(chained)} of {len(flops)} scan flip-flops are in no chain")
    return chains


# ---------------------------------------------------------------
# Testbench and stimulus
# ---------------------------------------------------------------

def ports_of(block):
    # {name: (direction, width)}, bits of a bus under one name
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = re.sub(r"\[\d+\]$", "", bterm.getName())
        direction, width = ports.get(name, (bterm.getIoType(), 0))
        ports[name] = (direction, width + 1)
    return ports


# Both clocks take the tester's 25 MHz shift clock in phase, and the resets
# stay released, as scan_mode bypasses their synchronizers.
def write_testbench(path, top, ports, cycles):
    driven = {"clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en", "scan_mode", "scan_in"}
    missing = sorted((driven | {"scan_out"}) - set(ports))
    if missing:
        raise ValueError(f"{top} lacks the ports {' '.join(missing)}")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in driven or name == "scan_out":
            connections.append(f"    .{name} ({name})")
        elif direction == "INPUT":
            connections.append(f"    .{name} ({width}'d0)")
        else:
            connections.append(f"    .{name} ()")
    connections = ",\n".join(connections)
    half = PERIOD / 2
    text = f"""// Generated by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
  reg        clk       = 1'b0;
  reg        axi_clk   = 1'b0;
  reg        rst_n     = 1'b1;
  reg        axi_rst_n = 1'b1;
  reg        scan_en   = 1'b1;
  reg        scan_mode = 1'b1;
  reg  [7:0] scan_in   = 8'd0;
  wire [7:0] scan_out;
  reg  [7:0] stimulus [0:{cycles - 1}];
  integer    cycle;
  integer    log;

  {top} dut (
{connections}
  );

  initial begin
    $readmemb("stimulus.mem", stimulus);
    log = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{half};
      $fdisplay(log, "%b", scan_out);
      clk     = 1'b1;
      axi_clk = 1'b1;
      #{half};
      clk     = 1'b0;
      axi_clk = 1'b0;
    end
    $fclose(log);
    $display("scan shift: %0d cycles simulated", {cycles});
    $finish;
  end
endmodule
"""
    with open(path, "w") as out:
        out.write(text)


def patterns(chains):
    # per chain: zeros, ones, then random bits, so that every chain carries both values and both edges
    longest = max(c["length"] for c in chains.values()) if chains else 0
    cycles = ZEROS + ONES + longest + RANDOM
    generator = random.Random(SEED)
    bits = {}
    for port in range(8):
        bits[port] = [0] * ZEROS + [1] * ONES + [generator.getrandbits(1) for _ in range(cycles - ZEROS - ONES)]
    return bits, cycles


# ---------------------------------------------------------------
# Preparation under OpenROAD
# ---------------------------------------------------------------

def prepare(args):
    from openroad import Design, Tech

    os.makedirs(args.out, exist_ok=True)
    problems = []

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    print(f"read {args.odb}: {len(block.getInsts())} instances")

    chains = trace_chains(block, problems)

    # netlist
    netlist = os.path.join(args.out, "netlist.v")
    if args.netlist:
        netlist = os.path.abspath(args.netlist)
        print(f"netlist {netlist}")
    else:
        design.evalTclString(f"write_verilog {netlist}")
        print(f"netlist written from the database to {netlist}")

    # cell models
    masters = Counter(i.getMaster().getName() for i in block.getInsts())
    cells = read_liberty(LIBERTY)
    models = []
    skipped = Counter()
    srams = []
    for master, count in sorted(masters.items()):
        if master.startswith("RM_IHPSG13_"):
            srams.append(master)
        elif master not in cells:
            problems.append(f"{master} has no Liberty entry in {LIBERTY}")
        else:
            model = cell_model(master, cells[master])
            if model is None:
                skipped[master] = count
                model = passive_model(master, cells[master])
            models.append(model)
    with open(os.path.join(args.out, "cells.v"), "w") as out:
        out.write("// Generated by scripts/scan_shift.py from " + LIBERTY + "\n")
        out.writelines(models)
    for master, count in sorted(skipped.items()):
        print(f"no logic function, not simulated: {count:6d} {master}")

    # SRAM models from the kit
    sram_files = [os.path.join(SRAMS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")] if srams else []
    sram_files += [os.path.join(SRAMS, f"{m}.v") for m in srams]
    for path in sram_files:
        if not os.path.exists(path):
            problems.append(f"SRAM model {path} is missing")

    # stimulus and testbench
    bits, cycles = patterns(chains)
    with open(os.path.join(args.out, "stimulus.mem"), "w") as out:
        out.write("// Generated by scripts/scan_shift.py, scan_in[7:0] per cycle\n")
        for cycle in range(cycles):
            out.write("".join(str(bits[port][cycle]) for port in reversed(range(8))) + "\n")
    write_testbench(os.path.join(args.out, "scan_shift_tb.v"), block.getName(), ports_of(block), cycles)

    with open(os.path.join(args.out, "setup.json"), "w") as out:
        json.dump({"database": os.path.abspath(args.odb), "netlist": netlist, "cycles": cycles,
                   "chains": chains, "skipped": skipped, "sources": sram_files + [
                       os.path.join(os.path.abspath(args.out), "cells.v"), netlist,
                       os.path.join(os.path.abspath(args.out), "scan_shift_tb.v")],
                   "problems": problems}, out, indent=2)
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


# ---------------------------------------------------------------
# Result check
# ---------------------------------------------------------------

def delay_of(expected, seen):
    # the delay after which the scan output repeats the pattern exactly
    for shift in range(len(seen)):
        pairs = list(zip(expected, seen[shift:]))
        if len(pairs) < ZEROS + ONES:
            break
        if all(str(e) == s for e, s in pairs):
            return shift
    return None


def check(args):
    with open(os.path.join(args.out, "setup.json")) as text:
        setup = json.load(text)
    chains = {int(port): chain for port, chain in setup["chains"].items()}
    bits, cycles = patterns(chains)
    with open(os.path.join(args.out, "scan_out.txt")) as text:
        rows = [line.strip() for line in text if line.strip()]

    problems = list(setup["problems"])
    if len(rows) != cycles or any(not re.fullmatch(r"[01xzXZ]{8}", row) for row in rows):
        problems.append(f"scan_out.txt holds {len(rows)} readable rows, not {cycles}")
        rows = []

    for port in range(8):
        if port not in chains:
            problems.append(f"chain {port} was not traced, so it is not checked")
            continue
        length = chains[port]["length"]
        seen = [row[7 - port] for row in rows]
        unknown = sum(1 for s in seen[length:] if s not in "01")
        wrong = sum(1 for cycle in range(length, len(seen)) if seen[cycle] != str(bits[port][cycle - length]))
        checked = max(len(seen) - length, 0)
        if rows and wrong == 0:
            print(f"chain {port} on {chains[port]['clock']:7s} {length:5d} flip-flops, {checked} bits out as shifted in")
            continue
        measured = delay_of(bits[port], seen) if rows else None
        found = f", pattern seen after {measured} cycles" if measured is not None else ""
        problems.append(f"chain {port}: {wrong} of {checked} bits wrong, {unknown} unknown "
                        f"(traced length {length}{found})")

    for problem in problems:
        print(f"FAIL {problem}")
    print("scan shift " + ("failed" if problems else "passed"))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="trace chains, write netlist, models and testbench")
    first.add_argument("--odb", required=True)
    first.add_argument("--netlist", help="netlist of the same database, written if not given")
    first.add_argument("--out", required=True)
    second = steps.add_parser("check", help="compare the simulated scan outputs")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.exit(prepare(args) if args.step == "prepare" else check(args))


if __name__ == "__main__":
    main()
