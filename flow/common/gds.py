# GDS merge of a routed DEF

import fnmatch
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.abspath(path) for path in lefs.split()]
libraries = [os.path.abspath(path) for path in gds.split()]
allowed_empty = empty.split() if "empty" in globals() else []

# Read the DEF with the platform's layer map, and every LEF by its full path
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()
print(f"gds: read {top.name}, {top.child_instances()} instances")

# Empty every cell but the top and the vias, so the layouts below replace the LEF views
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Prefix the DEF's via cells with the design's name. Each level's DEF generates its own vias,
# and two levels can give different vias one name, so a block merged below would take the top's.
for cell in layout.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = f"{top.name}_{cell.name}"

# Read the cell and block layouts into the same cells. A cell that is already drawn is kept,
# because a hardened block's GDS carries its own copy of the standard cells.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in libraries:
    print(f"gds: merging {path}")
    layout.read(path, merge)

# Drop the library cells that the design does not use, so the GDS has one top cell
used = set(top.called_cells()) | {top.cell_index()}
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
layout.delete_cells(unused)
print(f"gds: {len(unused)} unused library cells dropped")

# Fail on a cell left without a layout, unless its name is allowed empty
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
            missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Copy the top's pin shapes to the drawn metal of their layer. The DEF reader puts pins on the
# pin datatype alone, so a wire of the next level that ends on a pin would otherwise stop short.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    pin_layer = layout.layer(info)
    metal_layer = layout.layer(info.layer, 0)
    for shape in top.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(metal_layer).insert(shape)
            copied += 1
print(f"gds: {copied} pin shapes copied to drawn metal")

layout.write(out)
print(f"gds: wrote {out}")
