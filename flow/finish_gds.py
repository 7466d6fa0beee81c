# Stream the final layout with the kit's cell layouts

import re
import sys

import klayout.db as db


def read_list(path):
    entries = {"def": [], "gds": [], "lef": [], "lyt": [], "allow_empty": [], "out": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] not in entries or len(words) != 2:
                sys.exit(f"stream: line not understood in {path}: {line.strip()}")
            entries[words[0]].append(words[1])
    for key in ("def", "lyt", "allow_empty", "out"):
        if len(entries[key]) != 1:
            sys.exit(f"stream: {path} needs exactly one '{key}' line")
    return entries


entries = read_list(sys.argv[1])

# Take the top cell's name from the DEF's DESIGN statement
top_name = None
with open(entries["def"][0]) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["DESIGN"] and len(words) >= 2:
            top_name = words[1]
            break
if top_name is None:
    sys.exit(f"stream: no DESIGN statement in {entries['def'][0]}")

# Read the DEF with the technology's layer map and the LEF files named here,
# not those of the technology file, whose paths count from the DEF's folder.
# Cells come in empty, to be filled from the kit's GDS below. Placement
# blockages and regions stay out, as they have no layer of the kit.
technology = db.Technology()
technology.load(entries["lyt"][0])
options = technology.load_layout_options
options.lefdef_config.lef_files = entries["lef"]
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = db.Layout()
layout.read(entries["def"][0], options)
print(f"stream: read {entries['def'][0]}, {layout.cells()} cells")

# Fill the cells from the kit's layouts
for path in entries["gds"]:
    layout.read(path)
    print(f"stream: merged {path}")

# Keep the design's own tree alone
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in the layout")
for cell in [cell for cell in layout.top_cells() if cell.name != top_name]:
    layout.prune_cell(cell.cell_index(), -1)

# Every cell must have a layout, unless its name is allowed to be empty
allowed = re.compile(entries["allow_empty"][0])
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout, as is allowed")
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")

layout.write(entries["out"][0])
print(f"stream: wrote {entries['out'][0]}, {len(top.called_cells())} cells under {top_name}")
