# a die at 1.7:1 too small for the netlist: its core of 7,294 sites and 542 rows leaves the
# planned starting utilization
set die_width 3521.28
set die_height 2071.44
