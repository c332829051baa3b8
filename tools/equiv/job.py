#!/usr/bin/env python3
# ============================================================================
# job.py
# Netlist copy and job file of one equivalence run
# ============================================================================

import argparse
import re
import shutil
from pathlib import Path


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

# The checker compares every output of the candidate, and the stitched scan
# outputs have no counterpart in the RTL. Each named output is turned into a
# plain wire of the top module, so that its drivers stay as they are.
def remove_outputs(source, target, top, ports):
    text = source.read_text()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit(f"no module {top} in {source}")
    body_end = text.index("endmodule", header.end())
    head = text[: header.start(1)]
    port_list = header.group(1)
    body = text[header.end(1) : body_end]

    for port in ports:
        names = [name.strip() for name in port_list.split(",")]
        if port not in names:
            raise SystemExit(f"{source} has no port {port}")
        port_list = ", ".join(name for name in names if name != port)
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\])?)\s*" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: match.group(1) + "wire" + match.group(2) + " " + port + ";", body, count=1)
        if count != 1:
            raise SystemExit(f"{source} declares no output {port}")

    target.write_text(head + port_list + body + text[body_end:])


# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

# An x of the reference (an array read past its end, say) is free in the
# netlist, so the netlist may give any value there and the x is taken as a
# don't-care. Every other reference keeps its x as a value to be matched.
def golden_x(findings):
    kinds = {"x", "undriven", "full_case", "parallel_case"}
    for line in findings.read_text().splitlines():
        if line.split(" ", 1)[0] in kinds:
            return "dont_care"
    return "free"


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def write_job(path, arguments, candidate):
    boxes = "in/ref.v.boxes"
    lines = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes}']",
        "  - [" + ", ".join(f"'{name}'" for name in candidate + [boxes]) + "]",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.liberty)}",
        "mode: replace",
        f"golden_x: {golden_x(arguments.findings)}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]

    # A candidate in generic gates (the RTL before mapping, or the SRAM
    # models beside a netlist) holds the checker's own one-bit cells.
    if arguments.generic:
        lines.append("fine_cells: both")

    # Against a reference without clock gates, each library gate of the
    # candidate has to be proved as the load enable of the flops it clocks.
    if arguments.gates_as_enables:
        lines.append("clock_gates: as_enables")

    # Synthesis takes every register to start from the reset, so the
    # comparison starts from the reset as well.
    if arguments.reset:
        resets = ", ".join(f"{name}: 0" for name in arguments.reset)
        lines += ["reset: {" + resets + "}", f"reset_cycles: {arguments.reset_cycles}"]

    # With more than one clock the guard against pulses must be off. Glitches
    # and crossings are then not looked at here, and are left to sign-off.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")

    constants = ", ".join(f"{name}: 0" for name in arguments.hold)
    lines.append("constants: {" + constants + "}")
    if arguments.stages:
        lines.append(f"hints: {quoted(['in/stages'])}")
    lines += [
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
    ]
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, required=True)
    parser.add_argument("--reference", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--extra", type=Path, nargs="*", default=[])
    parser.add_argument("--stages", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--findings", type=Path, required=True)
    parser.add_argument("--reset", nargs="*", default=[])
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--remove", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--generic", action="store_true")
    parser.add_argument("--gates-as-enables", action="store_true")
    arguments = parser.parse_args()

    inputs = arguments.run / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(arguments.reference, inputs / "ref.v")
    shutil.copyfile(str(arguments.reference) + ".boxes", inputs / "ref.v.boxes")
    remove_outputs(arguments.netlist, inputs / "net.v", arguments.top, arguments.remove)

    # Modules that the netlist instantiates, such as SRAM models
    candidate = ["in/net.v"]
    for extra in arguments.extra:
        shutil.copyfile(extra, inputs / extra.name)
        candidate.append(f"in/{extra.name}")

    stages = inputs / "stages"
    if stages.exists():
        shutil.rmtree(stages)
    if arguments.stages:
        shutil.copytree(arguments.stages, stages)

    write_job(arguments.run / "job.yaml", arguments, candidate)


if __name__ == "__main__":
    main()
