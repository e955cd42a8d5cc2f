source [file join [file dirname [info script]] common.tcl]

read_corner_stage 6_global
read_tree_constraints

detailed_route -output_drc [file join $out_dir route_drc.rpt] -verbose 1
set_clock_layers
clean_clock_wires [file join $out_dir route_drc.rpt]
write_db [file join $out_dir 7_route.odb]
check_antennas
