source [file join [file dirname [info script]] common.tcl]

read_corner_stage 8_finish
read_tree_constraints
set_routing_layers -signal $routing_layers
set_clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# the round starts from the finish each time, so the final files are the finish's until it edits
set final_odb [file join $out_dir final.odb]
write_db $final_odb
write_def [file join $out_dir final.def]
write_verilog [file join $out_dir final.v]

read_corner_parasitics eco

# the window between the clock pins costs setup across the clocks as well as hold: where that
# setup falls short of the window, the round repairs it to the window on top of the
# constraints' own setup uncertainty (run 037)
if {$clock_window > 0.0} {
    set crossing {}
    foreach {from to} {clk reg_clk reg_clk clk} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max] {
            lappend crossing [get_property $path slack]
        }
    }
    if {[llength $crossing] > 0 && [set worst [tcl::mathfunc::min {*}$crossing]] < $clock_window} {
        set_window_uncertainty setup $clock_setup_uncertainty
        puts "eco: setup across the clocks [format %.3f $worst] ns, under the window, repaired to it"
    }
}
report_corner_slacks eco
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
set hold_worst [expr {min([corner_slack min slow], [corner_slack min fast])}]
puts "eco: $setup_misses setup, $hold_misses hold (worst $hold_worst), [sta::max_slew_violation_count] slew,\
    [sta::max_capacitance_violation_count] load and [sta::max_fanout_violation_count] fanout misses,\
    [expr {[llength $eco_buffer_pins] / 2}] pins named"

# cells and their nets before the edits
remove_fillers
set before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# timing repairs only where their kind of miss is left
global_route -start_incremental
repair_design
if {$setup_misses > 0} {
    repair_timing -setup -setup_margin 0
}
if {$hold_worst < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
foreach {pin cell} $eco_buffer_pins {
    insert_buffer -buffer_cell $cell -load_pins [list $pin]
}

# a diode beside each gate whose routed net comes within the margin of its antenna limit as
# the open extractor counts it, which reads some nets well above the router's own check
# (run 032); the new diode's net is routed again below
set handle [open $::env(FLOW_ANTENNA_PINS)]
set diodes 0
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] net_name pin_name
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        fail "antenna list names $pin_name, which is no pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    add_diode [$iterm getNet] "eco_diode_[incr diodes]" [$box xCenter] [$box yCenter]
}
close $handle
global_connect
puts "eco: $diodes antenna diodes"
detailed_placement

# new, resized, moved and removed cells take the wires of their nets with them
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq $now} {
        dict unset before $name
        continue
    }
    dict unset before $name
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
dict for {name entry} $before {
    foreach net [lindex $entry 2] {
        dict set touched $net 1
    }
}
if {[dict size $touched] == 0} {
    puts "eco: nothing to fix, the final files stay as they are"
    exit 0
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $before] cells removed, [dict size $touched] nets routed again"
assign_clock_rule
foreach hook $route_hooks {
    source $hook
}
global_route -end_incremental
detailed_route -output_drc [file join $out_dir eco_drc.rpt] -verbose 1
clean_clock_wires [file join $out_dir eco_drc.rpt]

# a clock jog at a block pin cannot move with a cell, so the port's net is routed again with
# the layers below the clock layers blocked around the jog, and it must leave the pin on the
# pin's own layer (run 037)
set tech [ord::get_db_tech]
set clock_names [clock_layer_names]
set low [[$tech findLayer [lindex $clock_names 0]] getRoutingLevel]
set reach [expr {round($clock_jog_reach * [$block getDefUnits])}]
set pin_nets [dict create]
set blocked {}
set jogs 0
foreach {net box} [clock_jogs $clock_names $clock_jog_length jog] {
    lassign $box x0 y0 x1 y1
    foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        if {[$pin xMin] > $x1 + $reach || [$pin xMax] < $x0 - $reach ||
            [$pin yMin] > $y1 + $reach || [$pin yMax] < $y0 - $reach} {
            continue
        }
        dict set pin_nets [$net getName] $net
        incr jogs
        foreach layer [$tech getLayers] {
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $low} {
                lappend blocked $layer $box
            }
        }
    }
}
if {[dict size $pin_nets] > 0} {
    set widened [route_blocked $pin_nets $blocked $clock_names [file join $out_dir eco_drc.rpt]]
    set left 0
    foreach {net box} [clock_jogs $clock_names $clock_jog_length jog] {
        if {[dict exists $pin_nets [$net getName]]} {
            incr left
        }
    }
    puts "clock wires, at pins: [dict size $pin_nets] port nets routed again with the layers below\
        blocked at $jogs jogs, $widened pieces widened, $left jogs left on them"
}

fill_and_check [file join $out_dir eco_check_drc.rpt] "after the ECO round"

write_db [file join $out_dir 9_eco.odb]
write_db $final_odb
write_def [file join $out_dir final.def]
write_verilog [file join $out_dir final.v]

read_corner_parasitics eco_done
report_corner_slacks eco_done
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
