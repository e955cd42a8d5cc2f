import os
from pathlib import Path

import klayout.db

from damage import fail, layout_file

STRAP_UM = 4.0

path = layout_file("final.gds")
layer_map = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
if not layer_map.is_file():
    fail(f"no layer map of the kit: {layer_map} does not exist")

# drawn TopMetal2, the layer that routing and special nets use
number = None
for line in layer_map.read_text().splitlines():
    fields = line.split()
    if len(fields) >= 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
        number = (int(fields[2]), int(fields[3]))
if number is None:
    fail(f"{layer_map.name} gives no drawn TopMetal2 layer")

layout = klayout.db.Layout()
layout.read(str(path))
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{path} has {len(tops)} top cells")
top = tops[0]
box = top.bbox()
if box.empty():
    fail(f"top cell {top.name} of {path} is empty")

# one vertical strap through the middle of the block
half = int(STRAP_UM / layout.dbu / 2)
middle = box.center().x
strap = klayout.db.Box(middle - half, box.bottom, middle + half, box.top)
top.shapes(layout.layer(*number)).insert(strap)
damaged = path.with_name(path.name + ".damaged.gds")
layout.write(str(damaged))
os.replace(damaged, path)
print(f"TopMetal2 strap ({number[0]}/{number[1]}) of {STRAP_UM} um by {strap.height() * layout.dbu:.1f} um "
      f"added to {top.name} at x = {middle * layout.dbu:.2f} um")
