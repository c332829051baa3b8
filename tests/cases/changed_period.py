#!/usr/bin/env python3
# ============================================================================
# changed_period.py
# SDC copy with one clock period lengthened
# ============================================================================

import re
import sys
from pathlib import Path


def main():
    source, target, clock, extra = sys.argv[1], Path(sys.argv[2]), sys.argv[3], float(sys.argv[4])
    pattern = re.compile(r"^(create_clock -name " + re.escape(clock) + r" -period )(\S+)(.*)$")
    lines = []
    changed = 0
    for line in Path(source).read_text().splitlines():
        match = pattern.match(line)
        if match:
            period = float(match.group(2)) + extra
            line = f"{match.group(1)}{period:.3f}{match.group(3)}"
            changed += 1
        lines.append(line)
    if changed != 1:
        sys.exit(f"{source}: {changed} periods of {clock}, expected 1")
    target.write_text("\n".join(lines) + "\n")
    print(f"{target}: period of {clock} {extra:+.1f} ps")


if __name__ == "__main__":
    main()
