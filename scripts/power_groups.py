#!/usr/bin/env python3
# ============================================================================
# power_groups.py
# Clock gate budget and measured power by group
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from scan_chains import expression_bits, read_netlists

# Gate groups, matched on the path of the gate wrapper
GROUPS = [
    ("L2 SRAM clocks", r"l2_array\[\d+\]\.u_clock_gate"),
    ("L1 SRAM clock", r"u_l1_clock_gate"),
    ("L2 PLRU sets", r"u_replacement\.l2_gate\[\d+\]\.u_clock_gate"),
    ("L1 LRU sets", r"u_replacement\.l1_gate\[\d+\]\.u_clock_gate"),
    ("queue entries", r"u_update_queue\.entry_gate\[\d+\]\.u_clock_gate"),
    ("merge registers", r"u_rmw\.u_merge_clock_gate"),
]
OTHER = "other registers"

FLOP_CELL = "SDFHx1_ASAP7_75t_R"
CLOCK_SLEW_PS = 20.0
MODEL_MW = 16.0
TOLERANCE_MW = 0.005
DUTY_TOLERANCE = 0.002


class PowerError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_!][\w.\[\]!]*|-?\d*\.?\d+(?:[eE][-+]?\d+)?|[{}():;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def parse_group(tokens, index, group):
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return index + 1
        if tokens[index + 1] == ":":
            group.attributes[token] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        close = tokens.index(")", index)
        args = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
        index = close + 1
        if index < len(tokens) and tokens[index] == "{":
            child = Group(token, args)
            group.groups.append(child)
            index = parse_group(tokens, index + 1, child)
        else:
            group.attributes[token] = args
            if index < len(tokens) and tokens[index] == ";":
                index += 1
    return index


def parse_liberty_text(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", [])
    parse_group(LIBERTY_TOKEN.findall(text), 0, root)
    return root


def read_cells(path, names):
    """The named cells of one Liberty file, without reading the rest."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if match.group(1) not in names:
            continue
        depth = 0
        for position in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                break
        cells[match.group(1)] = parse_liberty_text(text[match.start():position + 1]).groups[0]
    voltage = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)", text)
    nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    return cells, float((voltage or nominal).group(1))


def numbers(values):
    return [[float(item) for item in row.replace(",", " ").split()] for row in values]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    point = min(max(point, axis[0]), axis[-1])
    for index in range(len(axis) - 1):
        if point <= axis[index + 1]:
            share = (point - axis[index]) / (axis[index + 1] - axis[index])
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def table_value(table, slew, load=None):
    rows = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return rows[0][0]
    first = numbers(table.attributes["index_1"])[0]
    if "index_2" not in table.attributes:
        return interpolate(first, rows[0], slew)
    second = numbers(table.attributes["index_2"])[0]
    return interpolate(first, [interpolate(second, row, load) for row in rows], slew)


def when_holds(when, state):
    expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(expression, {"__builtins__": {}}, dict(state))


def pin_energy(pin, state, slew, load=None, related=None):
    """Rise plus fall energy of the pin's arcs that hold in state, both rails summed."""
    total = 0.0
    matched = defaultdict(int)
    for arc in pin.find("internal_power"):
        if related and arc.attributes.get("related_pin") != related:
            continue
        when = arc.attributes.get("when")
        if when and not when_holds(when, state):
            continue
        matched[arc.attributes.get("related_pg_pin", "")] += 1
        for edge in ("rise_power", "fall_power"):
            for table in arc.find(edge):
                total += table_value(table, slew, load)
    if not matched or any(count != 1 for count in matched.values()):
        raise PowerError(f"pin {pin.args[0]}: {dict(matched)} arcs hold in state {state}")
    return total


def pin_capacitance(cell, pin_name):
    return float(cell.find("pin", pin_name)[0].attributes["capacitance"])


def cell_leakage(cell):
    plain = [float(group.attributes["value"]) for group in cell.find("leakage_power") if "when" not in group.attributes]
    if plain:
        return sum(plain)
    return float(cell.attributes.get("cell_leakage_power", 0.0))


# ----------------------------------------------------------------------------
# Clock tree of a flat netlist
# ----------------------------------------------------------------------------

def is_clock_buffer(cell):
    return re.match(r"(BUF|INV|HB)", cell) is not None


def is_gate(cell):
    return cell.startswith("ICG")


def is_flop(cell):
    return re.match(r"(SDF|DFF|DHL|DLL)", cell) is not None


def is_sram(cell):
    return cell.startswith("fakeram")


def is_physical(cell):
    return re.match(r"(FILLER|DECAP|TAPCELL)", cell) is not None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def base_name(name):
    return name.split("$")[0]


class ClockTree:
    """Clock net from the clock port through buffers and gates to its sinks."""

    def __init__(self, path, clock="clk"):
        module = next(iter(read_netlists([path]).values()))
        self.cells = {}
        loads = defaultdict(list)
        outputs = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            for pin, items in pins.items():
                for bit in expression_bits(items, module):
                    loads[bit].append((name, pin))
                if (is_clock_buffer(cell) and pin == "Y") or (is_gate(cell) and pin == "GCLK"):
                    outputs[name] = expression_bits(items, module)[0]
        self.buffers = {}
        self.gates = {}
        self.sinks = {}
        self.stray = []
        self.trace(clock, None, None, loads, outputs)

    def trace(self, net, parent, gate, loads, outputs):
        for name, pin in loads[net]:
            cell = self.cells[name]
            if is_clock_buffer(cell) and pin == "A":
                self.buffers[name] = (parent, gate)
                self.trace(outputs[name], name, gate, loads, outputs)
            elif is_gate(cell) and pin == "CLK":
                self.gates[name] = (parent, gate)
                self.sinks[(name, pin)] = (parent, gate)
                self.trace(outputs[name], name, name, loads, outputs)
            elif (is_flop(cell) and pin == "CLK") or (is_sram(cell) and pin == "clk"):
                self.sinks[(name, pin)] = (parent, gate)
            elif not (is_clock_buffer(cell) and pin == "Y") and not (is_gate(cell) and pin == "GCLK"):
                self.stray.append((name, pin))

    def sink_shares(self, group_of, capacitance):
        """Share of every clock buffer's power by group, weighted by sink pin capacitance."""
        below = defaultdict(lambda: defaultdict(float))
        for (name, pin), (parent, _) in self.sinks.items():
            weight = capacitance(self.cells[name], pin)
            node = parent
            while node in self.buffers:
                below[node][group_of(name)] += weight
                node = self.buffers[node][0]
        shares = {}
        for buffer, weights in below.items():
            total = sum(weights.values())
            shares[buffer] = {group: weight / total for group, weight in weights.items()}
        return shares


# ----------------------------------------------------------------------------
# Run inputs
# ----------------------------------------------------------------------------

def read_instances(run):
    path = Path(run) / "power" / "instances.tsv"
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise PowerError(f"{path}: unexpected header {header}")
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows[name] = (cell, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3, float(total) * 1e3)
    return rows


def read_figures(run):
    return json.loads((Path(run) / "report.json").read_text())["figures"]


def read_gate_activity(run):
    """GCLK toggle rate of every gate in the run's annotated activity."""
    path = Path(run) / "activity" / "activity.tcl"
    rates = {}
    for match in re.finditer(r'activity\((.*)\.GCLK\)" \{(\S+) (\S+)\}', path.read_text()):
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def read_counts(path):
    """Clock and gated-clock edges of every gate in the RTL run."""
    counts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "GATE":
            wrapper = ".".join(words[1].split(".")[2:-1])
            counts[wrapper] = (int(words[2]), int(words[3]))
    if not counts:
        raise PowerError(f"{path}: no GATE lines")
    return counts


def group_of_wrapper(wrapper):
    for label, pattern in GROUPS:
        if re.fullmatch(pattern, wrapper):
            return label
    raise PowerError(f"gate {wrapper} belongs to no group")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def shown(value):
    return round(value, 3) + 0.0


def ruled(lines, title):
    lines += ["", title, "-" * len(title)]


def assumptions(period_ns, frequency, voltage, flop_internal, flop_pin, flop_net, energies, measuring):
    lines = []
    ruled(lines, "Assumptions")
    lines += [
        f"clock {period_ns} ns ({frequency / 1e9:.4f} GHz), supply {voltage} V, workload run test=merge from reset to its end",
        "duty = gated clock edges / clock edges of each gate in the RTL run, reset cycles included",
        f"flop {FLOP_CELL}: CLK internal {flop_internal:.4f} fJ per cycle (rise + fall, VDD and VSS arcs summed,",
        f"  mean of the 8 states with SE = 0, clock slew {CLOCK_SLEW_PS:.0f} ps), plus CLK pin {flop_pin:.4f} fF x V^2 = {flop_net:.4f} fJ",
        "  for its leaf net; wire and buffers behind the gate are left out of the budget",
        "SRAM: Liberty clk rise + fall energy per cycle plus its clk pin capacitance x V^2",
        "gate: CLK internal closed in (1 - duty) and open in duty cycles, GCLK pulse energy (rise + fall) at the",
        "  load of its sinks, clamped to the table, in duty cycles, its CLK pin capacitance x V^2 every cycle,",
        "  and its leakage",
    ]
    lines += [f"  {cell}: {text}" for cell, text in sorted(energies.items())]
    lines += [
        "not budgeted: the enable logic, and the tree ahead of the gates, which now drives one gate pin in",
        "  place of a group's flops",
    ]
    if not measuring:
        lines.append("sinks: the flops and SRAMs that the netlist clocks from each gate")
        return lines
    lines += [
        f"gate-level duty: GCLK toggle rate in the after run's annotated activity / 2 x period, within {DUTY_TOLERANCE} of the RTL duty",
        "measured: cell power of the sign-off runs; a clock buffer is shared between groups by the sink pin",
        "  capacitance below it, and a gate's CLK pin counts as a sink of its group; the flops of a group",
        "  are those that the after netlist clocks from its gate, matched by name in the before netlist,",
        "  so the measured figure also holds any change of flop sizes between the two layouts",
        f"SRAM model power {MODEL_MW} mW is added by the power check outside the cells, at both releases",
    ]
    return lines


def budget_tables(budget_rows, labels, measured):
    """Budget by gate and by group, against the measured saving where there is one."""
    lines = []
    ruled(lines, "Budget by gate")
    level = f" {'gate-level':>10s}" if measured else ""
    lines.append(f"{'gate':44s} {'cell':20s} {'sinks':>5s} {'edges':>6s} {'duty':>7s}{level} {'saved uW':>9s} {'gate uW':>8s} {'net uW':>9s}")
    for group, wrapper, cell, count, clock_edges, gated_edges, duty, gate_level, saved, cost in budget_rows:
        level = f" {gate_level:10.4f}" if measured else ""
        lines.append(f"{wrapper:44s} {cell:20s} {count:5d} {gated_edges:6d} {duty:7.4f}{level} {saved:9.2f} {cost:8.2f} {saved - cost:9.2f}")

    if measured:
        ruled(lines, "Budget against measured, by group (mW)")
        lines.append(f"{'group':18s} {'gates':>5s} {'sinks':>5s} {'duty':>7s} {'budget':>8s} {'1.1':>8s} {'1.2':>8s} {'measured':>9s}")
    else:
        ruled(lines, "Budget by group (mW)")
        lines.append(f"{'group':18s} {'gates':>5s} {'sinks':>5s} {'duty':>7s} {'budget':>8s}")
    budget_total = 0.0
    before_total = 0.0
    after_total = 0.0
    for label in labels:
        rows = [row for row in budget_rows if row[0] == label]
        if not rows:
            continue
        sinks = sum(row[3] for row in rows)
        edges = sum(row[5] * row[3] for row in rows)
        duty = edges / (rows[0][4] * sinks)
        budget = sum(row[8] - row[9] for row in rows) / 1e3
        budget_total += budget
        line = f"{label:18s} {len(rows):5d} {sinks:5d} {duty:7.4f} {budget:8.3f}"
        if measured:
            before = sum(measured["1.1"][label][:3])
            after = sum(measured["1.2"][label][:3])
            before_total += before
            after_total += after
            line += f" {before:8.3f} {after:8.3f} {before - after:9.3f}"
        lines.append(line)
    line = f"{'total':18s} {len(budget_rows):5d} {'':5s} {'':7s} {budget_total:8.3f}"
    if measured:
        line += f" {before_total:8.3f} {after_total:8.3f} {before_total - after_total:9.3f}"
    lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True, help="RTL run log with the GATE edge counts")
    parser.add_argument("--design", default="designs/btb_bank.json")
    parser.add_argument("--liberty", required=True, help="folder of the TT Liberty files")
    parser.add_argument("--netlist", required=True, help="gated bank netlist, that of the after run if one is given")
    parser.add_argument("--before", help="sign-off folder of the ungated bank")
    parser.add_argument("--before-netlist")
    parser.add_argument("--after", help="sign-off folder of the gated bank")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    runs = [arguments.before, arguments.before_netlist, arguments.after]
    if any(runs) and not all(runs):
        parser.error("--before, --before-netlist and --after go together")

    try:
        lines = report(arguments)
    except (PowerError, OSError, KeyError, ValueError) as error:
        print(f"power_groups: FAIL, {error}")
        return 1
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def report(arguments):
    period_ns = json.loads(Path(arguments.design).read_text())["clocks"][0]["period_ns"]
    frequency = 1e9 / period_ns

    # Trees and membership
    measuring = arguments.after is not None
    after_tree = ClockTree(arguments.netlist)
    trees = [("after", after_tree)]
    if measuring:
        before_tree = ClockTree(arguments.before_netlist)
        trees.append(("before", before_tree))
    for label, tree in trees:
        if tree.stray:
            raise PowerError(f"{label} clock reaches non-clock pins {tree.stray[:4]}")
    if not after_tree.gates:
        raise PowerError(f"{arguments.netlist} has no clock gates")
    if measuring and before_tree.gates:
        raise PowerError(f"before netlist has clock gates {sorted(before_tree.gates)[:4]}")

    wrappers = {gate: gate.rsplit(".", 1)[0] for gate in after_tree.gates}
    member = {}
    loads = defaultdict(list)
    for (name, pin), (_, gate) in after_tree.sinks.items():
        if gate is not None and not is_gate(after_tree.cells[name]):
            member[base_name(name)] = group_of_wrapper(wrappers[gate])
            loads[gate].append(name)

    def group_of(name):
        if is_gate(after_tree.cells.get(name, "")) and name in wrappers:
            return group_of_wrapper(wrappers[name])
        return member.get(base_name(name), OTHER)

    # Liberty
    seq_files = sorted(Path(arguments.liberty).glob("asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib"))
    sram_files = [Path(arguments.liberty) / f"{cell}.lib" for cell in sorted({cell for cell in after_tree.cells.values() if is_sram(cell)})]
    wanted = {cell for _, tree in trees for cell in tree.cells.values()
              if is_flop(cell) or is_gate(cell) or is_sram(cell)}
    wanted.add(FLOP_CELL)
    library = {}
    voltage = None
    for path in seq_files + sram_files:
        cells, rail = read_cells(path, wanted)
        library.update(cells)
        if "SEQ_RVT" in path.name:
            voltage = rail
    missing = sorted(wanted - set(library))
    if missing:
        raise PowerError(f"no Liberty for {missing[:4]}")

    def capacitance(cell, pin):
        return pin_capacitance(library[cell], pin)

    flop = library[FLOP_CELL]
    flop_pin = pin_capacitance(flop, "CLK")
    flop_states = [{"D": d, "SE": False, "SI": si, "QN": qn} for d in (False, True) for si in (False, True) for qn in (False, True)]
    flop_internal = sum(pin_energy(flop.find("pin", "CLK")[0], state, CLOCK_SLEW_PS) for state in flop_states) / len(flop_states)
    flop_net = flop_pin * voltage * voltage
    flop_energy = flop_internal + flop_net

    # Budget by gate
    counts = read_counts(arguments.counts)
    activity = read_gate_activity(arguments.after) if measuring else {}
    extra = sorted(set(counts) - set(wrappers.values()))
    if extra:
        raise PowerError(f"gates of the RTL run missing from the netlist: {extra[:4]}")
    budget_rows = []
    labels = [label for label, _ in GROUPS]
    energies = {}
    for gate in sorted(after_tree.gates, key=lambda name: (labels.index(group_of(name)), natural(name))):
        wrapper = wrappers[gate]
        if wrapper not in counts:
            raise PowerError(f"RTL run has no count for gate {wrapper}")
        clock_edges, gated_edges = counts[wrapper]
        duty = gated_edges / clock_edges
        gate_level = None
        if measuring:
            if gate not in activity:
                raise PowerError(f"after run has no GCLK activity for {gate}")
            gate_level = activity[gate] / 2 * period_ns * 1e-9
            if abs(gate_level - duty) > DUTY_TOLERANCE:
                raise PowerError(f"{wrapper}: duty {duty:.4f} in the RTL run, {gate_level:.4f} in the after run")
        cell = library[after_tree.cells[gate]]
        sinks = loads[gate]
        srams = [name for name in sinks if is_sram(after_tree.cells[name])]
        if srams:
            # The SRAM Liberty counts in pF, pJ and ns
            sram = library[after_tree.cells[srams[0]]]
            count = len(srams)
            load = count * pin_capacitance(sram, "clk") * 1e3
            sram_energy = pin_energy(sram.find("pin", "clk")[0], {}, CLOCK_SLEW_PS / 1e3) * 1e3
            energy = count * sram_energy + load * voltage * voltage
            energies[after_tree.cells[srams[0]]] = f"clk {sram_energy / 1e3:.3f} pJ per cycle, pin {load:.1f} fF"
        else:
            count = len(sinks)
            load = count * flop_pin
            energy = count * flop_energy
        clock_pin = cell.find("pin", "CLK")[0]
        gclk = cell.find("pin", "GCLK")[0]
        closed = pin_energy(clock_pin, {"ENA": False, "SE": False, "GCLK": False}, CLOCK_SLEW_PS)
        opened = pin_energy(clock_pin, {"ENA": True, "SE": False, "GCLK": False}, CLOCK_SLEW_PS)
        pulse = pin_energy(gclk, {"ENA": True, "SE": False}, CLOCK_SLEW_PS, load, related="CLK")
        upstream = pin_capacitance(cell, "CLK") * voltage * voltage
        leakage_uw = cell_leakage(cell) * 1e-6
        energies[after_tree.cells[gate]] = (f"CLK {closed:.3f} fJ closed, {opened:.3f} fJ open, pin {pin_capacitance(cell, 'CLK'):.3f} fF, "
                                            f"leakage {leakage_uw * 1e3:.2f} nW")
        saved_uw = energy * (1 - duty) * frequency * 1e-9
        cost_uw = ((1 - duty) * closed + duty * (opened + pulse) + upstream) * frequency * 1e-9 + leakage_uw
        budget_rows.append((group_of(gate), wrapper, after_tree.cells[gate], count, clock_edges, gated_edges,
                            duty, gate_level, saved_uw, cost_uw))

    lines = [f"power_groups.py: counts {arguments.counts}; design {arguments.design}; liberty {arguments.liberty}; netlist {arguments.netlist}"
             + (f"; before {arguments.before} with {arguments.before_netlist}; after {arguments.after}" if measuring else "")]
    lines += assumptions(period_ns, frequency, voltage, flop_internal, flop_pin, flop_net, energies, measuring)
    if not measuring:
        lines += budget_tables(budget_rows, labels, None)
        return lines

    # Measured by group and part
    measured = {}
    parts = {}
    for label, run, tree in (("1.1", arguments.before, before_tree), ("1.2", arguments.after, after_tree)):
        rows = read_instances(run)
        figures = read_figures(run)
        logic = {name: row[0] for name, row in rows.items() if not is_physical(row[0])}
        placed = {name: cell for name, cell in tree.cells.items() if not is_physical(cell)}
        if logic != placed:
            differ = sorted(set(logic.items()) ^ set(placed.items()))
            raise PowerError(f"{label}: netlist and instances.tsv differ in {len(differ)} cells, first {differ[:2]}")
        shares = tree.sink_shares(group_of, capacitance)
        by_group = defaultdict(lambda: [0.0, 0.0, 0.0, 0, 0])
        by_part = defaultdict(float)
        for name, (cell, internal, switching, leakage, total) in rows.items():
            if is_sram(cell):
                by_part["SRAM clock and access (Liberty)"] += internal + switching
                by_part["SRAM leakage (Liberty)"] += leakage
                by_group[group_of(name)][0] += total
                by_group[group_of(name)][3] += 1
            elif is_flop(cell):
                by_part["flops"] += total
                by_group[group_of(name)][0] += total
                by_group[group_of(name)][3] += 1
            elif name in tree.buffers:
                by_part["clock buffers"] += total
                for group, share in shares[name].items():
                    by_group[group][1] += total * share
            elif is_gate(cell):
                by_part["clock gates"] += total
                by_group[group_of(name)][2] += total
                by_group[group_of(name)][4] += 1
            else:
                by_part["combinational"] += total
        cells_mw = sum(row[4] for row in rows.values())
        unattributed = figures["power_mw"] - MODEL_MW - sum(by_part.values())
        if abs(cells_mw + MODEL_MW - figures["power_mw"]) > TOLERANCE_MW:
            raise PowerError(f"{label}: cells {cells_mw:.3f} mW and model {MODEL_MW} mW miss the reported {figures['power_mw']:.3f} mW")
        by_part["SRAM model (fixed)"] = MODEL_MW
        by_part["unattributed"] = unattributed
        measured[label] = by_group
        parts[label] = (by_part, figures, len(tree.buffers))

    lines += budget_tables(budget_rows, labels, measured)

    ruled(lines, "Measured by group (mW)")
    lines.append(f"{'group':18s} {'release':7s} {'sinks':>5s} {'sink mW':>8s} {'clock':>7s} {'gates':>7s} {'total':>7s}")
    for label in labels + [OTHER]:
        for release in ("1.1", "1.2"):
            sinks, clock, gates, count, _ = measured[release][label]
            name = label if release == "1.1" else ""
            lines.append(f"{name:18s} {release:7s} {count:5d} {sinks:8.3f} {clock:7.3f} {gates:7.3f} {sinks + clock + gates:7.3f}")

    ruled(lines, "Power by part (mW)")
    order = ["SRAM model (fixed)", "SRAM clock and access (Liberty)", "SRAM leakage (Liberty)", "flops",
             "clock buffers", "clock gates", "combinational", "unattributed"]
    lines.append(f"{'part':32s} {'1.1':>8s} {'1.2':>8s} {'change':>8s}")
    for part in order:
        before, after = parts["1.1"][0][part], parts["1.2"][0][part]
        lines.append(f"{part:32s} {shown(before):8.3f} {shown(after):8.3f} {shown(after - before):8.3f}")
    before, after = parts["1.1"][1]["power_mw"], parts["1.2"][1]["power_mw"]
    lines.append(f"{'total (sign-off power_mw)':32s} {before:8.3f} {after:8.3f} {after - before:8.3f}")
    lines.append(f"clock buffers traced: {parts['1.1'][2]} at 1.1, {parts['1.2'][2]} at 1.2")

    ruled(lines, "Sign-off's own split (mW)")
    lines.append(f"{'figure':24s} {'1.1':>8s} {'1.2':>8s}")
    for figure in ("macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "power_mw"):
        lines.append(f"{figure:24s} {parts['1.1'][1][figure]:8.3f} {parts['1.2'][1][figure]:8.3f}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
