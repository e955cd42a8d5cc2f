# Functional change, second stage: the nets whose pins changed are routed again, the others
# keep their wires
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] change_common.tcl]

read_change_stage c1_edit
set block [ord::get_db_block]

global_route -start_incremental
set nets [reroute_nets [read_list c1_touched.txt]]
assign_clock_rule
foreach hook $route_hooks {
    source $hook
}
global_route -end_incremental -congestion_report_file [file join $out_dir c2_global_route.rpt]
puts "change: [llength $nets] nets routed again"

detailed_route -output_drc [file join $out_dir c2_route_drc.rpt] -verbose 1
clean_clock_wires [file join $out_dir c2_route_drc.rpt] 0
write_db [file join $out_dir c2_route.odb]
