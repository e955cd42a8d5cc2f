source [file join [file dirname [info script]] common.tcl]

read_stage 3_pdn
set block [ord::get_db_block]
read_checked_sdc $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $routing_layers
set_dont_use $dont_use

# The macro views give A_DOUT a max_capacitance of 6.4e-14 in pF, which no net meets.
# Repair would buffer all 640 read nets in vain and slow the read path, so they stay whole.
foreach inst [all_macros] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set_dont_touch [get_nets [[$iterm getNet] getName]]
        }
    }
}

# first placement, then chains by location
global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

check_macros_legal
check_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net is not connected: $message"
    }
}
check_constrained [file join $out_dir place_constraints.rpt]

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

write_db [file join $out_dir 4_place.odb]
write_def [file join $out_dir 4_place.def]
write_verilog [file join $out_dir 4_place.v]
