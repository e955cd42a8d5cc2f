# points {x y item} cut along their longer side into groups of at most size points, each
# within span (half perimeter, database units); the count of groups is the least that size
# allows, unless span asks for more
proc location_clusters {points size span} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $size && $dx + $dy <= $span)} {
        return [list $points]
    }
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set low_groups [expr {$groups / 2}]
    set high_groups [expr {$groups - $low_groups}]
    set low [expr {round(double($count) * $low_groups / $groups)}]
    set low [expr {min(max($low, $count - $size * $high_groups, 1), $size * $low_groups, $count - 1)}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
    return [concat [location_clusters [lrange $sorted 0 [expr {$low - 1}]] $size $span] \
        [location_clusters [lrange $sorted $low end] $size $span]]
}

proc cluster_centre {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($x / double($count))}] [expr {round($y / double($count))}]]
}

# nearest point in the core outside the macros and their halos
proc free_spot {x y} {
    set block [ord::get_db_block]
    set halo [expr {round($::macro_halo * [$block getDefUnits])}]
    set core [$block getCoreArea]
    if {![info exists ::macro_keepouts]} {
        set ::macro_keepouts {}
        foreach inst [all_macros] {
            set box [$inst getBBox]
            lappend ::macro_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set candidates [list [list $x $y]]
    for {set round 0} {$round < 4} {incr round} {
        set best {}
        set best_distance {}
        set next {}
        foreach point $candidates {
            lassign $point px py
            set px [expr {min(max($px, [$core xMin]), [$core xMax])}]
            set py [expr {min(max($py, [$core yMin]), [$core yMax])}]
            set inside {}
            foreach box $::macro_keepouts {
                lassign $box x0 y0 x1 y1
                if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                    lappend inside $box
                }
            }
            if {[llength $inside] == 0} {
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $px $py]
                    set best_distance $distance
                }
                continue
            }
            foreach box $inside {
                lassign $box x0 y0 x1 y1
                lappend next [list $x0 $py] [list $x1 $py] [list $px $y0] [list $px $y1]
            }
        }
        if {$best ne ""} {
            return $best
        }
        set candidates $next
    }

    # no spot clear after four steps: the legaliser takes it from the core
    return [lindex $candidates 0]
}

# new cell near a point, for legalisation
proc put_near {inst x y} {
    lassign [free_spot $x $y] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
