# Metal-only change on the finished layout, first stage: the rows of the patch for each changed
# sink take spare gates from one cluster, the nearest to the pins they join, and the cut pins,
# the gates' inputs and the spare ties are connected anew. No cell is added, removed, moved or
# resized.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] change_common.tcl]

read_stage m0_start
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set patch_file $::env(FLOW_METAL_PATCH)
set differ_file $::env(FLOW_METAL_DIFFER)

# names of the synthesized netlist carry plain brackets, the database escapes them
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        fail "metal: no instance $name"
    }
    return $inst
}

proc find_iterm {path} {
    set split [string last / $path]
    set inst [find_inst [string range $path 0 [expr {$split - 1}]]]
    set pin [string range $path [expr {$split + 1}] end]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "metal: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# the sinks that the equivalence checker found to differ, by instance and pin
set differ {}
set handle [open $differ_file]
foreach line [split [read $handle] \n] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend differ $line
    }
}
close $handle

set patches {}
set handle [open $patch_file]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
        fail "metal: patch row '$line' has [llength $fields] fields, not 5"
    }
    lappend patches $fields
}
close $handle

set sinks {}
foreach patch $patches {
    if {[lindex $patch 1] ni $sinks} {
        lappend sinks [lindex $patch 1]
    }
}
if {[lsort $sinks] ne [lsort $differ]} {
    fail "metal: the patch changes the sinks {[lsort $sinks]}, the checker found {[lsort $differ]}"
}

# free spares: cluster gates whose inputs all sit on their cluster's ties
proc spare_free {inst} {
    if {![regexp {^spare_(\d+)_} [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_tied_* [$net getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc cluster_of {inst} {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    return $cluster
}

# a tie net of the spare's cluster at the given level, the one already on the gate if any
proc cluster_tie {spare level} {
    set cluster [cluster_of $spare]
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_tied_${cluster}_${level}_* [$net getName]]} {
            return $net
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_tied_${cluster}_${level}_* [$net getName]]} {
            return $net
        }
    }
    fail "metal: cluster $cluster has no $level tie"
}

proc touch {net} {
    $net setDoNotTouch 0
    dict set ::touched [$net getName] 1
}

set kinds {mux2 sg13g2_mux2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_2 buf sg13g2_buf_2}

# each sink's rows take their gates from one cluster: the one, among those with every kind
# free, with the least summed distance to the pins that the rows join outside the cluster
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[spare_free $inst]} {
        set box [$inst getBBox]
        dict lappend clusters [cluster_of $inst] [list $inst [[$inst getMaster] getName] [$box xCenter] [$box yCenter]]
    }
}
# a cluster whose ties have wire above the patch's routing layers would change those masks
# when a gate leaves its tie, so such clusters serve only when no other can
set top_layer [lindex [split $metal_route_layers -] end]
set low_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    lappend low_layers [$layer getName]
    if {[$layer getName] eq $top_layer} {
        break
    }
}
proc wire_above {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set layers [lmap box [[$shape getTechVia] getBoxes] {[$box getTechLayer] getName}]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer ni $::low_layers} {
                return 1
            }
        }
    }
    return 0
}
set high_ties [dict create]
foreach net [$block getNets] {
    if {[regexp {^spare_tied_(\d+)_} [$net getName]  -> cluster] && [wire_above $net]} {
        dict set high_ties $cluster 1
    }
}

set sink_cluster [dict create]
foreach sink $sinks {
    find_iterm $sink
    set points {}
    set needed [dict create]
    foreach patch $patches {
        lassign $patch name row_sink cut kind inputs
        if {$row_sink ne $sink} {
            continue
        }
        dict incr needed [dict get $kinds $kind]
        if {$cut ne "-"} {
            set cut_iterm [find_iterm $cut]
            lappend points [pin_centre $cut_iterm]
        }
        foreach input $inputs {
            set source [lindex [split $input =] 1]
            if {$source eq "cut"} {
                set driver [net_driver [$cut_iterm getNet]]
                if {$driver ne "NULL"} {
                    lappend points [pin_centre $driver]
                }
            } elseif {$source ni {low high} && [string index $source 0] ne "@"} {
                lappend points [pin_centre [find_iterm $source]]
            }
        }
    }
    set best {}
    set best_length {}
    set best_high 1
    dict for {cluster gates} $clusters {
        if {[dict exists $sink_cluster taken $cluster]} {
            continue
        }
        set high [dict exists $high_ties $cluster]
        set enough 1
        dict for {master count} $needed {
            if {[llength [lsearch -all -index 1 $gates $master]] < $count} {
                set enough 0
            }
        }
        if {!$enough} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach gate $gates {
            set x [expr {$x + [lindex $gate 2]}]
            set y [expr {$y + [lindex $gate 3]}]
        }
        set x [expr {$x / [llength $gates]}]
        set y [expr {$y / [llength $gates]}]
        set length 0.0
        foreach point $points {
            set length [expr {$length + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        }
        if {$best eq "" || $high < $best_high || ($high == $best_high && $length < $best_length)} {
            set best $cluster
            set best_length $length
            set best_high $high
        }
    }
    if {$best eq ""} {
        fail "metal: no free cluster holds the gates of $sink"
    }
    if {$best_high} {
        puts "metal: every free cluster for $sink has ties with wire above $top_layer"
    }
    dict set sink_cluster $sink $best
    dict set sink_cluster taken $best 1
    puts "metal: $sink takes cluster $best, [format %.1f [expr {$best_length / $dbu}]] um from its [llength $points] pins"
}
set touched [dict create]
set report {}
set used [dict create]
set row_nets [dict create]
foreach patch $patches {
    lassign $patch name sink cut kind inputs
    if {![dict exists $kinds $kind]} {
        fail "metal: patch $name asks for a $kind, spares hold [dict keys $kinds]"
    }
    set old_net NULL
    set cut_iterm NULL
    if {$cut ne "-"} {
        set cut_iterm [find_iterm $cut]
        set old_net [$cut_iterm getNet]
        if {$old_net eq "NULL"} {
            fail "metal: cut pin $cut has no net"
        }
    }

    # the pins that the gate joins: the cut pin, and the driver of each net it reads
    set points {}
    if {$cut_iterm ne "NULL"} {
        lappend points [pin_centre $cut_iterm]
    }
    set sources {}
    foreach input $inputs {
        lassign [split $input =] pin source
        dict set sources $pin $source
        if {$source eq "cut"} {
            if {$old_net eq "NULL"} {
                fail "metal: patch $name reads 'cut' but cuts no pin"
            }
            set driver [net_driver $old_net]
        } elseif {$source in {low high}} {
            continue
        } elseif {[string index $source 0] eq "@"} {
            set row [string range $source 1 end]
            if {![dict exists $row_nets $row]} {
                fail "metal: patch $name reads @$row, which no earlier row drives"
            }
            set driver [net_driver [dict get $row_nets $row]]
        } else {
            set driver [find_iterm $source]
        }
        if {$driver ne "NULL"} {
            lappend points [pin_centre $driver]
        }
    }

    # the free spare of that kind in the sink's cluster nearest to those pins
    set best NULL
    set best_length {}
    foreach gate [dict get $clusters [dict get $sink_cluster $sink]] {
        lassign $gate inst master x y
        if {$master ne [dict get $kinds $kind] || [dict exists $used [$inst getName]]} {
            continue
        }
        set length 0
        foreach point $points {
            set length [expr {$length + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        }
        if {$best eq "NULL" || $length < $best_length} {
            set best $inst
            set best_length $length
        }
    }
    if {$best eq "NULL"} {
        fail "metal: no free spare $kind for patch $name"
    }
    dict set used [$best getName] 1
    $best setDoNotTouch 0

    # the gate's output drives a new net, which takes the cut pin if there is one
    set out_net [odb::dbNet_create $block metal_$name]
    $out_net setSigType SIGNAL
    dict set row_nets $name $out_net
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $out_net
        }
    }
    touch $out_net
    if {$cut_iterm ne "NULL"} {
        set cut_inst [$cut_iterm getInst]
        set cut_kept [$cut_inst isDoNotTouch]
        $cut_inst setDoNotTouch 0
        touch $old_net
        $cut_iterm disconnect
        $cut_iterm connect $out_net
        $cut_inst setDoNotTouch $cut_kept
    }

    # inputs: ties stay where the level is right, the rest leave their tie
    dict for {pin source} $sources {
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "metal: spare [$best getName] has no pin $pin"
        }
        if {$source eq "cut"} {
            set net $old_net
        } elseif {$source in {low high}} {
            set net [cluster_tie $best $source]
        } elseif {[string index $source 0] eq "@"} {
            set net [dict get $row_nets [string range $source 1 end]]
        } else {
            set net [[find_iterm $source] getNet]
        }
        set tie [$iterm getNet]
        if {$tie eq $net} {
            continue
        }
        touch $tie
        touch $net
        $iterm disconnect
        $iterm connect $net
    }

    # spare pins that the row leaves alone must still sit on ties
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $sources [[$iterm getMTerm] getName]] &&
            ![string match spare_tied_* [[$iterm getNet] getName]]} {
            fail "metal: [$best getName] pin [[$iterm getMTerm] getName] is on [[$iterm getNet] getName]"
        }
    }
    $best setDoNotTouch 1
    set distance [format %.1f [expr {double($best_length) / $dbu}]]
    lappend report [list $name [cluster_of $best] [$best getName] $kind $cut [$out_net getName] $distance]
    puts "metal: $name takes [$best getName] (cluster [cluster_of $best]), $distance um to its pins"
}

set handle [open [file join $out_dir m1_spares.tsv] w]
puts $handle "# generated by flow/metal_edit.tcl: the spare gate of each patch row, its cluster, and the summed distance to the pins it joins"
puts $handle "# patch\tcluster\tgate\tkind\tcut\tnew_net\tdistance_um"
foreach row $report {
    puts $handle [join $row \t]
}
close $handle
write_list m1_touched.txt [lsort [dict keys $touched]]
write_db [file join $out_dir m1_edit.odb]
write_def [file join $out_dir m1_edit.def]
