# Functional change, last stage: slew, setup and hold repaired on the changed nets alone, with
# every start cell and every other net kept; the repaired nets routed again, antennas, fill,
# checks and the final files
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] change_common.tcl]

read_change_stage c2_route
set block [ord::get_db_block]

set added_cells [dict create]
foreach name [read_list c1_added.txt] {
    dict set added_cells $name 1
}
set touched [dict create]
foreach name [read_list c1_touched.txt] {
    dict set touched $name 1
}

read_corner_parasitics change
report_corner_slacks change
set setup_misses [sta::endpoint_violation_count max]
set hold_worst [expr {min([corner_slack min slow], [corner_slack min fast])}]
puts "change: before repair $setup_misses setup misses, worst hold $hold_worst,\
    [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load and\
    [sta::max_fanout_violation_count] fanout misses"

# repair may change only the new cells and the changed nets
keep_unchanged start_cell $touched

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# start cells stay where they are through repair and legalisation
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[start_cell [$inst getName]]} {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
repair_design
if {$setup_misses > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
}
if {$hold_worst < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
}

detailed_placement
dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
}
free_kept

# cells that repair added, resized or moved take their nets' wires with them
set repaired [dict create]
set resized 0
set added_now 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq $now} {
            continue
        }
        if {[start_cell $name]} {
            fail "change: repair changed start cell $name, [dict get $before $name] to $now"
        }
        incr resized
    } else {
        incr added_now
        dict set added_cells $name 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set repaired [$net getName] 1
        }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        if {[start_cell $name]} {
            fail "change: repair removed start cell $name"
        }
        dict unset added_cells $name
    }
}
set nets [reroute_nets [dict keys $repaired]]
puts "change: repair added $added_now cells and resized or moved $resized new ones; [llength $nets] nets to route again"
assign_clock_rule
foreach hook $route_hooks {
    source $hook
}
global_route -end_incremental -congestion_report_file [file join $out_dir c3_global_route.rpt]
detailed_route -output_drc [file join $out_dir c3_route_drc.rpt] -verbose 1
clean_clock_wires [file join $out_dir c3_route_drc.rpt] 0

# antennas of the rerouted nets
with_output_to_variable antennas {
    check_antennas
}
if {![regexp {Found 0 net violations} $antennas]} {
    puts -nonewline $antennas
    set cells_before [llength [$block getInsts]]
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && ![dict exists $added_cells [$inst getName]]} {
            dict set added_cells [$inst getName] 1
        }
    }
    puts "change: [expr {[llength [$block getInsts]] - $cells_before}] antenna cells added"
    detailed_route -output_drc [file join $out_dir c3_route_drc.rpt] -verbose 1
}

fill_and_check [file join $out_dir c3_check_drc.rpt] "after the change"

# every cell of the final layout that the start did not hold, fill aside: the router's own
# antenna diodes included
set start_names [dict create]
foreach name [read_list c1_start.txt] {
    dict set start_names $name 1
}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_names $name] && [[$inst getMaster] getName] ni $fill_cells} {
        lappend added $name
    }
}
write_list c3_added.txt [lsort $added]
write_db [file join $out_dir c3_finish.odb]
write_db [file join $out_dir final.odb]
write_def [file join $out_dir final.def]
write_verilog [file join $out_dir final.v]

read_corner_parasitics change_done
report_design_area
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
report_corner_slacks change_done
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
foreach side {max min} {
    report_checks -path_delay $side -through [get_pins -hierarchical u_counters.g_counter*count*/D] -group_path_count 3 -format end
}
