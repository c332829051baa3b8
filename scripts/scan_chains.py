#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain trace of a structural netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endcelldefine"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_range(items, index):
    """A [msb:lsb] at items[index], as (msb, lsb, next index)."""
    if index < len(items) and items[index] == "[":
        msb = int(items[index + 1])
        lsb = int(items[index + 3])
        return msb, lsb, index + 5
    return None, None, index


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(Path(path).read_text()):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
                module.ports = [item for item in statement[2:] if item not in "(),"]
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                msb, lsb, index = parse_range(statement, 1)
                for name in statement[index:]:
                    if name == ",":
                        continue
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if head != "wire":
                        module.direction[name] = head
            elif head == "assign":
                split = statement.index("=")
                module.assigns.append((statement[1:split], statement[split + 1:]))
            else:
                module.instances.append(parse_instance(statement))
    return modules


def parse_instance(statement):
    cell, name = statement[0], statement[1]
    pins = {}
    index = 2
    while index < len(statement):
        if statement[index] == "." and index + 1 < len(statement):
            pin = statement[index + 1]
            depth = 0
            start = index + 3
            index = start
            while index < len(statement):
                if statement[index] == "(":
                    depth += 1
                elif statement[index] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                index += 1
            pins[pin] = statement[start:index]
        index += 1
    return cell, name, pins


# ----------------------------------------------------------------------------
# Bits of an expression
# ----------------------------------------------------------------------------

def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def expression_bits(items, module):
    """Bit names of a net expression, most significant first."""
    bits = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in "{},":
            index += 1
            continue
        if "'" in item:
            bits.extend(constant_bits(item))
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == "[":
            if items[index + 3] == ":":
                msb, lsb = int(items[index + 2]), int(items[index + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{item}[{bit}]" for bit in range(msb, lsb + step, step))
                index += 6
            else:
                bits.append(f"{item}[{items[index + 2]}]")
                index += 4
            continue
        if item in module.ranges:
            msb, lsb = module.ranges[item]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{item}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(item)
        index += 1
    return bits


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

class ChainError(Exception):
    pass


class Level:
    """Net drivers and scan flops of one module."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.drivers = {}
        self.flops = []
        for left_items, right_items in module.assigns:
            left = expression_bits(left_items, module)
            right = expression_bits(right_items, module)
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", source, None)
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                directions = {port: child.direction.get(port, "input") for port in child.ports}
            elif cell in cells:
                directions = cells[cell]
            else:
                raise ChainError(f"{module.name}: no pin directions for cell {cell} ({name})")
            bit_map = {}
            for pin, items in pins.items():
                bits = expression_bits(items, module)
                bit_map[pin] = bits
                if directions.get(pin) != "output":
                    continue
                if cell in modules:
                    pin_names = port_bits(modules[cell], pin)
                else:
                    pin_names = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                for net, pin_name in zip(bits, pin_names):
                    self.drivers[net] = ("cell", (cell, name, bit_map), pin_name)
            if SCAN_FLOP.match(cell):
                self.flops.append((cell, name, bit_map))

    def net_of(self, bit_map, pin):
        bits = bit_map.get(pin)
        if not bits:
            return None
        return bits[0]

    def instance_pin_net(self, bit_map, cell, port_bit):
        """Net on one bit of a child module's port."""
        base = re.sub(r"\[\d+\]$", "", port_bit)
        names = port_bits(self.modules[cell], base)
        bits = bit_map.get(base)
        if bits is None or len(bits) != len(names):
            raise ChainError(f"{self.module.name}: port {base} of {cell} is not fully connected")
        return bits[names.index(port_bit)]


class Tracer:
    def __init__(self, modules, cells, max_length):
        self.modules = modules
        self.cells = cells
        self.max_length = max_length
        self.levels = {}
        self.chains = {}
        self.clocks = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules, self.cells)
        return self.levels[name]

    def clock_port(self, level_name, net):
        """Clock port of a level behind a clock net, through buffers and gates."""
        key = (level_name, net)
        if key in self.clocks:
            return self.clocks[key]
        level = self.level(level_name)
        seen = set()
        port = None
        while net not in seen:
            seen.add(net)
            base = re.sub(r"\[\d+\]$", "", net)
            if level.module.direction.get(base) == "input":
                port = net
                break
            driver = level.drivers.get(net)
            if driver is None:
                break
            kind, what, pin = driver
            if kind == "assign":
                net = what
                continue
            cell, name, bit_map = what
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = level.net_of(bit_map, "A")
            elif CLOCK_GATE.match(cell):
                net = level.net_of(bit_map, "CLK")
            else:
                break
        self.clocks[key] = port
        return port

    def trace(self, level_name, chain):
        """Trace one chain of a level back from its scan output."""
        key = (level_name, chain)
        if key in self.chains:
            return self.chains[key]
        level = self.level(level_name)
        module = level.module
        out_bits = port_bits(module, "scan_out")
        in_bits = port_bits(module, "scan_in")
        if chain >= len(out_bits):
            raise ChainError(f"{level_name}: no scan_out[{chain}]")
        net = f"scan_out[{chain}]"
        flops = []
        parts = []
        clocks = set()
        parity = 0
        steps = 0
        seen = set()
        while True:
            steps += 1
            if net in seen or steps > 20 * self.max_length + 1000:
                raise ChainError(f"{level_name} chain {chain}: loop at net {net}")
            seen.add(net)
            if net in in_bits:
                if net != f"scan_in[{chain}]":
                    raise ChainError(f"{level_name} chain {chain}: starts at {net}")
                break
            driver = level.drivers.get(net)
            if driver is None:
                raise ChainError(f"{level_name} chain {chain}: net {net} has no driver "
                                 f"after {len(flops)} flops")
            kind, what, pin = driver
            if kind == "assign":
                if what.startswith("1'b"):
                    raise ChainError(f"{level_name} chain {chain}: tied to {what} after {len(flops)} flops")
                net = what
                continue
            cell, name, bit_map = what
            if SCAN_FLOP.match(cell):
                if pin != "QN":
                    raise ChainError(f"{level_name} chain {chain}: {name} drives the chain from {pin}")
                flops.append((level_name, name))
                parity ^= 1
                clock = self.clock_port(level_name, level.net_of(bit_map, "CLK"))
                clocks.add(clock)
                net = level.net_of(bit_map, "SI")
            elif BUFFER.match(cell):
                net = level.net_of(bit_map, "A")
            elif INVERTER.match(cell):
                parity ^= 1
                net = level.net_of(bit_map, "A")
            elif cell in self.modules:
                if not pin.startswith("scan_out["):
                    raise ChainError(f"{level_name} chain {chain}: passes {cell} {name} pin {pin}")
                child_chain = int(pin[len("scan_out["):-1])
                child = self.trace(cell, child_chain)
                parts.append((name, child_chain))
                flops.extend((f"{name}/{owner}", flop) for owner, flop in child["flops"])
                parity ^= child["parity"]
                for child_clock in child["clocks"]:
                    net_bit = level.instance_pin_net(bit_map, cell, child_clock)
                    clocks.add(self.clock_port(level_name, net_bit))
                net = level.instance_pin_net(bit_map, cell, f"scan_in[{child_chain}]")
            else:
                raise ChainError(f"{level_name} chain {chain}: passes {cell} {name}")
            if net is None:
                raise ChainError(f"{level_name} chain {chain}: open input after {len(flops)} flops")
        result = {"flops": flops, "parity": parity, "clocks": sorted(clocks, key=str), "parts": parts}
        self.chains[key] = result
        return result


# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-length", type=int, default=300)
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    modules = read_netlists(options.netlist)
    if options.top not in modules:
        sys.exit(f"scan_chains: no module {options.top} in {' '.join(options.netlist)}")
    cells = read_lef_directions(options.lef)
    tracer = Tracer(modules, cells, options.max_length)
    top = modules[options.top]
    count = len(port_bits(top, "scan_out"))

    errors = []
    results = []
    for chain in range(count):
        try:
            results.append(tracer.trace(options.top, chain))
        except ChainError as error:
            errors.append(str(error))
            results.append(None)

    # Every scan flop of every level on exactly one chain of that level
    for level_name, level in tracer.levels.items():
        on_chains = {}
        for (owner, chain), result in tracer.chains.items():
            if owner != level_name:
                continue
            for path, flop in result["flops"]:
                if path == level_name:
                    on_chains.setdefault(flop, []).append(chain)
        outside = [name for cell, name, bit_map in level.flops if name not in on_chains]
        shared = [name for name, found in on_chains.items() if len(found) > 1]
        if outside:
            errors.append(f"{level_name}: {len(outside)} scan flops on no chain, first {outside[0]}")
        if shared:
            errors.append(f"{level_name}: {len(shared)} scan flops on two chains, first {shared[0]}")

    # Length and clock of every chain
    lines = []
    for chain, result in enumerate(results):
        if result is None:
            lines.append(f"{chain:4d}  broken")
            continue
        length = len(result["flops"])
        clocks = result["clocks"]
        if length == 0 or length > options.max_length:
            errors.append(f"{options.top} chain {chain}: {length} flops")
        if len(clocks) != 1 or clocks[0] is None:
            errors.append(f"{options.top} chain {chain}: clocks {clocks}")
        if len(result["parts"]) > 1:
            errors.append(f"{options.top} chain {chain}: passes {len(result['parts'])} partitions")
        parts = " ".join(f"{instance} chain {child}" for instance, child in result["parts"]) or options.top
        lines.append(f"{chain:4d}  {length:4d}  {'inverting' if result['parity'] else 'direct':9s}  "
                     f"{' '.join(str(clock) for clock in clocks):10s}  {parts}")

    source = " ".join(options.netlist)
    report = [f"Scan chains of {options.top}, generated by scripts/scan_chains.py from {source}", "",
              "chain  flops  parity     clock       through"] + lines + [""]
    report += [f"ERROR {error}" for error in errors]
    report.append(f"{count} chains, {sum(len(result['flops']) for result in results if result)} flops, "
                  f"{len(errors)} errors")
    Path(options.report).write_text("\n".join(report) + "\n")

    def vector(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lengths = [len(result["flops"]) if result else 0 for result in results]
    parities = [result["parity"] if result else 0 for result in results]
    ring = [int(bool(result) and result["clocks"] == ["ring_clk"]) for result in results]
    part_names = [f'"{result["parts"][0][0]}"' if result and result["parts"] else '""' for result in results]
    part_chains = [result["parts"][0][1] if result and result["parts"] else -1 for result in results]
    include = [
        f"// Generated by scripts/scan_chains.py from {source}",
        f"localparam int TRACED_CHAINS = {count};",
        f"localparam int TRACED_LENGTH [TRACED_CHAINS] = {vector(lengths)};",
        f"localparam bit TRACED_INVERT [TRACED_CHAINS] = {vector(parities)};",
        f"localparam bit TRACED_RING [TRACED_CHAINS] = {vector(ring)};",
        f"localparam string TRACED_PART [TRACED_CHAINS] = {vector(part_names)};",
        f"localparam int TRACED_PART_CHAIN [TRACED_CHAINS] = {vector(part_chains)};",
        f"localparam int TRACED_ERRORS = {len(errors)};",
    ]
    Path(options.include).write_text("\n".join(include) + "\n")

    for error in errors[:20]:
        print(f"scan_chains: ERROR {error}")
    print(f"scan_chains: {options.top}: {count} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(parities)} inverting, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
