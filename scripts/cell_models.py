#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Kit cell models for every threshold flavor
# ============================================================================

import re
import sys
from pathlib import Path

# The kit models only the RVT cells (suffix _R). The LVT and SLVT cells have
# the same functions, so each model module is written again under their
# suffixes. The primitives are defined once, in the RVT files.
FLAVORS = ("L", "SL")


def modules(text):
    return re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule\b", text, re.S | re.M)


def main():
    model_dir, out_dir = Path(sys.argv[1]), Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    count = 0
    for model in sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v")):
        blocks = modules(model.read_text())
        for flavor in FLAVORS:
            renamed = [re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + flavor, block, count=1) for block in blocks]
            target = out_dir / model.name.replace("_RVT_", f"_{flavor}VT_")
            cells = ["`timescale 1ns/10ps\n`celldefine\n" + block + "\n`endcelldefine" for block in renamed]
            target.write_text("\n\n".join(cells) + "\n")
        count += len(blocks)
    print(f"{count} cell models written for flavors {', '.join(FLAVORS)}")


if __name__ == "__main__":
    main()
