import os
from pathlib import Path

import klayout.db

from check_common import Check, def_sections, lef_layers

LAYER_NAMES = ("TopMetal2", "TopVia2")

check = Check("check_no_topmetal2")
layout_def = check.input_file("CHECK_DEF", "layout DEF")
layer_map = check.input_file("CHECK_LAYER_MAP", "kit layer map")
tech_lef = check.input_file("CHECK_TECH_LEF", "technology LEF")

# GDS layer numbers from the kit's map
gds_layers = {}
for line in layer_map.read_text().splitlines():
    fields = line.split()
    if len(fields) < 4 or fields[0].startswith("#"):
        continue
    name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
    if name in LAYER_NAMES and fields[2].isdigit():
        gds_layers[int(fields[2])] = name
if set(gds_layers.values()) != set(LAYER_NAMES):
    check.give_up(f"{layer_map.name} gives no GDS layer for {' or '.join(LAYER_NAMES)}")
print("GDS layers: " + ", ".join(f"{name} {number}" for number, name in sorted(gds_layers.items())), flush=True)

# vias that land on TopMetal2
_, lef_vias = lef_layers(tech_lef)
top_vias = {name for name, via in lef_vias.items() if set(via["layers"]) & set(LAYER_NAMES)}
found = {}
for section, tokens in def_sections(layout_def, ("VIAS", "PINS", "SPECIALNETS", "NETS")):
    if section == "UNITS":
        continue
    if section == "VIAS" and set(tokens) & set(LAYER_NAMES):
        top_vias.add(tokens[1])
        continue
    hits = [token for token in tokens if token in LAYER_NAMES or token in top_vias]
    if hits:
        found.setdefault(section, []).append(tokens[1])
def_count = sum(len(names) for names in found.values())
for section, names in found.items():
    check.miss(f"{layout_def.name} {section}: {len(names)} with a TopMetal2 shape or via, first {' '.join(names[:5])}")
check.figure("topmetal2_def_objects", def_count)

gds = os.environ.get("CHECK_GDS", "")
if not gds or not Path(gds).is_file():
    check.give_up(f"no GDS of the block: {gds or 'CHECK_GDS is not set'} (the DEF part found {def_count} objects)")
layout = klayout.db.Layout()
layout.read(gds)
shape_count = 0
tops = layout.top_cells()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer not in gds_layers:
        continue
    cells = set()
    shapes = 0
    for top in tops:
        iterator = top.begin_shapes_rec(layer_index)
        while not iterator.at_end():
            shapes += 1
            cells.add(layout.cell(iterator.cell_index()).name)
            iterator.next()
    if shapes:
        shape_count += shapes
        check.miss(f"{Path(gds).name}: {shapes} shapes on {gds_layers[info.layer]} ({info.layer}/{info.datatype}), "
                   f"in {' '.join(sorted(cells)[:5])}")
check.figure("topmetal2_gds_shapes", shape_count)
check.finish(f"{def_count} DEF objects and {shape_count} GDS shapes on {'/'.join(LAYER_NAMES)}, "
             f"{layout_def.name} and {Path(gds).name} (top cell {' '.join(top.name for top in tops)})")
