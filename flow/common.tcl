if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source [file join [file dirname [info script]] settings.tcl]
}

set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $threads

proc fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

proc read_libraries {} {
    if {[llength $::slow_libs] == 0} {
        fail "FLOW_LIBS names no Liberty files"
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_stage {name} {
    read_libraries
    read_db [file join $::out_dir $name.odb]
}

# macros by master name, then by the wrapper instance name above each
proc find_macro {role} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::macro_masters} {
            continue
        }
        if {[string match "*${role}?u_sram" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "expected one macro for $role, found [llength $found]"
    }
    return [lindex $found 0]
}

proc all_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc check_macros_legal {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [all_macros]
    if {[llength $macros] != 10} {
        fail "expected ten macros, found [llength $macros]"
    }
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                fail "macro $name overlaps [$other getName]"
            }
        }
    }
    puts "macros: [llength $macros] fixed inside the core, on grid, without overlap"
}

# every supply pin of every instance on VDD or VSS
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                if {$open < 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        fail "$open supply pins are not on their supply net"
    }
}

# an SDC line that matches nothing or does nothing stops the flow
proc read_checked_sdc {sdc} {
    with_output_to_variable log {
        read_sdc $sdc
    }
    puts -nonewline $log
    set bad {}
    foreach line [split $log \n] {
        if {[regexp {WARNING|ERROR} $line]} {
            lappend bad $line
        }
    }
    if {[llength $bad] > 0} {
        fail "constraints in $sdc do not apply cleanly ([llength $bad] messages)"
    }
}

proc check_constrained {report checks} {
    with_output_to_variable log {
        check_setup -verbose {*}$checks
    }
    set handle [open $report w]
    puts -nonewline $handle $log
    close $handle
    set lines [llength [lsearch -all -regexp [split $log \n] {\S}]]
    if {$lines > 0} {
        puts [join [lrange [split $log \n] 0 20] \n]
        fail "constraint check found faults, see $report"
    }
}

# slow and fast corners, for the stages from the clock tree on
proc read_corner_stage {name} {
    if {[llength $::slow_libs] == 0 || [llength $::fast_libs] == 0} {
        fail "FLOW_LIBS or FLOW_FAST_LIBS names no Liberty files"
    }
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db [file join $::out_dir $name.odb]
}

# behind the tree the port budgets follow the clock arrival, and scan_en stays free for
# its buffer tree and the hold repair of the chains
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_checked_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    source $::rc_script
}

# clock nets that drive a buffer, inverter or clock gate of the tree
proc clock_upper_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $::clock_ports {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set seen {}
    set upper {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set tree_loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master findMTerm GCLK] ne "NULL"} {
                set passes [expr {[[$iterm getMTerm] getName] eq "CLK"}]
            } else {
                set passes [expr {[$master getType] eq "CORE" && [llength [lsearch -all -regexp \
                    [lmap mterm [$master getMTerms] {$mterm getSigType}] {SIGNAL|CLOCK}]] == 2}]
            }
            if {!$passes} {
                continue
            }
            incr tree_loads
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {$tree_loads > 0} {
            lappend upper $net
        }
    }
    return $upper
}

# clock nets above the leaves keep to the layers of the grade's clock rule
proc set_clock_layers {} {
    set handle [open $::clock_rule_file]
    set found [regexp {set_routing_layers -clock (\S+)} [read $handle] -> ::clock_layers]
    close $handle
    if {!$found} {
        fail "$::clock_rule_file names no clock layers"
    }
    set_routing_layers -clock $::clock_layers
}

# the clock rule on every net above the leaves, again after each change to the tree
proc assign_clock_rule {} {
    set upper [clock_upper_nets]
    foreach net $upper {
        assign_ndr -ndr $::clock_rule -net [$net getName]
    }
    puts "clock rule $::clock_rule on [llength $upper] nets above the leaves"
}

# worst slack of one side at one corner, over all path groups
proc corner_slack {side scene} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -format slack_only -digits 3
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+(-?[0-9.]+)$} $line -> slack]} {
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    return $worst
}

proc report_corner_slacks {stage} {
    set totals {}
    foreach side {max min} {
        with_output_to_variable text {
            report_tns -$side -digits 3
        }
        regexp {tns \S+ (-?[0-9.]+)} $text -> total
        lappend totals $total
    }
    puts [format "timing %s: setup slow %s (tns %s), hold slow %s, hold fast %s (tns %s)" $stage \
        [corner_slack max slow] [lindex $totals 0] [corner_slack min slow] [corner_slack min fast] [lindex $totals 1]]
}

# midway between early and late arrival of a clock's rising edge at one pin
proc pin_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene $pin
    }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        fail "no clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# the net on the one input of a buffer or inverter
proc buffer_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
