source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# scan flops are swapped in before the core is sized, so the core counts their area
source [file join [file dirname [info script]] scan_swap.tcl]

# core from the measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# one tie cell for each tied pin, made before the macros are placed so that none lands in a halo
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# the outline that the frozen netlist gave at the planned utilization and aspect, for
# comparison only: the die is the fixed one of the settings
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_master $found
    }
}
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set b [expr {2.0 * ($die_aspect * $core_margin_y - $core_margin_x)}]
set derived_height [expr {(-$b + sqrt($b * $b + 4.0 * $die_aspect * $core_target)) / (2.0 * $die_aspect)}]
set derived_height [expr {round($derived_height / $row_height) * $row_height}]
set derived_width [expr {round($core_target / $derived_height / $site_width) * $site_width}]
puts [format "derived: core %.2f x %.2f um, die %.2f x %.2f um at %.0f%% and %.2f:1" \
    $derived_width $derived_height [expr {$derived_width + 2.0 * $core_margin_x}] \
    [expr {$derived_height + 2.0 * $core_margin_y}] [expr {100.0 * $utilization}] $die_aspect]

# fixed die; the margins keep the core on the site and track grid
set core_width [expr {$die_width - 2.0 * $core_margin_x}]
set core_height [expr {$die_height - 2.0 * $core_margin_y}]
foreach {name length pitch} [list "core width" $core_width $site_width "core height" $core_height $row_height] {
    if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
        fail "$name of $length um is not a whole number of [expr {$pitch}] um steps"
    }
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "area: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um (%.3f:1)" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * $start_utilization}] \
    $die_width $die_height [expr {$die_width / $die_height}]]
lassign $start_utilization_range low high
if {$start_utilization < $low || $start_utilization > $high} {
    fail [format "starting utilization %.1f%% in the fixed core leaves the planned %.0f%% to %.0f%%" \
        [expr {100.0 * $start_utilization}] [expr {100.0 * $low}] [expr {100.0 * $high}]]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# macro positions from the core, the macro sizes and the halo
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# overlaps are judged once all macros stand, by check_macros_legal
proc put_macro {inst x y orient} {
    set x [snap $x $::track_pitch_x]
    set y [snap $y $::track_pitch_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact -allow_overlap
    $inst setPlacementStatus FIRM
    puts [format "macro %-20s %-32s %s at %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]

# jitter row, flush with the south edge, centred
set jitter {}
foreach role $jitter_row {
    lappend jitter [find_macro $role]
}
lassign [macro_size [lindex $jitter 0]] jitter_width jitter_height
set row_width [expr {4 * $jitter_width + 3 * $macro_gap}]
if {$row_width > $core_width} {
    fail "jitter row ($row_width um) is wider than the core"
}
set x [expr {$x0 + ($core_width - $row_width) / 2.0}]
foreach inst $jitter {
    put_macro $inst $x $y0 $jitter_orient
    set x [expr {$x + $jitter_width + $macro_gap}]
}

# interval row, flush with the north edge, a pair at each end
set west {}
foreach role $interval_west {
    lappend west [find_macro $role]
}
set east {}
foreach role $interval_east {
    lappend east [find_macro $role]
}
lassign [macro_size [lindex $west 0]] interval_width interval_height
set interval_y [expr {$y1 - $interval_height}]
set channel [expr {$core_width - 4 * $interval_width - 2 * $macro_gap - 2 * $macro_halo}]
if {$channel < 200.0} {
    fail "north channel of $channel um is too narrow for the north pins"
}
put_macro [lindex $west 0] $x0 $interval_y $interval_orient
put_macro [lindex $west 1] [expr {$x0 + $interval_width + $macro_gap}] $interval_y $interval_orient
put_macro [lindex $east 1] [expr {$x1 - $interval_width}] $interval_y $interval_orient
put_macro [lindex $east 0] [expr {$x1 - 2 * $interval_width - $macro_gap}] $interval_y $interval_orient

# index macros back to back at mid-width; the free height is split between the two bands
set far [find_macro $index_far]
set near [find_macro $index_near]
lassign [macro_size $far] index_width index_height
set free_height [expr {$core_height - $jitter_height - $interval_height - 2 * $index_height - $macro_gap}]
set inbound_height [expr {$inbound_share * $free_height}]
set outbound_height [expr {$free_height - $inbound_height}]
if {$inbound_height < 4 * $macro_halo || $outbound_height < 4 * $macro_halo} {
    fail "bands of $inbound_height and $outbound_height um leave no room beside the halos"
}
set index_x [expr {$x0 + ($core_width - $index_width) / 2.0}]
set far_y [expr {$y0 + $jitter_height + $inbound_height}]
put_macro $far $index_x $far_y $index_far_orient
put_macro $near $index_x [expr {$far_y + $index_height + $macro_gap}] $index_near_orient
puts [format "bands: inbound %.1f um, outbound %.1f um, north channel %.1f um between halos" \
    $inbound_height $outbound_height $channel]

check_macros_legal

# rows stop at the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db [file join $out_dir 1_floorplan.odb]
