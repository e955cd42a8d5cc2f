import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge the routed DEF with the cells' and macros' GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt, read where it lies")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# the reader counts the technology's relative paths from the DEF's folder: the layer map is
# taken from the technology's own folder and the LEF files are given with absolute paths
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
config.read_lef_with_def = False
config.lef_files = args.lef
config.macro_layout_files = args.gds
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"gds: read {args.def_file}, top cell {top.name}")

# every placed master must come from a GDS, not from its LEF abstract
library = db.Layout()
for path in args.gds:
    library.read(path)
drawn = {cell.name for cell in library.each_cell()}
used = {layout.cell(index).name for index in top.each_child_cell()}
vias = set()
masters = set()
for name in used:
    if name in drawn:
        masters.add(name)
    elif name.startswith("VIA_"):
        vias.add(name[len("VIA_"):])
with open(args.def_file) as handle:
    def_text = handle.read()
components = set(re.findall(r"^\s+- \S+ (\S+)", def_text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0], re.M))
missing = sorted(components - masters)
if missing:
    fail(f"{len(missing)} masters have no GDS: {', '.join(missing[:10])}")
print(f"gds: {len(masters)} masters from GDS, {len(vias)} via cells")
for name in sorted(vias):
    if layout.cell(f"VIA_{name}").bbox().empty():
        fail(f"via {name} has no geometry")

# vias in the DEF routes against via instances in the GDS; a lost LEF leaves the second short
via_pattern = re.compile(r"\)\s+([A-Za-z_][\w.]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?(?=\s)")
route_words = {"NEW", "RECT", "MASK", "VIRTUAL"}
def_vias = 0
for section in ("SPECIALNETS", "NETS"):
    body = def_text.split(f"\n{section} ", 1)[1].split(f"\nEND {section}", 1)[0]
    for match in via_pattern.finditer(body):
        if match.group(1) not in route_words:
            count = 1
            if match.group(2):
                count = int(match.group(2)) * int(match.group(3))
            def_vias += count
gds_vias = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_") and instance.cell.name[len("VIA_"):] in vias:
        gds_vias += instance.size() if instance.is_regular_array() else 1
print(f"gds: {def_vias} vias in the DEF routes, {gds_vias} via instances in the GDS")
if def_vias == 0 or gds_vias != def_vias:
    fail(f"via count {gds_vias} does not match the DEF's {def_vias}")

# layers that GDS cannot hold (outlines and regions by name only) are dropped
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0:
        layout.delete_layer(index)

layout.write(args.out)
print(f"gds: wrote {args.out}")
