#!/usr/bin/env python3
# ============================================================================
# budget_table.py
# Committed bank budget table, written from the run
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

LABEL = "budgets/table"
GENERATOR = "# Written by make budget-table"
RUN_HEADER = re.compile(r"^# Written by scripts/port_budgets\.tcl from (.+)$")
RULE = "# " + "=" * 76


def read_run(table):
    if not table.is_file():
        return f"missing run table {table}", None, None
    lines = table.read_text().splitlines()
    match = RUN_HEADER.match(lines[0]) if lines else None
    if not match:
        return f"{table} was not written by scripts/port_budgets.tcl", None, None
    return None, match.group(1), lines[1:]


# The run names its inputs as make gave them, which is an absolute path when
# BUILD is one. The committed copy names them inside the repository.
def build_files(inputs, build):
    prefixes = (build.rstrip("/") + "/", "build/")
    files = {}
    for name in re.split(r",\s*|\s+and\s+", inputs):
        prefix = next((prefix for prefix in prefixes if name.startswith(prefix)), None)
        if prefix is None:
            sys.exit(f"run input {name} lies outside the build folder {build}")
        files["build/" + name[len(prefix):]] = Path(build) / name[len(prefix):]
    return files


def write(run, build, output):
    error, inputs, body = read_run(run)
    if error:
        sys.exit(error)
    files = build_files(inputs, build)
    newer = [str(path) for path in files.values()
             if path.is_file() and path.stat().st_mtime > run.stat().st_mtime]
    if newer:
        sys.exit(f"{run} is older than {', '.join(newer)}; run make checks-budgets first")
    commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True,
                            text=True).stdout.strip()
    names = list(files)
    header = (f"{GENERATOR} at commit {commit} from the table that scripts/port_budgets.tcl "
              f"wrote from {', '.join(names[:-1])} and {names[-1]}")
    banner = [RULE, f"# {output.name}", "# Bank port budgets and input edges of the routed top", RULE]
    output.write_text("\n".join(banner + [header] + body) + "\n")
    print(f"wrote {output} from {run}")


# Only the body is compared, because the header names the commit.
def check(run, committed, summary):
    error, _, body = read_run(run)
    if error:
        verdict = f"FAIL  {LABEL:<24} {error}"
    elif not committed.is_file():
        verdict = f"FAIL  {LABEL:<24} missing {committed}"
    else:
        lines = committed.read_text().splitlines()
        start = lines.index(RULE, 1) + 1 if lines and lines[0] == RULE and RULE in lines[1:] else 0
        lines = lines[start:]
        if not lines or not lines[0].startswith(GENERATOR):
            verdict = f"FAIL  {LABEL:<24} {committed} was not written by make budget-table"
        else:
            kept = lines[1:]
            changed = [index for index in range(max(len(kept), len(body)))
                       if index >= len(kept) or index >= len(body) or kept[index] != body[index]]
            if changed:
                first = changed[0]
                words = (kept[first] if first < len(kept) else body[first]).split()
                name = words[0] if words and words[0] != "#" else "a comment"
                verdict = (f"FAIL  {LABEL:<24} {committed} differs from {run} in {len(changed)} of "
                           f"{len(body)} lines, first at line {start + first + 2} ({name}); "
                           f"make budget-table rewrites it")
            else:
                verdict = f"PASS  {LABEL:<24} {committed} equals {run} in all {len(body)} lines below its header"
    print(verdict)
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text(f"# written by scripts/budget_table.py\n{verdict}\n")
    return verdict.startswith("PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="table of the func session at SS")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", type=Path, metavar="TABLE")
    action.add_argument("--check", type=Path, metavar="TABLE")
    parser.add_argument("--build", default="build")
    parser.add_argument("--summary", type=Path)
    arguments = parser.parse_args()

    if arguments.write:
        write(arguments.run, arguments.build, arguments.write)
        return
    if not arguments.summary:
        sys.exit("--check needs --summary")
    sys.exit(0 if check(arguments.run, arguments.check, arguments.summary) else 1)


if __name__ == "__main__":
    main()
