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

# one tie cell for each tied pin, made before the macros are placed so that none lands in a halo
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_master $found
    }
}
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set site_width [expr {[$site_master getWidth] / double($dbu)}]

if {[info exists slot]} {
    # the outline from the slot: whole sites and rows inside it, release 1.3's margins round
    # the core; the settings' die must be this one
    lassign $slot slot_width slot_height slot_area
    set sites [expr {int(floor(($slot_width - 2.0 * $core_margin_x) / $site_width + 1e-9))}]
    set rows [expr {int(floor(($slot_height - 2.0 * $core_margin_y) / $row_height + 1e-9))}]
    set slot_die_width [expr {$sites * $site_width + 2.0 * $core_margin_x}]
    set slot_die_height [expr {$rows * $row_height + 2.0 * $core_margin_y}]
    puts [format "slot: %d sites x %d rows, die %.2f x %.2f um (%.0f um2) in the slot of %.0f x %.0f um (%.0f um2)" \
        $sites $rows $slot_die_width $slot_die_height [expr {$slot_die_width * $slot_die_height}] \
        $slot_width $slot_height $slot_area]
    if {abs($slot_die_width - $die_width) > 1e-6 || abs($slot_die_height - $die_height) > 1e-6} {
        fail "die $die_width x $die_height um is not the largest one of whole sites and rows in the slot"
    }
    if {$die_width * $die_height > $slot_area} {
        fail "die area [expr {$die_width * $die_height}] um2 is over the slot's $slot_area um2"
    }
} else {
    # the outline that this netlist would give at the planned utilization and aspect, for
    # comparison only: the die is the fixed one of the settings, within 2 % of the aspect
    set core_target [expr {($cell_area + $macro_area) / $utilization}]
    set b [expr {2.0 * ($die_aspect * $core_margin_y - $core_margin_x)}]
    set derived_height [expr {(-$b + sqrt($b * $b + 4.0 * $die_aspect * $core_target)) / (2.0 * $die_aspect)}]
    set derived_height [expr {round($derived_height / $row_height) * $row_height}]
    set derived_width [expr {round($core_target / $derived_height / $site_width) * $site_width}]
    puts [format "derived: core %.2f x %.2f um, die %.2f x %.2f um at %.0f%% and %.2f:1" \
        $derived_width $derived_height [expr {$derived_width + 2.0 * $core_margin_x}] \
        [expr {$derived_height + 2.0 * $core_margin_y}] [expr {100.0 * $utilization}] $die_aspect]
    if {abs($die_width / $die_height - $die_aspect) > 0.02 * $die_aspect} {
        fail [format "die %.2f x %.2f um is %.3f:1, not within 2%% of %.2f:1" $die_width $die_height \
            [expr {$die_width / $die_height}] $die_aspect]
    }
}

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

# rows from the plan: the south row on the core's south edge, the north row on its north edge,
# columns from the west edge a macro width and a gap apart; the middle row stands above the
# inbound band, which takes its share of the height that the rows leave
proc plan_height {row} {
    set height 0.0
    foreach {role plan_row column orient align} $::macro_plan {
        if {$plan_row eq $row} {
            lassign [macro_size [find_macro $role]] w h
            if {$align eq "stack"} {
                set h [expr {2.0 * $h + $::macro_gap}]
            }
            set height [expr {max($height, $h)}]
        }
    }
    return $height
}
set south_height [plan_height south]
set middle_height [plan_height middle]
set north_height [plan_height north]
set free_height [expr {$core_height - $south_height - $middle_height - $north_height}]
set inbound_height [expr {$inbound_share * $free_height}]
set outbound_height [expr {$free_height - $inbound_height}]
if {$inbound_height < 4 * $macro_halo || $outbound_height < 4 * $macro_halo} {
    fail "bands of $inbound_height and $outbound_height um leave no room beside the halos"
}
set middle_foot [expr {$y0 + $south_height + $inbound_height}]
set middle_y [snap $middle_foot $track_pitch_y]
# columns of a row: west from the core's west edge, centre on the core's width, ends with the
# row's west half from the west edge and its east half against the east edge; the middle row
# has its channels between columns
proc column_widths {row} {
    set widths {}
    foreach {role plan_row column orient align} $::macro_plan {
        if {$plan_row eq $row} {
            set w [lindex [macro_size [find_macro $role]] 0]
            if {![dict exists $widths $column] || [dict get $widths $column] < $w} {
                dict set widths $column $w
            }
        }
    }
    return $widths
}
proc column_x {row column} {
    set widths [column_widths $row]
    set columns [lsort -integer [dict keys $widths]]
    set count [llength $columns]
    set channels [expr {$row eq "middle" ? $::middle_channels : {}}]
    set offset 0.0
    set row_width 0.0
    foreach c $columns {
        if {$c < $column} {
            set channel [expr {$c < [llength $channels] ? [lindex $channels $c] : 0.0}]
            set offset [expr {$offset + [dict get $widths $c] + $::macro_gap + $channel}]
        }
        set row_width [expr {$row_width + [dict get $widths $c]}]
    }
    set row_width [expr {$row_width + ($count - 1) * $::macro_gap + [tcl::mathop::+ 0.0 {*}$channels]}]
    set alignment [dict get $::row_alignment $row]
    switch -- $alignment {
        west {return [expr {$::x0 + $offset}]}
        centre {return [expr {$::x0 + ($::core_width - $row_width) / 2.0 + $offset}]}
        ends {
            if {$column < $count / 2} {
                return [expr {$::x0 + $offset}]
            }
            set east 0.0
            foreach c $columns {
                if {$c >= $column} {
                    set east [expr {$east + [dict get $widths $c]}]
                    if {$c > $column} {
                        set east [expr {$east + $::macro_gap}]
                    }
                }
            }
            return [expr {$::x1 - $east}]
        }
        default {fail "row $row: no alignment $alignment"}
    }
}

set row_east {}
foreach {role plan_row column orient align} $macro_plan {
    set inst [find_macro $role]
    lassign [macro_size $inst] w h
    set x [column_x $plan_row $column]
    if {![dict exists $row_east $plan_row] || [dict get $row_east $plan_row] < $x + $w} {
        dict set row_east $plan_row [expr {$x + $w}]
    }
    switch -- $plan_row/$align {
        south/bottom {set y $y0}
        north/top {set y [expr {$y1 - $h}]}
        middle/bottom {set y $middle_y}
        middle/top {set y [expr {$middle_y + $middle_height - $h}]}
        middle/stack {set y [expr {($stack_base eq "foot" ? $middle_foot : $middle_y) + $h + $macro_gap}]}
        default {fail "macro $role: no place for row $plan_row, $align"}
    }
    if {$x + $w > $x1 + 1e-6} {
        fail "macro $role in column $column ends at [expr {$x + $w}] um, east of the core"
    }
    put_macro $inst $x $y $orient
}
# the channels between the middle row's columns are kept for wires: cells there would crowd
# the only passages between the bands west of the east strip
set middle_boxes {}
foreach {role plan_row column orient align} $macro_plan {
    if {$plan_row eq "middle"} {
        set box [[find_macro $role] getBBox]
        dict lappend middle_boxes $column [list [$box xMin] [$box xMax]]
    }
}
set columns [lsort -integer [dict keys $middle_boxes]]
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set channel_x0 [tcl::mathfunc::max {*}[lmap box [dict get $middle_boxes $west] {lindex $box 1}]]
    set channel_x1 [tcl::mathfunc::min {*}[lmap box [dict get $middle_boxes $east] {lindex $box 0}]]
    if {$channel_x1 - $channel_x0 > 2 * $macro_halo * $dbu} {
        odb::dbBlockage_create $block $channel_x0 [expr {round($middle_y * $dbu)}] $channel_x1 \
            [expr {round(($middle_y + $middle_height) * $dbu)}]
        puts [format "channel: %.2f to %.2f um, kept free of cells" [expr {$channel_x0 / double($dbu)}] \
            [expr {$channel_x1 / double($dbu)}]]
    }
}

set strip [expr {$x1 - [tcl::mathfunc::max {*}[dict values $row_east]] - $macro_halo}]
lassign [north_channel] channel_west channel_east
set channel [expr {$channel_east - $channel_west}]
puts [format "bands: inbound %.1f um, outbound %.1f um, north channel %.1f um (%.1f to %.1f um)" \
    $inbound_height $outbound_height $channel $channel_west $channel_east]
if {$strip > 0.0} {
    puts [format "east strip: %.1f um beside the halos" $strip]
}
if {$channel < 200.0} {
    fail "north channel of $channel um is too narrow for the north pins"
}

check_macros_legal

# rows stop at the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db [file join $out_dir 1_floorplan.odb]
