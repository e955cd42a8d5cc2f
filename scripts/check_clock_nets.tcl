source [file join [file dirname [info script]] .. flow settings.tcl]

proc give_up {message} {
    puts "check_clock_nets: FAIL ($message)"
    exit 1
}

if {![info exists ::env(CHECK_DEF)] || $::env(CHECK_DEF) eq ""} {
    give_up "no layout: CHECK_DEF is not set"
}
if {![file exists $::env(CHECK_DEF)]} {
    give_up "no layout: $::env(CHECK_DEF) does not exist"
}
set def_file $::env(CHECK_DEF)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set clock_ports {clk reg_clk}
if {[info exists ::env(CHECK_CLOCK_PORTS)]} {
    set clock_ports $::env(CHECK_CLOCK_PORTS)
}

# rule for wires above the leaves
set allowed_layers {Metal4 Metal5}
set min_width 0.4
set min_spacing 0.42
set pad_length 1.5

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# buffers, inverters and clock gates pass the clock on; every other load is a sink
proc clock_input {iterm} {
    if {![$iterm isInputSignal]} {
        return 0
    }
    set master [[$iterm getInst] getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch -- [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# clock tree from the root ports
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "clock port $port is missing or unconnected"
    }
    lappend queue [$bterm getNet]
}
set seen {}
set upper_nets {}
set leaf_nets 0
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set tree_loads 0
    foreach iterm [$net getITerms] {
        if {[clock_input $iterm]} {
            incr tree_loads
            set next [output_net [$iterm getInst]]
            if {$next ne "NULL"} {
                lappend queue $next
            }
        }
    }
    if {$tree_loads > 0} {
        lappend upper_nets $net
    } else {
        incr leaf_nets
    }
}
puts "clock nets: [llength $upper_nets] above the leaves, $leaf_nets leaf nets, from ports $clock_ports"
if {[llength $upper_nets] == 0} {
    give_up "no clock net above the leaves: the layout has no clock tree"
}

# pin zones: a short wire within reach of a pin is its landing pad
proc pin_zones {net} {
    set reach [expr {int($::pad_length * $::dbu)}]
    set zones {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $zones
}

proc near_pin {zones x0 y0 x1 y1} {
    foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$x0 <= $zx1 && $zx0 <= $x1 && $y0 <= $zy1 && $zy0 <= $y1} {
            return 1
        }
    }
    return 0
}

set rows {}
set misses {}
set rule_wires {}
set wire_count 0
set pad_count 0
set via_count 0
set layer_length {}

proc judge {net layer x0 y0 x1 y1 patch} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set width [um [expr {min($dx, $dy)}]]
    set length [expr {$patch ? [um [expr {max($dx, $dy)}]] : [um [expr {max($dx, $dy) - min($dx, $dy)}]]}]
    set name [$net getName]
    set ok_layer [expr {$layer in $::allowed_layers}]
    set ok_width [expr {$width >= $::min_width - 1e-6}]
    if {$ok_layer && $ok_width} {
        set kind wire
        incr ::wire_count
        lappend ::rule_wires [list $layer $x0 $y0 $x1 $y1 $name]
    } elseif {$length <= $width || ($length < $::pad_length && [near_pin $::zones $x0 $y0 $x1 $y1])} {
        set kind landing_pad
        incr ::pad_count
    } else {
        set kind wire
        incr ::wire_count
        if {!$ok_layer} {
            lappend ::misses [format "%s: %.2f um on %s, outside %s" $name $length $layer [join $::allowed_layers /]]
        } else {
            lappend ::misses [format "%s: %.2f um on %s at %.3f um wide, under %.2f" $name $length $layer $width $::min_width]
        }
    }
    dict incr ::layer_length $layer [expr {int(1000 * $length)}]
    lappend ::rows [format "%s,%s,%.3f,%.3f,%s" $name $layer $width $length $kind]
}

foreach net $upper_nets {
    set name [$net getName]
    set shapes 0
    set zones [pin_zones $net]

    # doubled spacing is only seen in the net's non-default rule
    set rule [$net getNonDefaultRule]
    foreach layer_name $allowed_layers {
        set spacing 0
        if {$rule ne "NULL"} {
            set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
            if {$layer_rule ne "NULL"} {
                set spacing [um [$layer_rule getSpacing]]
            }
        }
        if {$spacing < $min_spacing - 1e-6} {
            lappend misses [format "%s: spacing rule on %s is %.3f um, under %.2f" $name $layer_name $spacing $min_spacing]
        }
    }

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            incr shapes
            if {[$shape isVia]} {
                incr via_count
                continue
            }
            judge $net [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$iterator isPatch]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr shapes
            if {[$box isVia]} {
                incr via_count
                continue
            }
            judge $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
        }
    }
    if {$shapes == 0} {
        lappend misses "$name: not routed"
    }
}

# doubled spacing, measured from each wire on the rule to the metal of every other net, to
# the macros' pins and obstructions and to the ports, on Metal4 and Metal5
set reach [expr {int(round($min_spacing * $dbu))}]
set tile [expr {10 * $dbu}]
set tiles [dict create]
set index 0
foreach box $rule_wires {
    lassign $box layer x0 y0 x1 y1
    for {set ix [expr {($x0 - $reach) / $tile}]} {$ix <= ($x1 + $reach) / $tile} {incr ix} {
        for {set iy [expr {($y0 - $reach) / $tile}]} {$iy <= ($y1 + $reach) / $tile} {incr iy} {
            dict lappend tiles $layer,$ix,$iy $index
        }
    }
    incr index
}

set crowded [dict create]
proc measure {layer x0 y0 x1 y1 owner} {
    set seen {}
    for {set ix [expr {$x0 / $::tile}]} {$ix <= $x1 / $::tile} {incr ix} {
        for {set iy [expr {$y0 / $::tile}]} {$iy <= $y1 / $::tile} {incr iy} {
            if {![dict exists $::tiles $layer,$ix,$iy]} {
                continue
            }
            foreach index [dict get $::tiles $layer,$ix,$iy] {
                if {[dict exists $seen $index]} {
                    continue
                }
                dict set seen $index 1
                lassign [lindex $::rule_wires $index] - wx0 wy0 wx1 wy1 name
                if {$name eq $owner} {
                    continue
                }
                set dx [expr {max(0, max($x0, $wx0) - min($x1, $wx1))}]
                set dy [expr {max(0, max($y0, $wy0) - min($y1, $wy1))}]
                set gap [expr {hypot($dx, $dy)}]
                if {$gap < $::reach && (![dict exists $::crowded $name,$owner] || $gap < [lindex [dict get $::crowded $name,$owner] 0])} {
                    dict set ::crowded $name,$owner [list $gap $layer [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}]]
                }
            }
        }
    }
}

set measured_layers $allowed_layers
set via_boxes [dict create]
proc via_layer_boxes {via} {
    set key [$via getName]
    if {![dict exists $::via_boxes $key]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $::measured_layers} {
                lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set ::via_boxes $key $boxes
    }
    return [dict get $::via_boxes $key]
}
proc measure_via {via x y owner} {
    foreach box [via_layer_boxes $via] {
        lassign $box layer x0 y0 x1 y1
        measure $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $owner
    }
}

# a wire piece or a via of a net's routing or special wiring
proc measure_piece {piece via_method owner} {
    if {[$piece isVia]} {
        set via [$piece getTechVia]
        if {$via eq "NULL"} {
            set via [$piece $via_method]
        }
        lassign [$piece getViaXY] x y
        measure_via $via $x $y $owner
        return
    }
    set layer [[$piece getTechLayer] getName]
    if {$layer in $::measured_layers} {
        incr ::measured_shapes
        measure $layer [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax] $owner
    }
}

set measured_shapes 0
foreach net [$block getNets] {
    set owner [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            measure_piece $shape getVia $owner
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            measure_piece $box getBlockVia $owner
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $measured_layers} {
                measure $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$bterm getNet] getName]
            }
        }
    }
}

# macro geometry on the measured layers, placed by the instance's transform
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set boxes {}
    foreach box [$master getObstructions] {
        lappend boxes $box "[$inst getName] (obstruction)"
    }
    foreach mterm [$master getMTerms] {
        set iterm [$inst findITerm [$mterm getName]]
        set owner "[$inst getName]/[$mterm getName]"
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set owner [[$iterm getNet] getName]
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes $box $owner
            }
        }
    }
    set transform [$inst getTransform]
    foreach {box owner} $boxes {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $measured_layers} {
            continue
        }
        set rect [$box getBox]
        $transform apply $rect
        measure [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
    }
}

dict for {pair found} $crowded {
    lassign [split $pair ,] name owner
    lassign $found gap layer x y
    lappend misses [format "%s: %.3f um from %s on %s near (%.2f, %.2f), under %.2f" $name [um $gap] $owner $layer [um $x] [um $y] $min_spacing]
}
puts "note: spacing measured from [llength $rule_wires] wires on the rule against $measured_shapes wires of the layout,\
    every via, the ports and the macros' pins and obstructions"

set csv [file join $out_dir clock_nets.csv]
set handle [open $csv w]
puts $handle "net,layer,width_um,length_um,kind"
puts $handle [join $rows \n]
close $handle

puts "excerpt of $csv:"
foreach row [lrange $rows 0 9] {
    puts "  $row"
}
foreach layer [lsort [dict keys $layer_length]] {
    puts [format "  %-8s %10.1f um" $layer [expr {[dict get $layer_length $layer] / 1000.0}]]
}
puts "note: $pad_count pieces no longer than their width, or under $pad_length um within reach of a pin, taken as landing pads; $via_count vias not judged"

foreach miss [lrange $misses 0 19] {
    puts "MISS  $miss"
}
if {[llength $misses] > 20} {
    puts "MISS  ... [expr {[llength $misses] - 20}] more, not listed"
}

puts "FIGURE clock_nets_above_leaves [llength $upper_nets]"
puts "FIGURE clock_wire_segments $wire_count"
puts "FIGURE clock_spacing_misses [dict size $crowded]"
puts "FIGURE clock_wire_misses [llength $misses]"

if {[llength $misses] > 0} {
    puts "check_clock_nets: FAIL ([llength $misses] misses on [llength $upper_nets] nets above the leaves, $def_file)"
    exit 1
}
if {[info exists ::env(CHECK_PARTIAL)] && $::env(CHECK_PARTIAL) ne ""} {
    puts "check_clock_nets: FAIL ($::env(CHECK_PARTIAL); its [llength $upper_nets] nets above the leaves are within the rule)"
    exit 1
}
puts "check_clock_nets: PASS ([llength $upper_nets] nets above the leaves on [join $allowed_layers /], at least $min_width um wide and $min_spacing um from other nets, $def_file)"
