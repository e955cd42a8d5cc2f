# Functional change on the finished layout, first stage: the plan's cells and connections,
# the dead gates swept, the new cells placed beside their loads with every start cell
# locked, new registers on the clock tree and the scan chains, and the spare cells.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] change_common.tcl]

read_corner_stage c0_start
read_tree_constraints
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set plan_file $::env(FLOW_CHANGE_PLAN)

# start cells, fill aside: the fill goes now and comes back after routing
remove_fillers
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "change: no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "change: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "change: no net $name"
    }
    return $net
}

# nets that the flow keeps from repair (the scan-enable tree) take a new load all the same
proc connect_kept {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# a flop of the synthesized netlist takes its scan twin, as the scan swap gave every start flop
proc layout_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail "change: no master $name"
    }
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
        set twin [[ord::get_db] findMaster [regsub {^sg13g2_} $name sg13g2_s]]
        if {$twin eq "NULL"} {
            fail "change: flop master $name has no scan twin"
        }
        return $twin
    }
    return $master
}

# the plan, in order
set touched [dict create]
set new_insts {}
set new_regs {}
set pending_ties {}
set pending_clocks {}
set seeds {}
set rewired 0
set handle [open $plan_file]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    set field [split $line \t]
    set op [lindex $field 0]
    switch $op {
        net {
            odb::dbNet_create $block [lindex $field 1]
        }
        inst - reg {
            # the database keeps a bracket of a flattened name escaped, as the start's registers have it
            set name [string map {[ \\[ ] \\]} [lindex $field 1]]
            set inst [odb::dbInst_create $block [layout_master [lindex $field 2]] $name]
            lappend new_insts $inst
            if {$op eq "reg"} {
                lappend new_regs $inst
            }
        }
        conn {
            set iterm [find_iterm [find_inst [lindex $field 1]] [lindex $field 2]]
            set net [find_net [lindex $field 3]]
            $iterm connect $net
            touch $net
        }
        rewire {
            set iterm [find_iterm [find_inst [lindex $field 1]] [lindex $field 2]]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend seeds [$old getName]
                touch $old
            }
            set net [find_net [lindex $field 3]]
            $iterm connect $net
            touch $net
            incr rewired
        }
        tie {
            lappend pending_ties [lrange $field 1 3]
        }
        clock {
            lappend pending_clocks [lrange $field 1 3]
        }
        default {
            fail "change: $plan_file has an operation '$op' that this stage does not take"
        }
    }
}
close $handle
puts "change: [llength $new_insts] cells and [llength $new_regs] registers added, $rewired sink pins rewired"

# gates left without loads go, and then their own drivers, as far as they serve nothing else
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} {
        return 0
    }
    foreach pin {CLK GATE GATE_N GCLK} {
        if {[$master findMTerm $pin] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set removed {}
set queue $seeds
while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        if {[llength [$net getITerms]] == 0} {
            dict unset touched $name
            odb::dbNet_destroy $net
        }
        continue
    }
    set inst [$driver getInst]
    if {![removable $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set in [$iterm getNet]
        if {$in ne "NULL" && [$iterm isInputSignal]} {
            lappend queue [$in getName]
            touch $in
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    dict unset touched $name
    odb::dbNet_destroy $net
}
puts "change: [llength $removed] gates without loads removed"

# new cells go where their nets pull them: each takes, over its nets, the mean of the
# other pins' places (a net's pull shared among its pins), with start cells fixed, until the
# places settle; then legalisation puts them on free sites nearby
set core [$block getCoreArea]
set new_set [dict create]
foreach inst $new_insts {
    dict set new_set [$inst getName] $inst
}
set pins_of [dict create]
set place [dict create]
foreach inst $new_insts {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set fixed {}
        set movable {}
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            if {[dict exists $new_set [$peer getName]]} {
                lappend movable [$peer getName]
            } else {
                lassign [$peer getLocation] x y
                lappend fixed [list $x $y]
            }
        }
        set count [expr {[llength $fixed] + [llength $movable]}]
        if {$count == 0 || $count > 32} {
            continue
        }
        lappend nets [list $fixed $movable [expr {1.0 / $count}]]
    }
    dict set pins_of [$inst getName] $nets
}
for {set pass 0} {$pass < 60} {incr pass} {
    set next [dict create]
    foreach inst $new_insts {
        set name [$inst getName]
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach entry [dict get $pins_of $name] {
            lassign $entry fixed movable share
            foreach point $fixed {
                set sum_x [expr {$sum_x + $share * [lindex $point 0]}]
                set sum_y [expr {$sum_y + $share * [lindex $point 1]}]
                set weight [expr {$weight + $share}]
            }
            foreach peer $movable {
                if {[dict exists $place $peer]} {
                    lassign [dict get $place $peer] x y
                    set sum_x [expr {$sum_x + $share * $x}]
                    set sum_y [expr {$sum_y + $share * $y}]
                    set weight [expr {$weight + $share}]
                }
            }
        }
        if {$weight > 0} {
            dict set next $name [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
        }
    }
    set place $next
}
foreach inst $new_insts {
    set name [$inst getName]
    if {![dict exists $place $name]} {
        fail "change: new cell $name has no placed neighbour"
    }
    lassign [dict get $place $name] x y
    set x [expr {max([$core xMin], min(int($x), [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min(int($y), [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# only the new cells move in legalisation
proc lock_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_insts [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_insts $name]} {
            $inst setPlacementStatus [lindex [dict get $::start_insts $name] 2]
        }
    }
}
lock_start_cells
detailed_placement
unlock_start_cells

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# the nearest net whose driver passes a test and that has room under the fanout limit
proc nearest_net {inst test} {
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![{*}$test $net $driver]} {
            continue
        }
        if {[llength [net_loads $net]] >= $::fanout_limit} {
            continue
        }
        set d [distance [$driver getInst] $x $y]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

# a leaf of the root's tree with a scan flop on it, so that a new flop joins that flop's chain
proc clock_leaf_of {root net driver} {
    if {![regexp "^clknet_leaf_\\d+_[string map {. \\.} $root]\$" [$net getName]]} {
        return 0
    }
    foreach iterm [net_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm SCD] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc tie_of {value net driver} {
    set master [[$driver getInst] getMaster]
    if {$value} {
        return [expr {[$master getName] eq "sg13g2_tiehi" && ![[$driver getInst] isDoNotTouch]}]
    }
    return [expr {[$master getName] eq "sg13g2_tielo" && ![[$driver getInst] isDoNotTouch]}]
}

proc scan_enable_leaf {net driver} {
    if {![string match scan_enable_tree_* [[$driver getInst] getName]]} {
        return 0
    }
    foreach iterm [net_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            return 1
        }
    }
    return 0
}

# the leaf of a root's tree, with room under the fanout limit, whose sinks lie nearest a new
# register's place: the register then moves beside those sinks, so that it adds no long branch
# to the leaf, and its data moves as little as it can
proc sink_centre {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [net_loads $net] {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc nearest_leaf {inst root} {
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![clock_leaf_of $root $net $driver]} {
            continue
        }
        if {[llength [net_loads $net]] >= $::fanout_limit} {
            continue
        }
        lassign [sink_centre $net] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

# clocks of new registers: a leaf of the tree near it, within the fanout limit
set new_sinks {}
foreach item $pending_clocks {
    lassign $item name pin root
    set inst [find_inst $name]
    set net [nearest_leaf $inst $root]
    if {$net eq "NULL"} {
        fail "change: no leaf of $root's tree has room for $name"
    }
    # the register moves beside the leaf's other sinks: the leaf buffer was sized for their
    # wire, and a long branch to the register would slow every edge on it
    $inst setLocation {*}[sink_centre $net]
    connect_kept [find_iterm $inst $pin] $net
    touch $net
    lappend new_sinks [join [list $name $pin [$net getName]] \t]
    puts "change: $name/$pin joins [$net getName] ([llength [net_loads $net]] loads) and moves beside its sinks"
}
if {[llength $pending_clocks] > 0} {
    lock_start_cells
    detailed_placement
    unlock_start_cells
}

# tied pins take a shared tie near them
set new_ties 0
foreach item $pending_ties {
    lassign $item name pin value
    set inst [find_inst $name]
    set net [nearest_net $inst [list tie_of $value]]
    if {$net eq "NULL"} {
        set cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set out [expr {$value ? "L_HI" : "L_LO"}]
        set tie [odb::dbInst_create $block [$db findMaster $cell] "eco_tie_[incr new_ties]"]
        set net [odb::dbNet_create $block "eco_tied_$new_ties"]
        [$tie findITerm $out] connect $net
        lassign [$inst getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend new_insts $tie
    }
    connect_kept [find_iterm $inst $pin] $net
    touch $net
}

# scan: each new flop takes the scan enable near it and joins the chain before a flop of its
# own leaf, so that the chain changes no clock
foreach inst $new_regs {
    set name [$inst getName]
    set net [nearest_net $inst scan_enable_leaf]
    if {$net eq "NULL"} {
        fail "change: no scan-enable leaf has room for $name"
    }
    connect_kept [find_iterm $inst SCE] $net
    touch $net
    set leaf [[find_iterm $inst CLK] getNet]
    lassign [$inst getLocation] x y
    set next NULL
    foreach iterm [$leaf getITerms] {
        set peer [$iterm getInst]
        if {$peer eq $inst || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set scd [$peer findITerm SCD]
        if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
            continue
        }
        if {$next eq "NULL" || [distance $peer $x $y] < [distance $next $x $y]} {
            set next $peer
        }
    }
    if {$next eq "NULL"} {
        fail "change: no scan flop on [$leaf getName] to put $name before"
    }
    set scd [$next findITerm SCD]
    set chain_net [$scd getNet]
    set kept [$chain_net isDoNotTouch]
    $chain_net setDoNotTouch 0
    $scd disconnect
    [find_iterm $inst SCD] connect $chain_net
    $chain_net setDoNotTouch $kept
    set q [[find_iterm $inst Q] getNet]
    if {$q eq "NULL"} {
        fail "change: $name has no output net"
    }
    $scd connect $q
    touch $chain_net
    touch $q
    puts "change: $name enters the chain before [$next getName]"
}

# spares, in the free space that the change left
add_spare_cells -report [file join $out_dir c1_spares.tsv]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}

foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# the copied cones are the synthesized netlist's, sized for no wires: setup and slew are
# repaired on the placement's estimate, as the flow does ahead of the clock tree, with every
# start cell and every unchanged net kept
keep_unchanged [list dict exists $start_insts] $touched
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}
lock_start_cells
estimate_parasitics -placement
report_corner_slacks placed
repair_design -slew_margin $slew_margin
set_opt_config -area_per_period 30 -effort high
repair_timing -setup -setup_margin $change_setup_margin -skip_placing_again -remap
report_corner_slacks repaired
free_kept
foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}

# every new cell legal, every start cell where it was
detailed_placement
unlock_start_cells
global_connect
check_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name]} {
        lassign [dict get $start_insts $name] location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr moved
            puts "change: start cell $name moved"
        }
    }
}
if {$moved > 0} {
    fail "change: $moved start cells moved"
}


# lists for the next stages and the run record
write_list c1_start.txt [lsort [dict keys $start_insts]]
write_list c1_removed.txt [lsort $removed]
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        lappend added [$inst getName]
    }
}
write_list c1_added.txt [lsort $added]
write_list c1_touched.txt [lsort [dict keys $touched]]
write_list c1_sinks.txt $new_sinks
puts "change: [llength $added] cells added (spares and ties included), [llength $removed] removed,\
    [dict size $touched] nets to route again, no start cell moved"

write_db [file join $out_dir c1_edit.odb]
