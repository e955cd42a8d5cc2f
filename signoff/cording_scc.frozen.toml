# release 1.3 is a metal-only change on release 1.2's layout: the cells, their places, the fill
# and the layers below Metal1 stay (base_layers), and so do the wires, vias and fill of every
# metal and via layer that the change leaves alone. The change routes on Metal2 and Metal3,
# with Metal1 and Via1 for the ways into pins and Via2 between them, so these are the ones
# that layers does not name.
[frozen]
start = "build/start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.3 wires spare gates of release 1.2's clusters into the drop event and the ID read by new wire on Metal1 to Metal3 and Via1 and Via2 only, and adds, removes, moves or resizes no cell"
