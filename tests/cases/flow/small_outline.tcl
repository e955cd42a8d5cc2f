# a fixed outline too small for the netlist: the starting utilization leaves the planned range
set die_width 3380.64
set die_height 1988.28
