source [file join [file dirname [info script]] common.tcl]

read_corner_stage 5_cts
read_tree_constraints
set_dont_use $dont_use

# signals on Metal2 to Metal5; clock nets above the leaves on the rule's layers
set_routing_layers -signal $routing_layers
set_clock_layers
assign_clock_rule
foreach hook $route_hooks {
    source $hook
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file [file join $out_dir global_route.rpt]
estimate_parasitics -global_routing
report_corner_slacks global

# repair on the routed estimates, then the routes of what moved
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
assign_clock_rule
foreach hook $route_hooks {
    source $hook
}
global_route -end_incremental -congestion_report_file [file join $out_dir global_route_repaired.rpt]

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
global_connect
check_supplies
check_antennas

estimate_parasitics -global_routing
report_design_area
report_corner_slacks repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

write_db [file join $out_dir 6_global.odb]
