#!/usr/bin/env python3
# ============================================================================
# queue_push_only.py
# Update queue copy whose entry gates open on a push alone
# ============================================================================

import sys
from pathlib import Path

# Without the pop term an entry keeps its command when the queue shifts, so
# a finished update is applied again and the one behind it is lost.
GATED = "assign entry_load[index] = (push && (write_index == 3'(index))) || pop;"
PUSH_ONLY = "assign entry_load[index] = push && (write_index == 3'(index));"


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    if text.count(GATED) != 1:
        raise SystemExit(f"{source}: the entry gate enable is not written as expected")
    target.write_text(text.replace(GATED, PUSH_ONLY))
    print(f"{target}: entry gates enabled on a push alone")


if __name__ == "__main__":
    main()
