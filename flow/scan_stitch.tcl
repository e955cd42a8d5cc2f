set block [ord::get_db_block]
set db [ord::get_db]

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set net [[lindex $inputs 0] getNet]
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# drivers left without loads once a scan output takes its chain
proc remove_dead_logic {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                return
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] {
            remove_dead_logic $input
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# serpentine order over bins of scan_bin um, north to south
proc serpentine {flops} {
    set bin_size [expr {int($::scan_bin * [[ord::get_db_block] getDefUnits])}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set bin [expr {$y / $bin_size}]
        lappend keyed [list $bin [expr {$bin % 2 == 0 ? $x : -$x}] $inst]
    }
    set result {}
    foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
        lappend result [lindex $item 2]
    }
    return $result
}

# pieces of near-equal size, cut west to east
proc slices {flops sizes} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set result {}
    set start 0
    foreach size $sizes {
        lappend result [serpentine [lrange $sorted $start [expr {$start + $size - 1}]]]
        incr start $size
    }
    return $result
}

proc shares {total count} {
    set sizes {}
    for {set i 0} {$i < $count} {incr i} {
        lappend sizes [expr {($total * ($i + 1)) / $count - ($total * $i) / $count}]
    }
    return $sizes
}

# flops by clock domain
set register_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        fail "flop [$inst getName] is not placed"
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    switch -- $root {
        reg_clk {lappend register_flops $inst}
        clk {lappend core_flops $inst}
        default {fail "flop [$inst getName] has no clock port behind its clock pin ($root)"}
    }
}
set total [expr {[llength $register_flops] + [llength $core_flops]}]
puts "scan: [llength $register_flops] reg_clk flops, [llength $core_flops] clk flops"

# each chain takes its share of reg_clk flops first, then clk flops
set lengths [shares $total $scan_chains]
set register_sizes [shares [llength $register_flops] $scan_chains]
set core_sizes {}
foreach length $lengths size $register_sizes {
    lappend core_sizes [expr {$length - $size}]
}
set register_pieces [slices $register_flops $register_sizes]
set core_pieces [slices $core_flops $core_sizes]

set lockup_master [$db findMaster $scan_lockup]
set tie_master [$db findMaster $scan_tie_high]
set report [open [file join $out_dir scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    set register_piece [lindex $register_pieces $chain]
    set core_piece [lindex $core_pieces $chain]
    set elements {}
    foreach inst $register_piece {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        lappend elements [$inst getName]
    }

    # the lockup latch holds the reg_clk data until the falling edge
    if {[llength $register_piece] > 0 && [llength $core_piece] > 0} {
        set last [lindex $register_piece end]
        lassign [$last getLocation] x y
        set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
        set tie_net [odb::dbNet_create $block "scan_lockup_reset_$chain"]
        [$tie findITerm L_HI] connect $tie_net
        [$lockup findITerm RESET_B] connect $tie_net
        [$lockup findITerm D] connect $previous
        [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        foreach inst [list $lockup $tie] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        set previous [output_net $lockup Q]
        lappend elements [$lockup getName]
    }

    foreach inst $core_piece {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        lappend elements [$inst getName]
    }

    # the chain's last flop takes over the scan output from its tie
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        fail "no port scan_out\[$chain\]"
    }
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        remove_dead_logic $old
    }
    $port connect $previous
    puts $report "chain $chain length [expr {[llength $register_piece] + [llength $core_piece]}] reg_clk [llength $register_piece] [join $elements { }]"
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $scan_chains chains of $shortest to $longest flops"
if {($longest - $shortest) > $scan_balance * $longest} {
    fail "scan chains of $shortest to $longest flops are not balanced within $scan_balance"
}
