# chains in the order of placement, each clk part regrouped by clock leaf, so that a scan
# hop crosses between leaves once for each leaf of the chain rather than at most hops
set block [ord::get_db_block]

# buffers and inverters left without loads once their scan input has moved
proc restitch_sweep {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    set driver [net_driver $net]
    set removed 0
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm A] eq "NULL" || [llength [$inst getITerms]] > 4 || [$inst isDoNotTouch]} {
            return 0
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        incr removed [restitch_sweep $input]
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    return $removed
}

set chains_file [file join $out_dir scan_chains.txt]
if {![file exists $chains_file]} {
    fail "no chain list $chains_file from placement"
}
set handle [open $chains_file]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[llength $lines] != $scan_chains} {
    fail "$chains_file lists [llength $lines] chains, not $scan_chains"
}

set report [open $chains_file w]
set crossings_before 0
set crossings_after 0
set swept 0
foreach line $lines {
    if {![regexp {^chain (\d+) length (\d+) reg_clk (\d+) (.*)$} $line -> chain length register_count names]} {
        fail "unreadable line in $chains_file: [string range $line 0 60]"
    }
    set elements {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "chain $chain names $name, which the layout does not hold"
        }
        lappend elements $inst
    }

    # the clk part starts after the lockup latch, or at the start of a chain without one
    set start [expr {[string match scan_lockup_* [[lindex $elements $register_count] getName]] ? $register_count + 1 : $register_count}]
    set head [lrange $elements 0 [expr {$start - 1}]]
    set core [lrange $elements $start end]
    if {[llength $core] < 2} {
        puts $report $line
        continue
    }

    # groups by leaf net, in the order of their first member; the last flop keeps the scan output
    set order {}
    set members [dict create]
    set last [lindex $core end]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set previous_leaf ""
    foreach inst $core {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr crossings_before
        }
        set previous_leaf $leaf
        if {![dict exists $members $leaf]} {
            lappend order $leaf
            dict set members $leaf {}
        }
        if {$inst ne $last} {
            dict lappend members $leaf $inst
        }
    }
    dict lappend members $last_leaf $last
    set order [concat [lsearch -all -inline -exact -not $order $last_leaf] [list $last_leaf]]
    set regrouped {}
    foreach leaf $order {
        lappend regrouped {*}[dict get $members $leaf]
        incr crossings_after
    }
    incr crossings_after -1

    # each scan input moves to the output of its new predecessor
    if {[llength $head] > 0} {
        set previous [[[lindex $head end] findITerm Q] getNet]
    } else {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    }
    foreach inst $regrouped {
        set scd [$inst findITerm SCD]
        set old [$scd getNet]
        if {$old ne $previous} {
            $scd disconnect
            $scd connect $previous
            incr swept [restitch_sweep $old]
        }
        set previous [[$inst findITerm Q] getNet]
    }

    set elements [concat $head $regrouped]
    set names {}
    foreach inst $elements {
        lappend names [$inst getName]
    }
    puts $report "chain $chain length $length reg_clk $register_count [join $names { }]"
}
close $report
puts "scan regroup: $crossings_before leaf crossings before, $crossings_after after, $swept cells left without loads removed"
