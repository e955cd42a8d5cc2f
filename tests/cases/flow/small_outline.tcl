# a slot too small for the netlist: its largest die leaves the planned starting utilization
set slot {2400.0 2310.0 5544000.0}
set die_width 2400.00
set die_height 2309.58
