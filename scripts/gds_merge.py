# ============================================================================
# gds_merge.py
# Stream a routed DEF to GDS with cell layouts merged
# ============================================================================
#
# Run as: klayout -zz -r scripts/gds_merge.py -rd def=DEF -rd out=GDS
#   -rd top=NAME -rd lyt=TECH.lyt -rd lefs="A.lef B.lef" -rd gds="C.gds D.gds"
#   [-rd empty="pattern pattern"]
#
# Every cell that the DEF places must find a layout in one of the GDS
# files, except masters that match an 'empty' pattern, which stay as empty
# cells of their name (the kit's SRAM abstracts ship no layout).

import fnmatch
import re

import pya

settings = {name: globals().get(name, "") for name in
            ("def", "out", "top", "lyt", "lefs", "gds", "empty")}
for key in ("def", "out", "top", "lyt"):
    if not settings[key]:
        raise RuntimeError(f"gds_merge: missing -rd {key}")

# Technology and LEF/DEF reader
technology = pya.Technology()
technology.load(settings["lyt"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = settings["lefs"].split()
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.top_cell()
if top.name != settings["top"]:
    raise RuntimeError(f"gds_merge: DEF top cell is {top.name}, expected {settings['top']}")

# Placed masters, the LEF macros among the top's children (vias aside)
macros = set()
for path in settings["lefs"].split():
    with open(path) as stream:
        macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.MULTILINE))
placed = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name in macros:
        placed.add(name)

# Cell layouts, read over the abstracts of the same name
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
found = set()
for path in settings["gds"].split():
    names = set()
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        names.add(cell.name)
    layout.read(path, gds_options)
    found |= placed & names

# Masters without a layout
empty_patterns = settings["empty"].split()
missing = []
for name in sorted(placed - found):
    if any(fnmatch.fnmatch(name, pattern) for pattern in empty_patterns):
        layout.cell(name).clear()
        print(f"gds_merge: {name} left empty")
    else:
        missing.append(name)
if missing:
    raise RuntimeError(f"gds_merge: no layout for {len(missing)} masters: {' '.join(missing[:10])}")

# Drop unused cells and write
top = layout.cell(settings["top"])
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)
layout.write(settings["out"])
print(f"gds_merge: wrote {settings['out']}, {len(found)} placed masters with a layout")
