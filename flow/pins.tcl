source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc group_ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {[llength $names] == 0} {
        fail "no port matches $patterns"
    }
    return [lsort -dictionary $names]
}

# band edges and the north channel from the placed macros
array set band [plan_bands]
lassign [north_channel] channel_west channel_east

set placed {}

# west and east edges, each group centred on its band
foreach {edge layer groups x} [list \
        west $west_layer $west_groups [um [$die xMin]] \
        east $east_layer $east_groups [um [$die xMax]]] {
    set pitch [expr {$pin_pitch_tracks * $track_pitch_y}]
    foreach group $groups {
        lassign $group pattern band_name
        set names [group_ports $pattern]
        lassign $band($band_name) low high
        set span [expr {([llength $names] - 1) * $pitch}]
        if {$span > $high - $low} {
            fail "$pattern needs $span um on the $edge edge, the $band_name band has [expr {$high - $low}]"
        }
        set y [expr {round(($low + $high - $span) / 2.0 / $track_pitch_y) * $track_pitch_y}]
        foreach name $names {
            place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
            lappend placed $name
            set y [expr {$y + $pitch}]
        }
    }
}

# north edge, in the north channel, clocks as near its centre as the groups allow
set pitch [expr {$pin_pitch_tracks * $track_pitch_x}]
set gap [expr {$pin_group_gap_tracks * $track_pitch_x}]
set spans {}
foreach group $north_groups {
    lappend spans [expr {([llength [group_ports $group]] - 1) * $pitch}]
}
set before 0.0
for {set i 0} {$i < $north_centre_group} {incr i} {
    set before [expr {$before + [lindex $spans $i] + $gap}]
}
set total [expr {[tcl::mathop::+ {*}$spans] + ([llength $spans] - 1) * $gap}]
set centre [expr {($channel_west + $channel_east) / 2.0}]
set start [expr {$centre - $before - [lindex $spans $north_centre_group] / 2.0}]
if {$total > $channel_east - $channel_west} {
    fail "north pins need $total um, the channel has [expr {$channel_east - $channel_west}] um"
}
set start [expr {ceil(max($start, $channel_west) / $track_pitch_x) * $track_pitch_x}]
if {$start + $total > $channel_east} {
    set start [expr {floor(($channel_east - $total) / $track_pitch_x) * $track_pitch_x}]
}
set x $start
set y [um [$die yMax]]
foreach group $north_groups {
    foreach name [group_ports $group] {
        place_pin -pin_name $name -layer $north_layer -location [list $x $y] -force_to_die_boundary
        lappend placed $name
        set x [expr {$x + $pitch}]
    }
    set x [expr {$x - $pitch + $gap}]
}

set missing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $placed $name] < 0} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    fail "ports in no pin group: [lrange $missing 0 9]"
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    fail "a port is in two pin groups"
}
puts "pins: [llength $placed] placed"

write_db [file join $out_dir 2_pins.odb]
