source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CHECK_CORNER)
set macro_corner $::env(CHECK_MACRO_CORNER)
set def_file $::env(CHECK_DEF)
set pins_csv $::env(CHECK_PINS_CSV)

# mode variables, as sign-off gives them to the constraints
foreach {key value} $::env(CHECK_VARS) {
    set ::$key $value
    set ::env($key) $value
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
    read_liberty $platform_dir/lib/${master}_$macro_corner.lib
}
read_def $def_file
set block [ord::get_db_block]

foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_cmd_units -time ns

read_spef $::env(CHECK_SPEF)

# skew is a property of the tree, so its arrivals are taken without the mode's derates
if {$::env(CHECK_NO_DERATE) eq "1"} {
    unset_timing_derate
}

# a cell whose output is in the clock network passes the clock on
proc clock_input {iterm} {
    if {![$iterm isInputSignal]} {
        return 0
    }
    foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [sta::is_clock [sta::db_to_sta_pin $other]]} {
            return 1
        }
    }
    return 0
}

proc time_value {number} {
    if {$number eq "" || [string is double -strict $number] == 0 || abs($number) > 1e6} {
        return ""
    }
    return [format %.4f $number]
}

set rows {}
set roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            puts "MISS  clock [get_name $clock] has its source on $port, which is no connected port"
            continue
        }
        if {$port ni $roots} {
            lappend roots $port
        }
    }
}
if {[llength $roots] == 0} {
    puts "MISS  the constraints define no clock on a port"
}

set seen {}
foreach root $roots {
    set queue [list [[$block findBTerm $root] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] $root
        if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
            puts "MISS  clock net [$net getName] is not routed, so its parasitics are unknown"
        }
        foreach iterm [$net getITerms] {
            set pin [sta::db_to_sta_pin $iterm]
            set name [get_full_name $pin]
            set slew [time_value [get_property $pin slew_max]]
            if {[$iterm isOutputSignal]} {
                set role driver
            } elseif {[clock_input $iterm]} {
                set role tree
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[get_property $pin is_clock]} {
                set role sink
            } else {
                set role other
            }
            set arrival [expr {$role eq "sink" ? [time_value [get_property $pin arrival_max_rise]] : ""}]
            lappend rows "$name,$root,$role,$slew,$arrival"
        }
    }
}

# every clock pin of every macro must be on the tree
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $seen [$net getName]]} {
                puts "MISS  macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not reached from a clock port"
            }
        }
    }
}

# utilization of cells and macros over the core, fill and decap left out
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]

set handle [open $pins_csv w]
puts $handle "pin,clock_port,role,slew_ns,arrival_ns"
puts $handle [join $rows \n]
close $handle
puts [format "RESULT %d %.2f" [llength $rows] $utilization]
