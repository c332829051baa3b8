#!/usr/bin/env python3
# ============================================================================
# changed_gate.py
# Netlist copy with one gate's function changed
# ============================================================================

import re
import sys
from pathlib import Path

# The gate that drives the named output becomes its complement, a cell of
# the same pins and threshold flavor. The output then differs in every
# reachable state, so a proof of the copy must fail.
COMPLEMENTS = [
    (r"INVx\w+", "BUFx2"),
    (r"BUFx\w+", "INVx1"),
    (r"HB\dx\w+", "INVx1"),
    (r"NAND2x\w+", "AND2x2"),
    (r"AND2x\w+", "NAND2x1"),
    (r"NOR2x\w+", "OR2x2"),
    (r"OR2x\w+", "NOR2x1"),
]


def complement(cell):
    match = re.fullmatch(r"(\w+?)(_ASAP7_75t_\w+)", cell)
    if match is None:
        return None
    function, flavor = match.groups()
    for pattern, replacement in COMPLEMENTS:
        if re.fullmatch(pattern, function):
            return replacement + flavor
    return None


def main():
    source, target, port = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    text = source.read_text()

    # Instances are written one pin a line or all on a few lines, so the
    # search runs over whole statements.
    for statement in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\(([^;]*?)\);", text, re.M | re.S):
        cell, name, pins = statement.groups()
        if not re.search(r"\.Y\(\s*" + re.escape(port) + r"\s*\)", pins):
            continue
        changed = complement(cell)
        if changed is None:
            raise SystemExit(f"{name} drives {port}, and {cell} has no complement in the table")
        start = statement.start(1)
        target.write_text(text[:start] + changed + text[start + len(cell) :])
        print(f"{name} drives {port}: {cell} changed to {changed}")
        return

    raise SystemExit(f"no gate drives {port} in {source}")


if __name__ == "__main__":
    main()
