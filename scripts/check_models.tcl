source flow/settings.tcl

proc fail {message} {
    puts "check_models: FAIL ($message)"
    exit 1
}

foreach name {CHECK_SIDE CHECK_WRAPPER CHECK_PORT_MAP CHECK_WRAPPER_SDC CHECK_LIBS CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set side $::env(CHECK_SIDE)
if {[info exists ::env(TOOL_THREADS)]} {
    set_thread_count $::env(TOOL_THREADS)
}

# views
read_lef $tech_lef
read_lef $cell_lef
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
switch -- $side {
    flat {
        foreach lef $macro_lefs {
            read_lef $lef
        }
        read_verilog $::env(CHECK_NETLIST)
    }
    model {
        read_lef $::env(CHECK_ABSTRACT)
        read_liberty $::env(CHECK_MODEL)
    }
    default {
        fail "unknown side $side"
    }
}
read_verilog $::env(CHECK_WRAPPER)

# the flat side keeps the wrapper's hierarchy, so that the block's SPEF is read below u_block
if {$side eq "flat"} {
    link_design -hier cording_scc_wrapper
} else {
    link_design cording_scc_wrapper
}

# wrapper clocks, case analysis and the grade's derates
read_sdc $::env(CHECK_WRAPPER_SDC)
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
    set spef_log [file join [file dirname $::env(CHECK_OUT)] read_spef.log]
    with_output_to_variable text {
        read_spef -path u_block $::env(CHECK_SPEF)
        report_parasitic_annotation
    }
    set handle [open $spef_log w]
    puts $handle $text
    close $handle
    if {![regexp {Found (\d+) unannotated} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
        fail "cannot read the parasitic annotation report, see $spef_log"
    }
    puts "flat: $unannotated nets without parasitics, $partial with loads off their drivers"

    # the port nets again, joined to the wrapper's drivers and loads; afterwards only the clock
    # nets may keep loads off their resistors (the wrapper's own registers on them)
    set port_log [file join [file dirname $::env(CHECK_OUT)] read_port_spef.log]
    with_output_to_variable text {
        read_spef $::env(CHECK_PORT_SPEF)

        # the timer reports nets left off their drivers when it first times them
        report_checks -path_delay max -group_path_count 1 -format end
    }
    set handle [open $port_log w]
    puts $handle $text
    close $handle
    set whole 0
    regexp {(\d+) nets, as \S+, are given whole} $text -> whole
    if {$whole < $partial} {
        fail "the port SPEF gives $whole nets whole, $partial nets have loads off their drivers, see $port_log"
    }
    set unjoined 0
    regexp {\d+ loads of (\d+) nets are not joined} $text -> unjoined
    if {$unjoined > [llength $::env(CHECK_CLOCK_PORTS)]} {
        fail "$unjoined port nets stay off their drivers after the port SPEF, see $port_log"
    }
    puts "flat: $whole port nets joined to the wrapper, $unjoined clock nets with the wrapper's own loads"
}

proc worst_slack {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [$end slack]
        if {abs($slack) > 1e-3} {
            continue
        }
        set slack [expr {$slack * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.4f $worst]
}

# one line a port: worst setup and hold slack from its launch register, or into its capture register
set out [open $::env(CHECK_OUT) w]
set map [open $::env(CHECK_PORT_MAP)]
while {[gets $map line] >= 0} {
    lassign [split $line \t] register port direction clock
    if {$direction eq "input"} {
        set pin [get_pins $register/CLK]
        set setup [worst_slack max -from $pin]
        set hold [worst_slack min -from $pin]
    } else {
        set pin [get_pins $register/D]
        set setup [worst_slack max -to $pin]
        set hold [worst_slack min -to $pin]
    }
    puts $out [join [list port $port $direction $clock $setup $hold] \t]
}
close $map

# Worst setup slack of each clock on its own paths inside the block, one for each pair of launch
# and capture edges, for its least period. The search is held to paths launched and captured by
# that clock: with one path an endpoint, a crossing from the other clock hid the worst reg_clk
# path in the functional modes. A half-cycle path (the hold latches into the macros) needs the
# pair, because its slack is not a full period's.
if {$side eq "flat"} {
    foreach clock_object [all_clocks] {
        set clock [get_name $clock_object]
        foreach launch {rise fall} {
            foreach capture {rise fall} {
                foreach end [find_timing_paths -path_delay max -${launch}_from $clock_object \
                                 -${capture}_to $clock_object -group_path_count 5000 \
                                 -endpoint_path_count 1 -sort_by_slack] {
                    if {[$end check_role] ne "setup"} {
                        continue
                    }
                    set from [sta::get_full_name [get_property $end startpoint]]
                    set to [sta::get_full_name [$end pin]]
                    if {![string match u_block/* $from] || ![string match u_block/* $to]} {
                        continue
                    }
                    set slack [format %.4f [expr {[$end slack] * 1e9}]]
                    puts $out [join [list clock $clock $launch $capture $slack $from $to] \t]
                    break
                }
            }
        }
    }
}
puts $out end
close $out
puts "check_models: $side side written to $::env(CHECK_OUT)"
