source [file join [file dirname [info script]] common.tcl]

read_stage 3_pdn
set block [ord::get_db_block]
read_checked_sdc $::env(FLOW_SDC)

# scan data pins are open until the chains are stitched, so endpoints are judged after placement
check_constrained [file join $out_dir read_constraints.rpt] {-no_clock -generated_clocks -loops}

# scan_en stays held and whole while placing, since the placement's own repair would grow a
# tree on it despite the case analysis; its tree is built below
set_dont_touch [get_nets scan_en]
source $rc_script
set_routing_layers -signal $routing_layers
set_dont_use $dont_use

# A_DOUT goes straight into a capture register, kept in a strip beside the pin edge
set capture_strips {}
set dbu [$block getDefUnits]
set halo [expr {round($macro_halo * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [all_macros] {
    set flops [capture_registers $inst]
    set flop_area 0
    foreach flop $flops {
        set flop_area [expr {$flop_area + [[$flop getMaster] getWidth] * double([[$flop getMaster] getHeight])}]
    }
    set box [$inst getBBox]
    set rows [expr {max(2, int(ceil($flop_area / ([$box dx] * $capture_strip_density * $row_height))))}]
    set depth [expr {$rows * $row_height}]
    if {[$inst getOrient] eq "MX"} {
        set y0 [expr {[$box yMax] + $halo}]
    } else {
        set y0 [expr {[$box yMin] - $halo - $depth}]
    }
    set region [odb::dbRegion_create $block "capture_[$inst getName]"]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] [expr {$y0 + $depth}]
    $region setRegionType INCLUSIVE
    foreach flop $flops {
        $region addInst $flop
    }
    lappend capture_strips $inst $y0 $rows
    puts "capture: [llength $flops] registers of [$inst getName] in a strip of $rows rows"
}

# first placement, then chains by location; tied pins share tie cells and scan_en gets a tree
# of its own, both by location, before the placement takes them in
global_placement -timing_driven -density $place_density
set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir clusters.tcl]
source [file join $flow_dir tie_share.tcl]
source [file join $flow_dir scan_enable_tree.tcl]

# scan_en free from here on, as in the later stages, so that the chains are timed
unset_case_analysis [get_ports scan_en]
global_placement -timing_driven -incremental -density $place_density

# each capture register over its own pin, the rows of the strip taken in turn from the halo outwards
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {inst y0 rows} $capture_strips {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                lappend loads [list [[$iterm getBBox] xCenter] [$load getInst]]
            }
        }
    }
    set row 0
    foreach load [lsort -integer -index 0 $loads] {
        lassign $load x flop
        if {[$inst getOrient] eq "MX"} {
            set y [expr {$y0 + $row * $row_height}]
        } else {
            set y [expr {$y0 + ($rows - 1 - $row) * $row_height}]
        }
        set x [expr {($x - [[$flop getMaster] getWidth] / 2) / $site_width * $site_width}]
        $flop setLocation $x $y
        set row [expr {($row + 1) % 2}]
    }
}

# the chains are stitched, so every endpoint is judged now, before the tree's own checks
check_constrained [file join $out_dir place_constraints.rpt] {-unconstrained_endpoints -no_clock -generated_clocks -loops}

# scan-enable tree sized where it now stands
size_scan_enable_tree
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement
check_scan_enable_tree
global_connect

check_macros_legal
check_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net is not connected: $message"
    }
}

# spare clusters for metal fixes, placed once the chains are stitched so that none joins one;
# their flops have no clock, so they come after the constraint check
source [file join $flow_dir spares.tcl]
add_spare_cells -report [file join $out_dir spares.tsv]
check_placement

# timing of the functional mode
set_case_analysis 0 [get_ports scan_en]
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
