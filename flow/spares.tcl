# cluster content: role, master, and the level each input is tied to. NAND inputs go low and
# NOR inputs high, so that each series stack is off and leaks least; the flop is held in reset
# with its clock low, so that its Q is a known 0 and it is no clock sink
set spare_cluster {
    nand2_0 sg13g2_nand2_1   {A low B low}
    nand2_1 sg13g2_nand2_1   {A low B low}
    nor2_0  sg13g2_nor2_1    {A high B high}
    nor2_1  sg13g2_nor2_1    {A high B high}
    inv_0   sg13g2_inv_2     {A high}
    inv_1   sg13g2_inv_2     {A high}
    mux2    sg13g2_mux2_1    {A0 low A1 low S low}
    buf     sg13g2_buf_2     {A low}
    flop    sg13g2_sdfrbpq_1 {D low SCD low SCE low CLK low RESET_B low}
}
set spare_ties {low {sg13g2_tielo L_LO} high {sg13g2_tiehi L_HI}}

# spare gates as a share of the placed cells, and the cells near which changes are likely
set spare_budget_share 0.01
set spare_unit_patterns {u_counters.* u_regs.* *u_drain* *u_rebuild*}

# a tile of the lattice earns a cluster once it holds this many of those cells
set spare_tile_least 5

proc spare_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_register {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" &&
                  [$master findMTerm GCLK] eq "NULL" && [$master findMTerm GATE] eq "NULL" &&
                  [$master findMTerm GATE_N] eq "NULL"}]
}

# tiles of the lattice at this pitch that hold enough targets, with the targets' centroid
proc spare_tiles {points pitch x0 y0} {
    set tiles [dict create]
    foreach point $points {
        lassign $point x y
        set key [list [expr {($x - $x0) / $pitch}] [expr {($y - $y0) / $pitch}]]
        if {[dict exists $tiles $key]} {
            lassign [dict get $tiles $key] count sum_x sum_y
            dict set tiles $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        } else {
            dict set tiles $key [list 1 $x $y]
        }
    }
    set kept {}
    foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $tiles]]] {
        lassign [dict get $tiles $key] count sum_x sum_y
        if {$count >= $::spare_tile_least} {
            lappend kept [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
        }
    }
    return $kept
}

proc spare_keepout {x0 y0 x1 y1} {
    foreach box $::spare_keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# nearest free sites for a cell of this width around a point: the rows' gaps between placed
# cells, outside the halos and the capture strips
proc spare_free_spot {width tx ty} {
    set best {}
    set best_cost {}
    foreach y [spare_rows_near $ty] {
        set dy [expr {abs($y + $::spare_row_height / 2 - $ty)}]
        if {$best ne "" && $dy >= $best_cost} {
            break
        }
        set taken [dict get $::spare_taken $y]
        foreach segment [dict get $::spare_rows $y] {
            lassign $segment row_x0 row_x1 site orient
            set start $row_x0
            foreach interval [concat $taken [list [list $row_x1 $row_x1]]] {
                lassign $interval cell_x0 cell_x1
                if {$cell_x1 <= $start} {
                    continue
                }
                set gap_x1 [expr {min($cell_x0, $row_x1)}]
                if {$gap_x1 - $start >= $width} {
                    set x [expr {min(max($tx - $width / 2, $start), $gap_x1 - $width)}]
                    set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
                    if {$x + $width > $gap_x1} {
                        set x [expr {$x - $site}]
                    }
                    set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
                    if {$x >= $start && ($best eq "" || $cost < $best_cost) &&
                        ![spare_keepout $x $y [expr {$x + $width}] [expr {$y + $::spare_row_height}]]} {
                        set best [list $x $y $orient]
                        set best_cost $cost
                    }
                }
                set start [expr {max($start, $cell_x1)}]
                if {$start >= $row_x1} {
                    break
                }
            }
        }
    }
    return $best
}

# row bottoms, nearest row centre first
proc spare_rows_near {ty} {
    set ys $::spare_row_ys
    set ty [expr {$ty - $::spare_row_height / 2}]
    set above [lsearch -sorted -integer -bisect $ys $ty]
    set below [expr {$above + 1}]
    set order {}
    while {$above >= 0 || $below < [llength $ys]} {
        if {$below >= [llength $ys] || ($above >= 0 &&
            abs([lindex $ys $above] - $ty) <= abs([lindex $ys $below] - $ty))} {
            lappend order [lindex $ys $above]
            incr above -1
        } else {
            lappend order [lindex $ys $below]
            incr below
        }
    }
    return $order
}

proc spare_take {y x0 x1} {
    set taken [dict get $::spare_taken $y]
    set index 0
    foreach interval $taken {
        if {[lindex $interval 0] >= $x0} {
            break
        }
        incr index
    }
    dict set ::spare_taken $y [linsert $taken $index [list $x0 $x1]]
}

proc spare_put {inst tx ty} {
    set width [[$inst getMaster] getWidth]
    set spot [spare_free_spot $width $tx $ty]
    if {$spot eq ""} {
        fail "spares: no free row space for [$inst getName]"
    }
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    spare_take $y $x [expr {$x + $width}]
}

proc add_spare_cells {args} {
    set options [dict create -budget "" -pitch "" -report ""]
    foreach {name value} $args {
        if {![dict exists $options $name]} {
            fail "add_spare_cells: unknown option $name"
        }
        dict set options $name $value
    }
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]

    # fill is taken out here if the caller left it in; the caller fills again after routing
    set fillers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr fillers
        }
    }
    if {$fillers > 0} {
        remove_fillers
        puts "spares: $fillers fill cells removed"
    }

    # cells by kind, and the start placement of every one
    set placed 0
    set points {}
    set start [dict create]
    set units [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name]} {
            fail "add_spare_cells: $name exists already"
        }
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            fail "add_spare_cells: $name is not placed"
        }
        set master [$inst getMaster]
        dict set start $name [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
        if {[$master isBlock]} {
            continue
        }
        incr placed
        set plain [string map {\\ ""} $name]
        set target [spare_register $master]
        foreach pattern $::spare_unit_patterns {
            if {[string match $pattern $plain]} {
                set target 1
                dict incr units $pattern
            }
        }
        if {$target} {
            lappend points [spare_centre [$inst getBBox]]
        }
    }
    set budget [dict get $options -budget]
    if {$budget eq ""} {
        set budget [expr {round($::spare_budget_share * $placed)}]
    }
    foreach pattern $::spare_unit_patterns {
        if {![dict exists $units $pattern]} {
            fail "add_spare_cells: no cell matches $pattern"
        }
    }

    # keep-outs: the macros with their halos, and the capture strips
    set halo [expr {round($::macro_halo * $dbu)}]
    set ::spare_keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # rows and the spans that cells take in them
    set ::spare_rows [dict create]
    set ::spare_taken [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        set ::spare_row_height [$site getHeight]
        dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
        dict set ::spare_taken [$box yMin] {}
    }
    set ::spare_row_ys [lsort -integer [dict keys $::spare_rows]]
    set spans [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    dict for {y list} $spans {
        if {[dict exists $::spare_taken $y]} {
            dict set ::spare_taken $y [lsort -integer -index 0 $list]
        }
    }

    # lattice pitch in steps of 5 um: the one whose tiles give the count of clusters nearest the
    # budget, the finer at a tie, since the count does not fall steadily with the pitch
    set gates [expr {[llength $::spare_cluster] / 3}]
    set core [$block getCoreArea]
    set pitch [dict get $options -pitch]
    if {$pitch ne ""} {
        set pitch [expr {round($pitch * $dbu)}]
    } else {
        set wanted [expr {max(1, round(double($budget) / $gates))}]
        set best_miss ""
        for {set step [expr {round($::spare_max_pitch * $dbu)}]} {$step >= 20 * $dbu} {incr step [expr {-5 * $dbu}]} {
            set miss [expr {abs([llength [spare_tiles $points $step [$core xMin] [$core yMin]]] - $wanted)}]
            if {$best_miss eq "" || $miss <= $best_miss} {
                set pitch $step
                set best_miss $miss
            }
        }
    }
    set tiles [spare_tiles $points $pitch [$core xMin] [$core yMin]]

    # clusters at the tiles' centroids, gates first, then their ties beside the pins they hold
    set spares {}
    set tie_nets {}
    set clusters {}
    set index 0
    foreach tile $tiles {
        lassign $tile tx ty count
        set tied {}
        foreach {role master_name pins} $::spare_cluster {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${index}_$role]
            spare_put $inst $tx $ty
            lappend spares $inst
            foreach {pin level} $pins {
                dict lappend tied $level [$inst findITerm $pin]
            }
        }
        foreach {level iterms} $tied {
            lassign [dict get $::spare_ties $level] master_name pin
            set master [$db findMaster $master_name]
            set sorted [lsort -integer -index 0 [lmap iterm $iterms {
                concat [spare_centre [$iterm getBBox]] [list $iterm]
            }]]
            set groups [expr {([llength $sorted] + $::fanout_limit - 1) / $::fanout_limit}]
            set size [expr {([llength $sorted] + $groups - 1) / $groups}]
            for {set group 0} {$group < $groups} {incr group} {
                set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
                set tie [odb::dbInst_create $block $master spare_tie_${index}_${level}_$group]
                set net [odb::dbNet_create $block spare_tied_${index}_${level}_$group]
                [$tie findITerm $pin] connect $net
                foreach member $members {
                    [lindex $member 2] connect $net
                }
                set sum_x 0
                set sum_y 0
                foreach member $members {
                    incr sum_x [lindex $member 0]
                    incr sum_y [lindex $member 1]
                }
                spare_put $tie [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
                lappend spares $tie
                lappend tie_nets $net
            }
        }
        lappend clusters [list $index $count]
        incr index
    }
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    global_connect

    # legal places with every other cell held where it stands
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            continue
        }
        lassign [dict get $start $name] status location orient
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        fail "spares: [llength $moved] cells of the start placement moved, first [lindex $moved 0]"
    }
    foreach inst $spares {
        set box [$inst getBBox]
        if {[spare_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            fail "spares: [$inst getName] lies in a halo or a capture strip"
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "spares: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
            }
        }
    }

    # reach: Manhattan distance from each target cell to the nearest cluster's flop
    set clusters [lmap cluster $clusters {
        lassign $cluster number count
        list $number {*}[spare_centre [[$block findInst spare_${number}_flop] getBBox]] $count
    }]
    set distances {}
    foreach point $points {
        lassign $point x y
        set nearest {}
        foreach cluster $clusters {
            set distance [expr {abs($x - [lindex $cluster 1]) + abs($y - [lindex $cluster 2])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        lappend distances $nearest
    }
    set distances [lsort -integer $distances]
    set worst [expr {[lindex $distances end] / double($dbu)}]
    set typical [expr {[lindex $distances [expr {int(0.95 * ([llength $distances] - 1))}]] / double($dbu)}]

    if {[dict get $options -report] ne ""} {
        set handle [open [dict get $options -report] w]
        puts $handle "cluster\tx_um\ty_um\ttile_targets"
        foreach cluster $clusters {
            lassign $cluster number x y count
            puts $handle [format "%d\t%.2f\t%.2f\t%d" $number [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count]
        }
        close $handle
    }
    set gate_count [expr {$index * $gates}]
    puts [format "spares: %d cells in %d clusters, pitch %.0f um, %d tie cells, budget %d gates (%.0f%% of %d placed cells),\
        %d registers and cells of %s within %.0f um of a cluster (95%% within %.0f um), start placement unmoved" \
        $gate_count $index [expr {$pitch / double($dbu)}] [expr {[llength $spares] - $gate_count}] $budget \
        [expr {100.0 * $::spare_budget_share}] $placed [llength $points] [join $::spare_unit_patterns ", "] $worst $typical]
    return [lmap inst $spares {$inst getName}]
}
