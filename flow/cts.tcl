source [file join [file dirname [info script]] common.tcl]

read_corner_stage 4_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_checked_sdc $::env(FLOW_SDC)
source $rc_script
set_routing_layers -signal $routing_layers
set_dont_use $dont_use

# the fast corner must time every macro by its own m55C view
foreach inst [all_macros] {
    set name [$inst getName]
    foreach corner {slow fast} {
        set text ""
        catch {
            with_output_to_variable text {
                report_dcalc -from $name/A_CLK -to "$name/A_DOUT\[0\]" -corner $corner
            }
        }
        if {![regexp {Library: (\S+)} $text -> library] || ![regexp {V = (\S+) T = (\S+)} $text -> volts celsius] ||
            ![regexp {Delay = (\S+)} $text -> delay]} {
            fail "macro $name has no timing view at the $corner corner, or lacks one at another"
        }
        puts [format "macro view: %-18s %-5s %-48s %s V %6s C, A_CLK to A_DOUT %s ns" \
            $name $corner $library $volts $celsius $delay]
    }
}

# a buffer at every switching port; scan_en, held in the modes, has its tree from placement
buffer_ports -inputs -outputs
detailed_placement

# double width and spacing above the leaves, on Metal4 and Metal5 only
source $clock_rule_file

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_sink_slew $clock_sink_slew \
    -max_slew $clock_tree_slew -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none

# roots in the north channel, below their pins at the height of the north row's foot
lassign [north_channel] channel_west channel_east
set west_edge [expr {round($channel_west * $dbu)}]
set east_edge [expr {round($channel_east * $dbu)}]
set channel_floor [lindex [dict get [plan_rows] north] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {$channel_floor + $clock_root_rows * $row_height}]
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set roots {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend roots [$iterm getInst]
        }
    }
    if {[llength $roots] != 1} {
        fail "clock port $port drives [llength $roots] cells, not one root buffer"
    }
    set root [lindex $roots 0]
    set pin_x [[$bterm getBBox] xCenter]
    if {$pin_x < $west_edge || $pin_x > $east_edge} {
        fail "clock pin $port lies outside the north channel"
    }
    $root setLocation [expr {$pin_x - [[$root getMaster] getWidth] / 2}] $root_y
    puts [format "clock root: %s at %.2f %.2f um ([[$root getMaster] getName])" \
        [$root getName] [expr {$pin_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
}

# tree buffers kept apart, since the router joins the inputs of two abutting buffers on
# Metal3 below the clock layers and rerouting only rebuilds that jog
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        lappend tree_buffers $inst
    }
}
set_placement_padding -instances $tree_buffers -left $clock_buffer_padding -right $clock_buffer_padding
detailed_placement

# each macro is tapped higher up its tree by a buffer of its own, at the net whose arrival
# comes nearest to macro_clock_advance ahead of its own capture registers, but no earlier than
# the skew budget allows below the latest register; its read into the capture register gains.
# The capture registers sit behind clock gates of their own, so the mean of all registers is
# no measure of them (run 032).
set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
set register_latest [latest_clock_arrival clk slow]
puts [format "registers: %.3f ns mean and %.3f ns latest" $register_mean $register_latest]
foreach inst [all_macros] {
    set name [$inst getName]
    set capture_sum 0.0
    set captures [capture_registers $inst]
    foreach flop $captures {
        set capture_sum [expr {$capture_sum + [pin_arrival [$flop getName]/CLK slow]}]
    }
    set capture_mean [expr {$capture_sum / [llength $captures]}]
    set macro_target [expr {max($capture_mean - $macro_clock_advance, $register_latest - $macro_skew_budget)}]
    set leaf [[$inst findITerm A_CLK] getNet]

    # the tree builder may hang the two clock pins of a macro on different leaves
    set bist_clock [$inst findITerm A_BIST_CLK]
    set bist_leaf [$bist_clock getNet]
    if {$bist_leaf ne $leaf} {
        set bist_driver [net_driver $bist_leaf]
        if {$bist_driver eq "NULL" || ![string match clkbuf_* [[$bist_driver getInst] getName]]} {
            fail "A_BIST_CLK of $name is on [$bist_leaf getName], no leaf of the clock tree"
        }
        $bist_clock disconnect
        $bist_clock connect $leaf
        if {[llength [net_loads $bist_leaf]] == 0} {
            odb::dbInst_destroy [$bist_driver getInst]
            odb::dbNet_destroy $bist_leaf
        }
        puts "macro clock: $name A_BIST_CLK joins A_CLK on [$leaf getName]"
    }
    set before [pin_arrival $name/A_CLK slow]
    set pin_box [[$inst findITerm A_CLK] getBBox]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list $name/A_CLK $name/A_BIST_CLK] \
        -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
    set tap [[net_driver [[$inst findITerm A_CLK] getNet]] getInst]
    set tap_input [$tap findITerm A]
    set arrival [pin_arrival $name/A_CLK slow]
    set cursor [$tap_input getNet]
    while {$arrival > $macro_target + $macro_clock_tolerance} {
        set upper_driver [net_driver $cursor]
        if {$upper_driver eq "NULL"} {
            break
        }
        set cursor [buffer_input_net [$upper_driver getInst]]
        if {$cursor eq "NULL" || [llength [$cursor getBTerms]] > 0} {
            break
        }

        # a net at the fanout limit is passed over for the one above it
        if {[llength [net_loads $cursor]] >= $clock_cluster_size} {
            continue
        }
        set was [$tap_input getNet]
        $tap_input disconnect
        $tap_input connect $cursor
        estimate_parasitics -placement
        set next [pin_arrival $name/A_CLK slow]
        if {abs($next - $macro_target) >= abs($arrival - $macro_target)} {
            $tap_input disconnect
            $tap_input connect $was
            break
        }
        set arrival $next
    }

    # a tap that can climb no higher than the leaf it left only adds its own delay, so the
    # macro goes back on the leaf (run 032)
    set tapped_from [[$tap_input getNet] getName]
    set stages 0
    if {$arrival > $before && [$tap_input getNet] eq $leaf} {
        set tap_net [[$inst findITerm A_CLK] getNet]
        foreach pin {A_CLK A_BIST_CLK} {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $leaf
        }
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
        estimate_parasitics -placement
        set arrival [pin_arrival $name/A_CLK slow]
        set tapped_from "none, on [$leaf getName]"
        set stages -1
    }

    # a macro that came out a level too early gets stages behind its tap
    while {$stages >= 0 && $arrival < $macro_target - $macro_clock_tolerance && $stages < 3} {
        insert_buffer -buffer_cell $macro_clock_buffer -net [[[$inst findITerm A_CLK] getNet] getName] \
            -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
        estimate_parasitics -placement
        set arrival [pin_arrival $name/A_CLK slow]
        incr stages
    }

    # a leaf buffer left without loads goes
    if {[llength [net_loads $leaf]] == 0} {
        set idle [net_driver $leaf]
        if {$idle ne "NULL"} {
            odb::dbInst_destroy [$idle getInst]
        }
        odb::dbNet_destroy $leaf
    }
    estimate_parasitics -placement
    puts [format "macro clock: %-18s %.3f ns before, %.3f ns after, tapped from %s with %d stages behind, capture registers at %.3f ns" \
        $name $before [pin_arrival $name/A_CLK slow] $tapped_from [expr {max($stages, 0)}] $capture_mean]
}

# reg_clk meets clk at the crossing registers: stages behind its root bring its mean arrival up to clk's
set clk_mean [mean_clock_arrival clk slow]
set register_clock_mean [mean_clock_arrival reg_clk slow]
puts [format "clock means at slow: clk %.3f ns, reg_clk %.3f ns" $clk_mean $register_clock_mean]
set register_root [[lindex [net_loads [[$block findBTerm reg_clk] getNet]] 0] getInst]
set root_net [[$register_root findITerm X] getNet]
set root_box [$register_root getBBox]
while {$register_clock_mean < $clk_mean - $clock_balance_tolerance} {
    insert_buffer -buffer_cell $clock_balance_buffer -net [$root_net getName] \
        -location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
    estimate_parasitics -placement
    set register_clock_mean [mean_clock_arrival reg_clk slow]
    puts [format "clock balance: reg_clk at %.3f ns after a stage" $register_clock_mean]
}

# an antenna diode at every input pin, on the first row inside the core beside it, since the
# chip's wire to the pin is unknown here. They come after the tree, which would take a diode on
# a clock port for a sink; a clock pin's diode stays below the pin, away from its root buffer,
# so that the net keeps its clock layers with a via stack at the diode.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fail "input [$bterm getName] is on no net"
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter] - [$diode_master getWidth] / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max([$pin yCenter] - [$diode_master getHeight] / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    add_diode $net "pin_diode_[incr diodes]" $x $y
}
global_connect
puts "input diodes: $diodes"
detailed_placement

# legalization spreads the diodes of a dense pin group over several rows
set farthest 0
set farthest_pin ""
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match pin_diode_* [[$iterm getInst] getName]]} {
            set pin [$bterm getBBox]
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
            if {$distance > $farthest} {
                set farthest $distance
                set farthest_pin [$bterm getName]
            }
        }
    }
}
puts [format "input diodes: farthest %.1f um from its pin (%s)" [expr {$farthest / double($dbu)}] $farthest_pin]

# scan hops within a clock leaf need no hold repair
source [file join [file dirname [info script]] scan_restitch.tcl]

# timing of the built tree, ports against the mean clock arrival
read_tree_constraints
estimate_parasitics -placement
report_corner_slacks tree

# repair at both corners: setup at slow, hold at slow and fast
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies
assign_clock_rule

estimate_parasitics -placement
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_corner_slacks cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

write_db [file join $out_dir 5_cts.odb]
