#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Functional patch from two netlists by register cones
# ============================================================================

"""Functional patch of a routed database from the netlist of changed RTL.

Both come as text from netlist_dump.tcl. Each net gets a signature by
simulating both netlists on the same random values at their registers,
ports and block outputs, with cell functions from Liberty. Values are drawn
at fixed densities and at a random density for each leaf, so that wide
compares and decodes also come out true in many patterns. Synthesis of
changed RTL restructures logic far from the change, so names and structure
are no guide, but values are.

A register whose data input has another signature in the new netlist is
changed, and one that the database lacks is new. The patch copies each such
register's cone from the new netlist, down to the first nets whose
signatures the database already has (a net that is nearly constant over
the patterns is never taken), and writes it as Tcl for the ECO stage.
Simulation only proposes the patch: the equivalence check of the patched
layout against the new netlist proves it.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
TIE = re.compile(r"^TIE(LO|HI)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_PINS = {"CLK", "GCLK"}
SCAN_PINS = {"SE", "SI"}

# Densities of ones in the random values, in blocks of patterns; None
# draws a density for each leaf
DENSITIES = [0.5, 0.5, 0.2, 0.05, 0.01, 0.002, 0.8, 0.95, 0.99, 0.998] + [None] * 10
BLOCK = 512
WIDTH = BLOCK * len(DENSITIES)
MASK = (1 << WIDTH) - 1

# A net whose value is nearly constant over the patterns is no safe cut
RARE = WIDTH // 400


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            pin = None
            for line in text:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = translate(match.group(1))
    return functions


def translate(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b0\b", "0", python)
    python = re.sub(r"\b1\b", "MASK", python)
    return compile(python, expression, "eval")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def tcl_words(line):
    words = []
    index = 0
    line = line.strip()
    while index < len(line):
        if line[index] == " ":
            index += 1
            continue
        if line[index] == "{":
            end = line.index("}", index)
            words.append(line[index + 1:end])
            index = end + 1
        else:
            end = line.find(" ", index)
            end = len(line) if end < 0 else end
            words.append(line[index:end])
            index = end
    return words


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = defaultdict(list)
        self.driver = {}
        self.ports = {}
        self.values = {}
        with open(path) as text:
            for line in text:
                fields = tcl_words(line)
                if not fields:
                    continue
                if fields[0] == "P":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if direction == "INPUT" and net != "-":
                        self.driver[net] = ("port", name, None)
                elif fields[0] == "I":
                    _, name, master = fields
                    self.master[name] = master
                elif fields[0] == "T":
                    _, inst, pin, direction, net = fields
                    self.pins[inst].append((pin, direction, net))
                    if direction == "OUTPUT" and net != "-":
                        self.driver[net] = ("inst", inst, pin)

    def kind(self, inst):
        master = self.master[inst]
        if not master.endswith(("_R", "_L", "_SL")):
            return "block"
        if REGISTER.match(master):
            return "register"
        if PHYSICAL.match(master):
            return "physical"
        if BUFFER.match(master):
            return "buffer"
        return "gate"

    def input_net(self, inst, pin):
        for name, direction, net in self.pins[inst]:
            if name == pin and direction != "OUTPUT":
                return net
        return "-"

    def registers(self):
        return [inst for inst in self.master if self.kind(inst) == "register"]


def leaf_value(name):
    """The same random value for a leaf in every netlist, from its name."""
    generator = random.Random(name)
    value = 0
    for index, density in enumerate(DENSITIES):
        if density is None:
            density = generator.choice([0.02, 0.1, 0.3, 0.5, 0.7, 0.9, 0.98])
        block = 0
        for bit in range(BLOCK):
            if generator.random() < density:
                block |= 1 << bit
        value |= block << (index * BLOCK)
    return value


def simulate(netlist, functions, net):
    if net in netlist.values:
        return netlist.values[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in netlist.values:
            stack.pop()
            continue
        if current == "-" or current not in netlist.driver:
            netlist.values[current] = leaf_value("open " + current)
            stack.pop()
            continue
        kind_of, name, pin = netlist.driver[current]
        if kind_of == "port":
            netlist.values[current] = leaf_value("port " + name)
            stack.pop()
            continue
        kind = netlist.kind(name)
        if kind in ("register", "block"):
            netlist.values[current] = leaf_value(f"{name} {pin}")
            stack.pop()
            continue
        operands = [(input_pin, input_net) for input_pin, direction, input_net in netlist.pins[name]
                    if direction != "OUTPUT"]
        pending = [input_net for _, input_net in operands if input_net not in netlist.values]
        if pending:
            stack.extend(pending)
            continue
        master = netlist.master[name]
        if master not in functions or pin not in functions[master]:
            sys.exit(f"eco_cones: no function for {master} {pin}")
        scope = {input_pin: netlist.values[input_net] for input_pin, input_net in operands}
        scope["MASK"] = MASK
        netlist.values[current] = eval(functions[master][pin], {}, scope) & MASK
        stack.pop()
    return netlist.values[net]


def data_pins(netlist, inst):
    return [(pin, net) for pin, direction, net in netlist.pins[inst]
            if direction != "OUTPUT" and pin not in CLOCK_PINS and pin not in SCAN_PINS]


def is_rare(value):
    ones = bin(value).count("1")
    return ones < RARE or WIDTH - ones < RARE


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    base = Netlist(args.database)
    new = Netlist(args.netlist)

    # Database nets by value, preferring nets whose driver is no buffer
    by_value = {}
    for net, (kind_of, name, _) in base.driver.items():
        value = simulate(base, functions, net)
        direct = kind_of == "port" or base.kind(name) != "buffer"
        if value not in by_value or (direct and not by_value[value][1]):
            by_value[value] = (net, direct)

    # Changed and new registers
    changed = []
    added = []
    for register in sorted(new.registers()):
        if register not in base.master:
            added.append(register)
            continue
        for pin, net in data_pins(new, register):
            if simulate(new, functions, net) != simulate(base, functions, base.input_net(register, pin)):
                changed.append((register, pin, net))
    removed = sorted(set(base.registers()) - set(new.registers()))
    removed = [register for register in removed if not base.master[register].startswith("ICG")]
    if removed:
        sys.exit(f"eco_cones: registers gone from the new netlist: {removed[:10]}")

    # Output ports and block inputs keep their values, but for the scan
    # ports, which only the layout drives
    for port, (direction, net) in new.ports.items():
        if direction != "OUTPUT" or port.startswith("scan_out"):
            continue
        if simulate(new, functions, net) != simulate(base, functions, base.ports[port][1]):
            sys.exit(f"eco_cones: output port {port} changed, which this patch does not handle")
    for inst in new.master:
        if new.kind(inst) != "block":
            continue
        for pin, net in data_pins(new, inst):
            if pin.startswith("scan_in"):
                continue
            if simulate(new, functions, net) != simulate(base, functions, base.input_net(inst, pin)):
                sys.exit(f"eco_cones: block input {inst}/{pin} changed, which this patch does not handle")

    # Cone copy
    cells = []
    nets = {}
    copied = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        return ("new", f"{args.prefix}_net_{counter[0]}")

    def build(net):
        if net in nets:
            return nets[net]
        kind_of, name, _ = new.driver[net]
        if kind_of == "port":
            nets[net] = ("database", base.ports[name][1])
            return nets[net]
        value = simulate(new, functions, net)
        named = new.kind(name) in ("register", "block") and name in base.master
        if value in by_value and (named or not is_rare(value)):
            nets[net] = ("database", by_value[value][0])
            return nets[net]
        if new.kind(name) == "buffer":
            nets[net] = build(new.input_net(name, "A"))
            return nets[net]
        if new.kind(name) == "block" or named:
            sys.exit(f"eco_cones: no database net for {name}/{new.driver[net][2]}")
        copy_cell(name)
        return nets[net]

    def copy_cell(name):
        if name in copied:
            return
        if new.kind(name) == "register":
            cell_name = name
        else:
            scope = name.rsplit(".", 1)[0] + "." if "." in name else ""
            cell_name = f"{scope}{args.prefix}_cell_{len(cells)}"
        copied[name] = cell_name
        for pin, direction, net in new.pins[name]:
            if direction == "OUTPUT" and net != "-" and net not in nets:
                nets[net] = new_net()
        connections = []
        cells.append((cell_name, new.master[name], connections))
        for pin, direction, net in new.pins[name]:
            if direction == "OUTPUT":
                if net != "-":
                    connections.append((pin, nets[net]))
            elif pin in CLOCK_PINS and new.driver.get(net, ("",))[0] == "port":
                connections.append((pin, ("clock", new.driver[net][1])))
            else:
                connections.append((pin, build(net)))

    for register in added:
        copy_cell(register)
    reconnections = [(register, pin, build(net)) for register, pin, net in changed]

    with open(args.patch, "w") as out:
        out.write("# Written by scripts/eco_cones.py from the database and the new netlist\n")
        for cell_name, master, connections in cells:
            out.write(f"eco_cell {{{cell_name}}} {master} {{\n")
            for pin, (where, net) in connections:
                out.write(f"  {pin} {where} {{{net}}}\n")
            out.write("}\n")
        for register, pin, (where, net) in reconnections:
            out.write(f"eco_reconnect {{{register}}} {pin} {where} {{{net}}}\n")

    with open(args.report, "w") as out:
        out.write(f"registers_changed {len(changed)}\n")
        out.write(f"registers_added   {len(added)}\n")
        out.write(f"cells_patched     {len(cells)}\n")
        for register, pin, _ in changed:
            out.write(f"changed  {register} {pin}\n")
        for register in added:
            out.write(f"added    {register}\n")
        for cell_name, master, _ in cells:
            out.write(f"cell     {cell_name} {master}\n")
    print(f"eco_cones: {len(changed)} register inputs changed, {len(added)} registers added, "
          f"{len(cells)} cells in the patch")


if __name__ == "__main__":
    main()
