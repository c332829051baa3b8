#!/usr/bin/env python3
# ============================================================================
# budget_files.py
# Writes the bank budgets from their table
# ============================================================================

import argparse
import csv
import fnmatch
import sys
from pathlib import Path

TABLE = Path("constraints/btb_bank/budgets.csv")
SDC = Path("constraints/btb_bank/ports.sdc")
CONFIG = Path("signoff/btb_bank.toml")
DOCUMENT = Path("doc/integration.rst")
PERIOD_PS = 952

BEGIN = f"Written by scripts/budget_files.py from {TABLE}"
END = "End of the generated budgets"


def read_table(table):
    lines = [line for line in table.read_text().splitlines() if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    for row in rows:
        if row["direction"] not in ("in", "out") or row["unit"] not in ("ps", "pct"):
            sys.exit(f"{table}: bad direction or unit for {row['ports']}")
        if row["direction"] == "in" and not row["transition_ps"]:
            sys.exit(f"{table}: input {row['ports']} has no transition")
        row["group"] = row["ports"].rstrip("*")
    return rows


def ordered(rows, narrow_first):
    """Places a row whose pattern also matches another's ports on the side
    where that other one binds: first for the configuration, last for SDC."""
    result = []
    for row in rows:
        position = len(result)
        for index, other in enumerate(result):
            if narrow_first and fnmatch.fnmatchcase(row["group"], other["ports"]):
                position = index
                break
            if not narrow_first and fnmatch.fnmatchcase(other["group"], row["ports"]):
                position = index
                break
        result.insert(position, row)
    return result


def figure(row):
    if row["unit"] == "pct":
        return f"[expr {{{float(row['max']) / 100:.3f} * $clk_period}}]"
    return row["max"]


# ----------------------------------------------------------------------------
# Bank constraints
# ----------------------------------------------------------------------------

def sdc_lines(rows):
    rows = ordered(rows, narrow_first=False)
    lines = [f"# {BEGIN}", ""]
    lines.append("# Input edges of the layout constraints")
    lines.append('if {$input_edges eq "budget"} {')
    for row in rows:
        if row["direction"] == "in":
            lines.append(f"  set_input_transition -max {row['transition_ps']:<3} [get_ports {{{row['ports']}}}]")
    lines.append("}")
    lines.append("")
    lines.append("set core [at_mean_arrival clk]")
    for row in rows:
        if row["heading"]:
            lines += ["", f"# {row['heading']}"]
        command = "set_input_delay " if row["direction"] == "in" else "set_output_delay"
        lines.append(f"{command} {{*}}$core -max {figure(row):<4} [get_ports {{{row['ports']}}}]")
        lines.append(f"{command} {{*}}$core -min {row['min']:<4} [get_ports {{{row['ports']}}}]")
    lines += ["", f"# {END}"]
    return lines


# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------

def config_lines(rows):
    lines = [f"# {BEGIN}"]
    for row in ordered(rows, narrow_first=True):
        key = ("input_" if row["direction"] == "in" else "output_") + ("ns" if row["unit"] == "ps" else "pct")
        if row["unit"] == "ps":
            value = f"[{float(row['min']) / 1000:.3f}, {float(row['max']) / 1000:.3f}]"
        else:
            value = f"[{float(row['min']):.1f}, {float(row['max']):.1f}]"
        lines += ["", "[[timing.port]]", f'{"name":<9} = "{row["ports"]}"', f"{key:<9} = {value}"]
    lines += ["", f"# {END}"]
    return lines


# ----------------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------------

def document_lines(rows):
    cells = [("Ports", "Direction", "Outside", "Edge")]
    for row in rows:
        if row["unit"] == "pct":
            outside = f"{row['max']}% of the period ({round(float(row['max']) * PERIOD_PS / 100)} ps in func)"
        else:
            outside = f"{row['max']} ps"
        edge = f"{row['transition_ps']} ps" if row["transition_ps"] else ""
        cells.append((f"``{row['group']}``", row["direction"], outside, edge))
    widths = [max(len(cell[column]) for cell in cells) + 2 for column in range(4)]
    rule = "  ".join("=" * width for width in widths)

    def line(cell):
        return "  ".join(text.ljust(width) for text, width in zip(cell, widths)).rstrip()

    lines = [f".. {BEGIN}", "", rule, line(cells[0]), rule]
    lines += [line(cell) for cell in cells[1:]]
    lines += [rule, "", f".. {END}"]
    return lines


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

def replaced(path, lines):
    text = path.read_text().splitlines()
    starts = [index for index, line in enumerate(text) if line.endswith(BEGIN)]
    ends = [index for index, line in enumerate(text) if line.endswith(END)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"{path}: expected one generated region")
    return "\n".join(text[:starts[0]] + lines + text[ends[0] + 1:]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="SUMMARY",
                        help="compare the files with the table and write a verdict")
    parser.add_argument("--table", type=Path, default=TABLE)
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    outputs = {SDC: sdc_lines(rows), CONFIG: config_lines(rows), DOCUMENT: document_lines(rows)}
    stale = []
    for path, lines in outputs.items():
        text = replaced(path, lines)
        if text == path.read_text():
            continue
        stale.append(str(path))
        if not arguments.check:
            if arguments.table != TABLE:
                sys.exit(f"only {TABLE} is written into the files")
            path.write_text(text)
            print(f"rewrote {path}")

    if arguments.check:
        if stale:
            verdict = f"FAIL  {'budgets/files':<24} not written from {arguments.table}: {', '.join(stale)}"
        else:
            verdict = f"PASS  {'budgets/files':<24} {len(rows)} groups of {arguments.table} stand in {SDC}, {CONFIG} and {DOCUMENT}"
        print(verdict)
        Path(arguments.check).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.check).write_text(f"# written by scripts/budget_files.py\n{verdict}\n")
        sys.exit(1 if stale else 0)


if __name__ == "__main__":
    main()
