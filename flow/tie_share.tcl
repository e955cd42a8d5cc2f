set block [ord::get_db_block]
set db [ord::get_db]
set span [expr {round($tie_span * [$block getDefUnits])}]

foreach {level master_name pin} $tie_cells {
    set master [$db findMaster $master_name]

    # every tied pin of this level, freed from its own tie cell
    set points {}
    set removed 0
    set kept 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]

        # a port tied in the netlist keeps its tie cell
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            incr kept
            continue
        }
        odb::dbInst_destroy $inst
        incr removed
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend points [list [$box xCenter] [$box yCenter] $iterm]
        }
        odb::dbNet_destroy $net
    }
    if {[llength $points] == 0} {
        puts "ties $level: $removed cells without loads removed, $kept kept on ports"
        continue
    }

    # one tie cell for each cluster of pins; the repairs would part a cluster whose wire
    # outweighs its pins, as at the macro pins beyond the halo, so they keep off its cells
    set index 0
    set tie_names {}
    foreach group [location_clusters $points $fanout_limit $span] {
        set tie [odb::dbInst_create $block $master "tie_${level}_$index"]
        set net [odb::dbNet_create $block "tied_${level}_$index"]
        [$tie findITerm $pin] connect $net
        foreach point $group {
            [lindex $point 2] connect $net
        }
        put_near $tie {*}[cluster_centre $group]
        lappend tie_names [$tie getName]
        incr index
    }
    set_dont_touch [get_cells $tie_names]
    puts "ties $level: [llength $points] pins on $removed $master_name cells now share $index, at most $fanout_limit pins within $tie_span um each ($kept kept on ports)"
}
