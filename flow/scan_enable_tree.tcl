set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_en] getNet]
set first_master [$db findMaster [lindex $scan_enable_buffers 0]]
unset_dont_touch [get_nets [$port_net getName]]

# levels of buffers over points {x y pin}, clustered by location at the fanout limit, until
# at most stop remain; only the first level is bound by span
proc scan_enable_levels {points name stop span} {
    set block [ord::get_db_block]
    set levels {}
    set level 0
    while {[llength $points] > $stop} {
        incr level
        set buffers {}
        set next {}
        set index 0
        foreach group [location_clusters $points $::fanout_limit [expr {$level == 1 ? $span : 1 << 62}]] {
            set buffer [odb::dbInst_create $block $::first_master "${name}_${level}_$index"]
            set net [odb::dbNet_create $block "[regsub {_tree} $name {}]_${level}_$index"]
            [$buffer findITerm X] connect $net
            foreach point $group {
                set iterm [lindex $point 2]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
            }
            put_near $buffer {*}[cluster_centre $group]
            set box [$buffer getBBox]
            lappend buffers $buffer
            lappend next [list [$box xCenter] [$box yCenter] [$buffer findITerm A]]
            incr index
        }
        lappend levels $buffers
        set points $next
    }
    return [list $levels $points]
}

# SCE pins
set points {}
set gate_points {}
foreach iterm [$port_net getITerms] {
    set box [$iterm getBBox]
    if {[[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gate_points [list [$box xCenter] [$box yCenter] $iterm]
    } else {
        lappend points [list [$box xCenter] [$box yCenter] $iterm]
    }
}
set sinks [llength $points]

# the clock tree step moves clock gates towards their registers, and their clock comes early,
# so they take a short branch of their own that the later repairs may rebuffer
set gate_levels {}
set tops {}
if {[llength $gate_points] > 0} {
    lassign [scan_enable_levels $gate_points scan_enable_tree_gate 1 [expr {1 << 62}]] gate_levels gate_top
    lappend tops {*}$gate_top
}
lassign [scan_enable_levels $points scan_enable_tree [expr {$fanout_limit - [llength $tops]}] \
    [expr {round($scan_enable_leaf_span * [$block getDefUnits])}]] tree_levels tree_top
lappend tops {*}$tree_top

# root beside the port
set root [odb::dbInst_create $block $first_master "scan_enable_tree_0_0"]
set root_net [odb::dbNet_create $block "scan_enable_0_0"]
[$root findITerm X] connect $root_net
foreach point $tops {
    set iterm [lindex $point 2]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $root_net
}
[$root findITerm A] connect $port_net
set port_box [[$block findBTerm scan_en] getBBox]
put_near $root [$port_box xCenter] [$port_box yCenter]
set scan_enable_levels [concat $tree_levels [list [list $root]]]

# repeaters on links longer than the reach, spread evenly between the buffer and its load;
# the sizing below takes each chain after the load that it serves and before its driver
set reach [expr {round($scan_enable_reach * [$block getDefUnits])}]
set sizing_order {}
set repeaters 0
foreach buffers $scan_enable_levels {
    foreach buffer $buffers {
        set net [[$buffer findITerm X] getNet]
        set driver_box [$buffer getBBox]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load_box [$iterm getBBox]
            set dx [expr {[$load_box xCenter] - [$driver_box xCenter]}]
            set dy [expr {[$load_box yCenter] - [$driver_box yCenter]}]
            set steps [expr {int(ceil((abs($dx) + abs($dy)) / double($reach)))}]
            for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
                set repeater [odb::dbInst_create $block $first_master "scan_enable_tree_repeater_$repeaters"]
                set link [odb::dbNet_create $block "scan_enable_repeater_$repeaters"]
                $iterm disconnect
                $iterm connect $link
                [$repeater findITerm X] connect $link
                [$repeater findITerm A] connect $net
                put_near $repeater [expr {[$driver_box xCenter] + $dx * $step / $steps}] \
                    [expr {[$driver_box yCenter] + $dy * $step / $steps}]
                lappend sizing_order $repeater
                set iterm [$repeater findITerm A]
                incr repeaters
            }
        }
    }
    lappend sizing_order {*}$buffers
}
set gate_buffers [concat {*}$gate_levels]
set gate_cells [lmap buffer $gate_buffers {$buffer getName}]
set gate_nets [lmap buffer $gate_buffers {[[$buffer findITerm X] getNet] getName}]

# the repairs keep off the tree; its nets are at the fanout limit, which the repair would
# otherwise split again, and a net under dont_touch takes no antenna diode either
set scan_enable_cells [lmap buffer $sizing_order {$buffer getName}]
set scan_enable_nets [list [$port_net getName]]
foreach buffer $sizing_order {
    lappend scan_enable_nets [[[$buffer findITerm X] getNet] getName]
}
set_dont_touch [get_cells [concat $scan_enable_cells $gate_cells]]
set_dont_touch [get_nets [concat $scan_enable_nets $gate_nets]]
puts "scan-enable tree: $sinks register pins, [llength $sizing_order] buffers in [llength $scan_enable_levels] levels\
    ([join [lmap buffers $scan_enable_levels {llength $buffers}] { + }], leaves first) and $repeaters repeaters;\
    [llength $gate_points] clock gate pins, [llength $gate_buffers] buffers in [llength $gate_levels] levels"

# each buffer the smallest that keeps the slew at its loads under its target, loads first;
# twice, since a smaller driver above slows the input of the one below. The clock gates'
# branch is left to the repairs from here on.
proc size_scan_enable_tree {} {
    unset_dont_touch [get_cells [concat $::scan_enable_cells $::gate_cells]]

    # the placement draws the root towards its loads, which leaves a long port net that
    # takes an antenna fault and, under dont_touch, no diode
    set port_box [[[ord::get_db_block] findBTerm scan_en] getBBox]
    put_near $::root [$port_box xCenter] [$port_box yCenter]

    estimate_parasitics -placement
    set leaves [lindex $::scan_enable_levels 0]
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach buffer [concat $::gate_buffers $::sizing_order] {
            set name [$buffer getName]
            set target [expr {$buffer in $leaves ? $::scan_enable_slew : $::scan_enable_trunk_slew}]
            set loads [get_pins -of_objects [get_nets [[[$buffer findITerm X] getNet] getName]] -filter "direction == input"]
            set start [expr {$pass == 0 ? 0 : [lsearch $::scan_enable_buffers [[$buffer getMaster] getName]]}]
            foreach cell [lrange $::scan_enable_buffers $start end] {
                replace_cell $name $cell
                set worst 0.0
                foreach load $loads {
                    set worst [expr {max($worst, [get_property $load slew_max])}]
                }
                if {$worst <= $target} {
                    break
                }
            }
        }
    }
    set_dont_touch [get_cells $::scan_enable_cells]
    unset_dont_touch [get_nets $::gate_nets]
    set sizes {}
    foreach buffer [concat $::gate_buffers $::sizing_order] {
        dict incr sizes [[$buffer getMaster] getName]
    }
    puts "scan-enable tree: sizes $sizes"
}

# slew, capacitance and fanout of every tree net within limits, since no repair may mend them
proc check_scan_enable_tree {} {
    set failing 0
    set worst 0.0
    foreach net $::scan_enable_nets {
        with_output_to_variable text {
            report_check_types -max_slew -max_capacitance -max_fanout -violators -net $net
        }
        if {[string trim $text] ne ""} {
            if {$failing < 5} {
                puts $text
            }
            incr failing
        }
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    puts [format "scan-enable tree: %d nets, worst slew %.3f ns, %d over a limit" [llength $::scan_enable_nets] $worst $failing]
    if {$failing > 0} {
        fail "scan-enable tree: $failing nets break their slew, capacitance or fanout limit"
    }
}
