source [file join [file dirname [info script]] common.tcl]

read_stage 4_place
source $rc_script
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file [file join $out_dir congestion.rpt]
