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

# outline
set drawn_width [um [$die dx]]
set drawn_height [um [$die dy]]
set aspect [expr {$drawn_width / $drawn_height}]
verdict outline [expr {abs($aspect - $die_aspect) <= 0.02 * $die_aspect}] \
    [format "die %.2f x %.2f um, %.3f:1 (plan %.2f:1, east-west long)" $drawn_width $drawn_height $aspect $die_aspect]
verdict die [expr {abs($drawn_width - $die_width) < 0.001 && abs($drawn_height - $die_height) < 0.001}] \
    [format "die %.2f x %.2f um (contract %.2f x %.2f um, %.0f um2)" $drawn_width $drawn_height \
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

# macros by role, orientation and row
set role_orient {}
foreach role $jitter_row {
    lappend role_orient $role $jitter_orient
}
foreach role [concat $interval_west $interval_east] {
    lappend role_orient $role $interval_orient
}
lappend role_orient $index_far $index_far_orient $index_near $index_near_orient
verdict macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"
foreach {role orient} $role_orient {
    set found [find_role $role]
    if {[llength $found] != 1} {
        verdict "macro $role" 0 "[llength $found] instances match"
        continue
    }
    set inst [lindex $found 0]
    set box($role) [$inst getBBox]
    verdict "orient $role" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient] (plan $orient)"
}
set tolerance [expr {round($track_pitch_y * $dbu)}]
if {[array size box] == 10} {
    set x_previous [$core xMin]
    set row_ok 1
    foreach role $jitter_row {
        if {[$box($role) yMin] != [$core yMin] || [$box($role) xMin] < $x_previous} {
            set row_ok 0
        }
        set x_previous [$box($role) xMax]
    }
    verdict "jitter row" $row_ok "south edge of the core, [join $jitter_row {, }] west to east"

    set mid [expr {([$core xMin] + [$core xMax]) / 2}]
    set row_ok 1
    foreach role [concat $interval_west $interval_east] {
        if {[$core yMax] - [$box($role) yMax] > $tolerance} {
            set row_ok 0
        }
    }
    foreach role $interval_west {
        if {[$box($role) xMax] > $mid} {
            set row_ok 0
        }
    }
    foreach role $interval_east {
        if {[$box($role) xMin] < $mid} {
            set row_ok 0
        }
    }
    if {[$box([lindex $interval_west 0]) xMax] > [$box([lindex $interval_west 1]) xMin] ||
        [$box([lindex $interval_east 0]) xMax] > [$box([lindex $interval_east 1]) xMin]} {
        set row_ok 0
    }
    verdict "interval row" $row_ok "north edge of the core, two macros each side of the channel"

    set far $box($index_far)
    set near $box($index_near)
    set centre_far [expr {([$far xMin] + [$far xMax]) / 2}]
    set centre_near [expr {([$near xMin] + [$near xMax]) / 2}]
    set stack_ok [expr {abs($centre_far - $mid) <= $dbu && abs($centre_near - $mid) <= $dbu &&
        [$near yMin] >= [$far yMax] && [$near yMin] - [$far yMax] <= round($macro_gap * $dbu) + $tolerance &&
        [$far yMin] > [$box([lindex $jitter_row 0]) yMax] &&
        [$near yMax] < [$box([lindex $interval_west 0]) yMin]}]
    verdict "index stack" $stack_ok "$index_far below $index_near, back to back at mid-width between the rows"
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
