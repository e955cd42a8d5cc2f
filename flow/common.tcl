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
