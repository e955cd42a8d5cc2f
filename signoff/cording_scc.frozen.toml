# release 1.3 is a metal-only change on release 1.2's layout: the cells, their places, the fill
# and the layers below Metal1 stay, and wires and vias change only on the layers that the
# change's nets route on (Metal2 and Metal3, with Metal1 and Via1 for the ways into pins)
[frozen]
start = "build/start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]
reason = "release 1.3 wires spare gates of release 1.2's clusters into the drop event and the ID read by new metal on Metal1 to Metal3 and Via1 and Via2, and adds, removes, moves or resizes no cell"
