"""Writes a copy of a layout's GDS with one placed cell moved by one site to the right."""
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
        trans = inst.cplx_trans
        inst.transform(db.ICplxTrans(1.0, 0.0, False, int(round(0.48 / layout.dbu)), 0))
        print(f"move_one_cell: {name} at {trans.disp} moved by 0.48 um")
        break
else:
    print("move_one_cell: FAIL no placed cell found")
    sys.exit(1)
layout.write(target)
