#!/usr/bin/env python3
# ============================================================================
# tall_outline.py
# Writes a top DEF with a stretched outline
# ============================================================================
"""Copy a placed top DEF with its outline made 1.3 times taller, so that
the aspect-ratio item of the layout check must fail on it.

    tests/cases/tall_outline.py build/stonefish_btb/place.def OUT.def
"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
x0, y0, x1, y1 = map(int, match.groups())
text = text.replace(match.group(0), f"DIEAREA ( {x0} {y0} ) ( {x1} {int(y1 * 1.3)} )", 1)
open(target, "w").write(text)
