source flow/settings.tcl

set misses 0
proc miss {message} {
    incr ::misses
    if {$::misses <= 40} {
        puts "MISS  $message"
    }
}

if {![info exists ::env(CHECK_ABSTRACT_LEF)] || ![file exists $::env(CHECK_ABSTRACT_LEF)]} {
    puts "check_abstract: FAIL (no abstract LEF given in CHECK_ABSTRACT_LEF)"
    exit 1
}

# a fresh database with the technology and the abstract only, as the chip's router reads them
read_lef $tech_lef
read_lef $::env(CHECK_ABSTRACT_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "check_abstract: FAIL (no macro $design in $::env(CHECK_ABSTRACT_LEF))"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK"} {
    miss "class [$master getType], not BLOCK"
}
if {$width != round($die_width * $dbu) || $height != round($die_height * $dbu)} {
    miss "size [expr {$width / double($dbu)}] by [expr {$height / double($dbu)}], not the outline $die_width by $die_height"
}

# expected edge and layer of each signal pin, from the pin groups of the floorplan
set expected {}
foreach group $west_groups {
    lappend expected [lindex $group 0] west $west_layer
}
foreach group $east_groups {
    lappend expected [lindex $group 0] east $east_layer
}
foreach group $north_groups {
    foreach pattern $group {
        lappend expected $pattern north $north_layer
    }
}

proc edge_of {box width height} {
    set edges {}
    if {[$box xMin] == 0} {
        lappend edges west
    }
    if {[$box xMax] == $width} {
        lappend edges east
    }
    if {[$box yMin] == 0} {
        lappend edges south
    }
    if {[$box yMax] == $height} {
        lappend edges north
    }
    return $edges
}

# pins
set signal_pins 0
set supply_shapes {VDD 0 VSS 0}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] == 0} {
        miss "pin $name has no shape"
        continue
    }
    if {$type in {POWER GROUND}} {
        foreach box $boxes {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "TopMetal1"} {
                miss "supply pin $name has a shape on $layer"
            }
        }
        dict incr supply_shapes $name [llength $boxes]
        continue
    }
    incr signal_pins
    set want ""
    foreach {pattern edge layer} $expected {
        if {[string match $pattern $name]} {
            set want [list $edge $layer]
            break
        }
    }
    if {$want eq ""} {
        miss "pin $name belongs to no pin group of the floorplan"
        continue
    }
    lassign $want edge layer
    foreach box $boxes {
        set found [[$box getTechLayer] getName]
        if {$found ne $layer} {
            miss "pin $name is on $found, not $layer"
        }
        if {$edge ni [edge_of $box $width $height]} {
            miss "pin $name does not reach the $edge edge ([expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}])"
        }
    }
}
dict for {name count} $supply_shapes {
    if {$count == 0} {
        miss "no $name pin on TopMetal1"
    }
}

# every used layer blocked over the whole outline, and nothing on TopMetal2
set blocked {}
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer eq "TopMetal2"} {
        miss "obstruction on TopMetal2"
    }
    if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 &&
        [$obstruction xMax] >= $width && [$obstruction yMax] >= $height} {
        dict set blocked $layer 1
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $blocked $layer]} {
        miss "$layer is not blocked over the whole outline"
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                miss "pin [$mterm getName] has a shape on TopMetal2"
            }
        }
    }
}

set summary "$signal_pins signal pins, VDD [dict get $supply_shapes VDD] and VSS [dict get $supply_shapes VSS] TopMetal1 shapes, blocked: [lsort [dict keys $blocked]]"
if {$misses > 0} {
    puts "check_abstract: FAIL ($misses misses; $summary)"
    exit 1
}
puts "check_abstract: PASS ($summary)"
