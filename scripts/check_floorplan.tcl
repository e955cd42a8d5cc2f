source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(CHECK_DEF)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set checks 0
set misses 0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc verdict {name ok detail} {
    incr ::checks
    if {$ok} {
        puts "ok    $name: $detail"
    } else {
        incr ::misses
        puts "MISS  $name: $detail"
    }
}

proc find_role {role} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${role}?u_sram" [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# outline: the settings' die, inside the chip's slot where the block has one (the slot then sets
# the shape), else within 2 % of the planned aspect
set drawn_width [um [$die dx]]
set drawn_height [um [$die dy]]
if {[info exists slot]} {
    lassign $slot slot_width slot_height slot_area
    verdict slot [expr {$drawn_width <= $slot_width && $drawn_height <= $slot_height &&
        $drawn_width * $drawn_height <= $slot_area}] \
        [format "die %.2f x %.2f um, %.0f um2 (slot %.0f x %.0f um, %.0f um2)" $drawn_width $drawn_height \
            [expr {$drawn_width * $drawn_height}] $slot_width $slot_height $slot_area]
} else {
    set aspect [expr {$drawn_width / $drawn_height}]
    verdict outline [expr {abs($aspect - $die_aspect) <= 0.02 * $die_aspect}] \
        [format "die %.2f x %.2f um, %.3f:1 (plan %.2f:1, east-west long)" $drawn_width $drawn_height $aspect $die_aspect]
}
verdict die [expr {abs($drawn_width - $die_width) < 0.001 && abs($drawn_height - $die_height) < 0.001}] \
    [format "die %.2f x %.2f um (settings %.2f x %.2f um, %.0f um2)" $drawn_width $drawn_height \
        $die_width $die_height [expr {$die_width * $die_height}]]

# utilization of cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; range %.0f%% to %.0f%%)" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $low}] [expr {100 * $high}]]

# macros by role: orientation, column and row of the plan
set plan_count [expr {[llength $macro_plan] / 5}]
verdict macro_count [expr {[llength $macros] == $plan_count}] "[llength $macros] macros (plan $plan_count)"
foreach {role row column orient align} $macro_plan {
    set found [find_role $role]
    if {[llength $found] != 1} {
        verdict "macro $role" 0 "[llength $found] instances match"
        continue
    }
    set inst [lindex $found 0]
    set box($role) [$inst getBBox]
    set width($role) [[$inst getMaster] getWidth]
    verdict "orient $role" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient] (plan $orient)"
}

# x of a row's column in dbu as the floorplan places it: from the core's west edge, centred on
# the core, or the row's west half from the west edge and its east half against the east edge.
# The middle row has its channels between columns.
proc column_x {row column} {
    if {![dict exists $::row_alignment $row]} {
        return ""
    }
    set widths {}
    foreach {role plan_row plan_column orient align} $::macro_plan {
        if {$plan_row eq $row && (![dict exists $widths $plan_column] || [dict get $widths $plan_column] < $::width($role))} {
            dict set widths $plan_column $::width($role)
        }
    }
    set columns [lsort -integer [dict keys $widths]]
    set gap [expr {round($::macro_gap * $::dbu)}]
    set channels {}
    if {$row eq "middle"} {
        set channels [lmap channel $::middle_channels {expr {round($channel * $::dbu)}}]
    }
    set offset 0
    set row_width [expr {([llength $columns] - 1) * $gap + [tcl::mathop::+ 0 {*}$channels]}]
    foreach c $columns {
        if {$c < $column} {
            set channel [expr {$c < [llength $channels] ? [lindex $channels $c] : 0}]
            incr offset [expr {[dict get $widths $c] + $gap + $channel}]
        }
        incr row_width [dict get $widths $c]
    }
    set x0 [$::core xMin]
    set x1 [$::core xMax]
    switch -- [dict get $::row_alignment $row] {
        west {return [expr {$x0 + $offset}]}
        centre {return [expr {$x0 + round(($x1 - $x0 - $row_width) / 2.0) + $offset}]}
        ends {
            if {$column < [llength $columns] / 2} {
                return [expr {$x0 + $offset}]
            }
            set east 0
            foreach c $columns {
                if {$c >= $column} {
                    incr east [dict get $widths $c]
                }
                if {$c > $column} {
                    incr east $gap
                }
            }
            return [expr {$x1 - $east}]
        }
    }
    return ""
}

set tolerance [expr {round($track_pitch_y * $dbu)}]
if {[array size box] == $plan_count} {
    # rows: south flush with the core's south edge, north with its north edge, the middle row's
    # macros on its foot, its top or the back of the macro below
    set middle_low [$core yMax]
    set middle_high [$core yMin]
    foreach {role row column orient align} $macro_plan {
        if {$row eq "middle" && $align ne "stack"} {
            set middle_low [expr {min($middle_low, [$box($role) yMin])}]
            set middle_high [expr {max($middle_high, [$box($role) yMax])}]
        }
    }
    set misplaced {}
    foreach {role row column orient align} $macro_plan {
        set b $box($role)
        set want_x [column_x $row $column]
        switch -- $row/$align {
            south/bottom {set ok [expr {[$b yMin] == [$core yMin]}]}
            north/top {set ok [expr {[$core yMax] - [$b yMax] <= $tolerance}]}
            middle/bottom {set ok [expr {[$b yMin] == $middle_low}]}
            middle/top {set ok [expr {$middle_high - [$b yMax] <= $tolerance}]}
            middle/stack {
                set ok 0
                foreach {other other_row other_column other_orient other_align} $macro_plan {
                    if {$other ne $role && $other_row eq "middle" && $other_column == $column &&
                        [$b yMin] >= [$box($other) yMax] &&
                        [$b yMin] - [$box($other) yMax] <= round($macro_gap * $dbu) + $tolerance} {
                        set ok 1
                    }
                }
            }
            default {set ok 0}
        }
        if {!$ok || $want_x eq "" || abs([$b xMin] - $want_x) > round($track_pitch_x * $dbu)} {
            lappend misplaced "$role at [um [$b xMin]] [um [$b yMin]]"
        }
    }
    verdict "macro rows" [expr {[llength $misplaced] == 0}] \
        "south row on the core's south edge, north row on its north edge, middle row between the bands, columns by row ($row_alignment) [lrange $misplaced 0 3]"

    # each pin edge faces a band: no macro within two halos of it
    set blocked {}
    foreach {role row column orient align} $macro_plan {
        set b $box($role)
        if {$orient eq "MX"} {
            set face_low [$b yMax]
            set face_high [expr {[$b yMax] + round(2 * $macro_halo * $dbu)}]
        } else {
            set face_low [expr {[$b yMin] - round(2 * $macro_halo * $dbu)}]
            set face_high [$b yMin]
        }
        foreach {other other_row other_column other_orient other_align} $macro_plan {
            set o $box($other)
            if {$other ne $role && [$o xMax] > [$b xMin] && [$o xMin] < [$b xMax] &&
                [$o yMax] > $face_low && [$o yMin] < $face_high} {
                lappend blocked "$role by $other"
            }
        }
        if {$face_low < [$core yMin] || $face_high > [$core yMax]} {
            lappend blocked "$role by the core's edge"
        }
    }
    verdict "pin edges" [expr {[llength $blocked] == 0}] "every macro's pin edge faces a band [lrange $blocked 0 3]"
}

# no standard cell in a halo
set halo [expr {round($macro_halo * $dbu)}]
set inside 0
set example ""
foreach inst $cells {
    set cell_box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$cell_box xMax] > [$macro_box xMin] - $halo && [$cell_box xMin] < [$macro_box xMax] + $halo &&
            [$cell_box yMax] > [$macro_box yMin] - $halo && [$cell_box yMin] < [$macro_box yMax] + $halo} {
            incr inside
            if {$example eq ""} {
                set example "[$inst getName] at [um [$cell_box xMin]] [um [$cell_box yMin]] by [$macro getName]"
            }
            break
        }
    }
}
verdict halos [expr {$inside == 0}] "$inside cells inside a $macro_halo um halo $example"

# pins by edge, layer and band
proc pin_groups {groups} {
    set result {}
    foreach group $groups {
        lappend result [lindex $group 0]
    }
    return $result
}
set rules [list \
    west $west_layer [pin_groups $west_groups] \
    east $east_layer [pin_groups $east_groups] \
    north $north_layer $north_groups]
set pin_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set want ""
    foreach {edge layer groups} $rules {
        foreach patterns $groups {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set want [list $edge $layer]
                }
            }
        }
    }
    if {$want eq ""} {
        lappend pin_misses "$name in no group"
        continue
    }
    lassign $want edge layer
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend pin_misses "$name has [llength $pins] pins"
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    set shape [lindex $boxes 0]
    set got_layer [[$shape getTechLayer] getName]
    switch $edge {
        west {set on_edge [expr {[$shape xMin] == [$die xMin]}]}
        east {set on_edge [expr {[$shape xMax] == [$die xMax]}]}
        north {set on_edge [expr {[$shape yMax] == [$die yMax]}]}
    }
    set inside [expr {[$shape xMin] >= [$die xMin] && [$shape yMin] >= [$die yMin] &&
        [$shape xMax] <= [$die xMax] && [$shape yMax] <= [$die yMax]}]
    if {!$on_edge || !$inside || $got_layer ne $layer} {
        lappend pin_misses "$name on $got_layer at [um [$shape xMin]] [um [$shape yMin]] (plan $edge edge, $layer)"
    }
}
verdict pins [expr {[llength $pin_misses] == 0}] \
    "$pin_count signal pins, [llength $pin_misses] off their edge, out of the die or on another layer [lrange $pin_misses 0 4]"

# pin groups: each side group within its band and each north group within the north channel,
# with no macro halo between a pin and the core
proc overlaps_halo {x_low y_low x_high y_high} {
    set halo [expr {round($::macro_halo * $::dbu)}]
    foreach macro $::macros {
        set b [$macro getBBox]
        if {[$b xMin] - $halo < $x_high && [$b xMax] + $halo > $x_low &&
            [$b yMin] - $halo < $y_high && [$b yMax] + $halo > $y_low} {
            return [$macro getName]
        }
    }
    return ""
}

if {[array size box] == $plan_count} {
    set rows {}
    foreach {role row column orient align} $macro_plan {
        set b $box($role)
        if {[dict exists $rows $row]} {
            lassign [dict get $rows $row] low high
            dict set rows $row [list [expr {min($low, [$b yMin])}] [expr {max($high, [$b yMax])}]]
        } else {
            dict set rows $row [list [$b yMin] [$b yMax]]
        }
    }
    set band(inbound) [list [lindex [dict get $rows south] 1] [lindex [dict get $rows middle] 0]]
    set band(outbound) [list [lindex [dict get $rows middle] 1] [lindex [dict get $rows north] 0]]

    # the widest gap along the north row, between two halos or a halo and the core's edge
    set halo [expr {round($macro_halo * $dbu)}]
    set north_boxes {}
    foreach {role row column orient align} $macro_plan {
        if {$row eq "north"} {
            lappend north_boxes [list [$box($role) xMin] [$box($role) xMax]]
        }
    }
    set west [$core xMin]
    set channel {}
    set channel_width -1
    foreach north_box [lsort -integer -index 0 $north_boxes] {
        lassign $north_box box_west box_east
        if {$box_west - $halo - $west > $channel_width} {
            set channel [list $west [expr {$box_west - $halo}]]
            set channel_width [expr {$box_west - $halo - $west}]
        }
        set west [expr {$box_east + $halo}]
    }
    if {[$core xMax] - $west > $channel_width} {
        set channel [list $west [$core xMax]]
    }
    lassign $channel channel_west channel_east

    set groups {}
    foreach group $west_groups {
        lappend groups west [lindex $group 0] [lindex $group 1]
    }
    foreach group $east_groups {
        lappend groups east [lindex $group 0] [lindex $group 1]
    }
    foreach group $north_groups {
        lappend groups north $group {}
    }
    set group_misses {}
    set group_pins 0
    foreach {edge patterns place} $groups {
        set matched 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set hit 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set hit 1
                }
            }
            if {!$hit || [$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            incr matched
            incr group_pins
            set pins [$bterm getBPins]
            if {[llength $pins] != 1} {
                lappend group_misses "$name has [llength $pins] pins"
                continue
            }
            set shape [lindex [[lindex $pins 0] getBoxes] 0]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set at [format "%.2f %.2f" [um $x] [um $y]]
            switch $edge {
                west {
                    lassign $band($place) low high
                    set inside [expr {$y >= $low && $y <= $high}]
                    set where "$place band"
                    set blocker [overlaps_halo [$die xMin] [$shape yMin] [expr {[$core xMin] + 2 * $halo}] [$shape yMax]]
                }
                east {
                    lassign $band($place) low high
                    set inside [expr {$y >= $low && $y <= $high}]
                    set where "$place band"
                    set blocker [overlaps_halo [expr {[$core xMax] - 2 * $halo}] [$shape yMin] [$die xMax] [$shape yMax]]
                }
                north {
                    set inside [expr {$x >= $channel_west && $x <= $channel_east}]
                    set where "north channel"
                    set blocker [overlaps_halo [$shape xMin] [expr {[$core yMax] - 2 * $halo}] [$shape xMax] [$die yMax]]
                }
            }
            if {!$inside} {
                lappend group_misses "$name at $at outside the $where"
            } elseif {$blocker ne ""} {
                lappend group_misses "$name at $at behind $blocker"
            }
        }
        if {$matched == 0} {
            lappend group_misses "no port matches $patterns"
        }
    }
    verdict "pin groups" [expr {[llength $group_misses] == 0}] \
        [format "%d pins, %d off their band or channel or behind a halo (inbound %.2f to %.2f um, outbound %.2f to %.2f um, north channel %.2f to %.2f um) %s" \
            $group_pins [llength $group_misses] [um [lindex $band(inbound) 0]] [um [lindex $band(inbound) 1]] \
            [um [lindex $band(outbound) 0]] [um [lindex $band(outbound) 1]] [um $channel_west] [um $channel_east] \
            [lrange $group_misses 0 4]]
}

# signal layers and no TopMetal2 in the block
lassign [split $routing_layers -] bottom top
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict "routing layers" [expr {$bottom in $allowed && $top in $allowed}] "signals on $routing_layers"
set high_wires 0
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] ni $allowed} {
                incr high_wires
            }
        }
    }
}
verdict "signal wires" [expr {$high_wires == 0}] "$high_wires signal wire segments above Metal5"
verdict "TopMetal2" [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2"

# scan chains traced from scan_in to scan_out through buffers and lockup latches
proc chain_successors {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[$master getName] eq $::scan_lockup && $pin eq "D" &&
                      [string match scan_lockup_* [$inst getName]]} {
                lappend found [list lockup $inst]
            } elseif {[llength [$master getMTerms]] <= 4 && [$master findMTerm CLK] eq "NULL"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# a spare flop of the metal-fix clusters whose clock and scan enable are still on tie cells
# belongs to no chain; once a fix clocks it, it is held to the chains as any other
proc tied {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        foreach mterm [[[$driver getInst] getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                return 0
            }
        }
        return 1
    }
    return 0
}

proc unused_spare {inst} {
    return [expr {[string match spare_* [$inst getName]] && [tied [$inst findITerm CLK]] && [tied [$inst findITerm SCE]]}]
}

set scan_flops 0
set spare_flops 0
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    if {[unused_spare $inst]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
set lengths {}
set chain_misses {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_misses "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$port getNet]
    set length 0
    set ended ""
    while {$ended eq ""} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            set ended "a fork or break after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind object
        switch $kind {
            port {set ended $object}
            lockup {set net [[$object findITerm Q] getNet]}
            flop {
                incr length
                set net [[$object findITerm Q] getNet]
            }
        }
        if {$net eq "NULL"} {
            set ended "an unconnected output after $length flops"
        }
        if {$length > $scan_flops} {
            set ended "a loop"
        }
    }
    if {$ended ne "scan_out\[$chain\]"} {
        lappend chain_misses "chain $chain ends at $ended"
    }
    lappend lengths $length
    incr chained $length
}
if {[llength $lengths] == $scan_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set balanced [expr {$longest > 0 && ($longest - $shortest) <= $scan_balance * $longest}]
} else {
    set balanced 0
}
verdict "scan chains" [expr {[llength $chain_misses] == 0 && $chained == $scan_flops && $balanced}] \
    "lengths {$lengths}, $chained of $scan_flops scan flops chained ($spare_flops unused spares apart), balance within [expr {100 * $scan_balance}]% [lrange $chain_misses 0 3]"

# every scan enable pin reached from scan_en
set enable_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend enable_nets $net
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [llength [$master getMTerms]] <= 4 && [$master findMTerm CLK] eq "NULL"} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
}
set enables 0
set loose 0
foreach inst $cells {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [unused_spare $inst]} {
        continue
    }
    incr enables
    if {[lsearch -exact $enable_nets [$pin getNet]] < 0} {
        incr loose
    }
}
verdict "scan enable" [expr {$loose == 0 && $enables > 0}] "$enables SCE pins, $loose not reached from scan_en"

puts "check_floorplan: $checks checks, $misses misses on $def_file"
exit [expr {$misses > 0 ? 1 : 0}]
