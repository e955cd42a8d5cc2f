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

# edges of the macro rows of the plan, in database units: lowest and highest y of each row, and
# the east end of the north row
proc plan_rows {} {
    set rows {}
    foreach {role row column orient align} $::macro_plan {
        set box [[find_macro $role] getBBox]
        if {![dict exists $rows $row]} {
            dict set rows $row [list [$box yMin] [$box yMax] [$box xMax]]
        }
        lassign [dict get $rows $row] low high east
        dict set rows $row [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}] \
            [expr {max($east, [$box xMax])}]]
    }
    return $rows
}

# the two logic bands between the rows, in um: inbound between the south and middle rows,
# outbound between the middle and north rows
proc plan_bands {} {
    set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
    set rows [plan_rows]
    return [list \
        inbound [list [expr {[lindex [dict get $rows south] 1] / $dbu}] [expr {[lindex [dict get $rows middle] 0] / $dbu}]] \
        outbound [list [expr {[lindex [dict get $rows middle] 1] / $dbu}] [expr {[lindex [dict get $rows north] 0] / $dbu}]]]
}

# the north channel, in um: the widest gap along the north row, between two of its macros'
# halos (release 1.1's arrangement, between its interval pairs) or between one halo and the
# core's edge (the compact derivative, east of its north row)
proc north_channel {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set core [$block getCoreArea]
    set boxes {}
    foreach {role row column orient align} $::macro_plan {
        if {$row eq "north"} {
            set box [[find_macro $role] getBBox]
            lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
        }
    }
    set west [expr {[$core xMin] / $dbu}]
    set best {}
    set best_width -1.0
    foreach box [lsort -real -index 0 $boxes] {
        lassign $box box_west box_east
        set east [expr {$box_west - $::macro_halo}]
        if {$east - $west > $best_width} {
            set best [list $west $east]
            set best_width [expr {$east - $west}]
        }
        set west [expr {$box_east + $::macro_halo}]
    }
    set east [expr {[$core xMax] / $dbu}]
    if {$east - $west > $best_width} {
        set best [list $west $east]
    }
    return $best
}

# the registers that take a macro's outputs at their D pins
proc capture_registers {inst} {
    set flops {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                lappend flops [$load getInst]
            }
        }
    }
    if {[llength $flops] == 0} {
        fail "no capture register on the outputs of [$inst getName]"
    }
    return $flops
}

# an antenna diode on a net, placed at x y (database units) for legalisation to settle
proc add_diode {net name x y} {
    set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::antenna_cell] $name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    $diode setDoNotTouch 1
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
# the hold repair of the chains
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_checked_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    source $::rc_script

    # the chip's alignment window between the clock pins is kept as hold margin across the
    # clocks, since sign-off takes the pins as aligned and would not see it shrink
    if {$::clock_window > 0.0} {
        set_window_uncertainty hold $::clock_hold_uncertainty
    }
}

# the clock-pin window on top of the constraints' own uncertainty, for setup or hold, in both
# directions across clk and reg_clk
proc set_window_uncertainty {side base} {
    set uncertainty [expr {$::clock_window + $base}]
    set_clock_uncertainty -$side $uncertainty -from [get_clocks clk] -to [get_clocks reg_clk]
    set_clock_uncertainty -$side $uncertainty -from [get_clocks reg_clk] -to [get_clocks clk]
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

# parasitics as sign-off takes them: the layout as DEF in a fresh session of the open tool, which
# reads the platform's LEF and so the kit's via resistances (the rc script leaves a tenth or less in
# the database), one nominal extraction, and a copy for each corner with its capacitance scaled;
# the layout tool's own extractor gave about 5% more capacitance than sign-off's on run 014
proc read_corner_parasitics {name} {
    set dir [file join $::out_dir parasitics]
    file mkdir $dir
    set def [file join $dir $name.def]
    set spef [file join $dir $name.spef]
    set script [file join $dir $name.extract.tcl]
    set log [file join $dir $name.extract.log]
    write_def $def

    set handle [open $script w]
    foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] {
        puts $handle [list read_lef $lef]
    }
    puts $handle [list read_def $def]
    puts $handle {foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { puts "cut [$layer getName] [$layer getResistance]" }
}}
    puts $handle "define_process_corner -ext_model_index 0 X"
    puts $handle [list extract_parasitics -ext_model_file $::extraction_rules]
    puts $handle [list write_spef $spef]
    close $handle
    file delete $spef
    if {[catch {exec $::extraction_tool -no_splash -no_init -threads 1 -exit $script > $log 2>@1} message]} {
        fail "extraction for $name stopped, see $log ($message)"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        fail "extraction for $name wrote no SPEF, see $log"
    }
    file delete $def

    set handle [open $spef]
    set text [read $handle]
    close $handle
    foreach {corner scale} $::corner_capacitance_scales {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            fail "$spef has no C_UNIT line of 1 PF to scale"
        }
        set copy [file join $dir ${name}_$corner.spef]
        set handle [open $copy w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $copy
    }
    set ::corner_parasitics $name
    puts "parasitics $name: extracted from the DEF as sign-off does, capacitance scaled by corner ($::corner_capacitance_scales)"
}

# a routed layout has wires on its signal nets; estimates serve before that
proc routed_layout {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# on a routed layout the figures come from parasitics read by corner as sign-off reads them
proc report_corner_slacks {stage} {
    if {![info exists ::corner_parasitics] && [routed_layout]} {
        read_corner_parasitics $stage
    }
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

# the latest of those arrivals over a clock's registers and latches
proc latest_clock_arrival {clock scene} {
    set latest ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [pin_arrival [get_full_name $pin] $scene]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    if {$latest eq ""} {
        fail "no register clock pin on $clock"
    }
    return $latest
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

proc wire_operation {op} {
    foreach name {PATH RULE POINT POINT_EXT TECH_VIA RECT} {
        if {$op == [set odb::dbWireDecoder_$name]} {
            return [string tolower $name]
        }
    }
    return other
}

# clock wires that the router narrowed near pins take the clock rule again
proc widen_clock_tapers {layers} {
    set widened 0
    foreach net [clock_upper_nets] {
        set rule [$net getNonDefaultRule]
        set wire [$net getWire]
        if {$rule eq "NULL" || $wire eq "NULL"} {
            continue
        }
        # read the wire as paths of operations
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set paths {}
        set path {}
        set changed 0
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            switch -- [wire_operation $op] {
                path {
                    if {[llength $path] > 0} {
                        lappend paths $path
                    }
                    set path [list [list path [$decoder getLayer] [$decoder getWireType]]]
                }
                rule {
                    lset path 0 [linsert [lindex $path 0] end [$decoder getRule]]
                }
                point {
                    lappend path [list point {*}[$decoder getPoint]]
                }
                point_ext {
                    lappend path [list point_ext {*}[$decoder getPoint_ext]]
                }
                tech_via {
                    lappend path [list via [$decoder getTechVia]]
                }
                rect {
                    lappend path [list rect {*}[$decoder getRect]]
                }
                default {
                    fail "widen_clock_tapers: [$net getName] has wire operation $op, which is not copied"
                }
            }
        }
        if {[llength $path] > 0} {
            lappend paths $path
        }

        # a narrowed path that stays on the clock layers takes its layer's rule
        for {set index 0} {$index < [llength $paths]} {incr index} {
            set head [lindex $paths $index 0]
            if {[llength $head] > 3} {
                continue
            }
            set items [lrange [lindex $paths $index] 1 end]
            if {[lsearch -index 0 $items via] >= 0 || [lsearch -index 0 $items point] < 0} {
                continue
            }
            set layer [lindex $head 1]
            if {[$layer getName] ni $layers} {
                continue
            }
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                continue
            }
            lset paths $index 0 [list path $layer [lindex $head 2] $layer_rule]
            incr changed
        }
        if {$changed == 0} {
            continue
        }

        # write the wire again
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach path $paths {
            lassign [lindex $path 0] - layer type layer_rule
            if {$layer_rule ne ""} {
                $encoder newPath $layer $type $layer_rule
            } else {
                $encoder newPath $layer $type
            }
            foreach item [lrange $path 1 end] {
                switch -- [lindex $item 0] {
                    point {$encoder addPoint [lindex $item 1] [lindex $item 2]}
                    point_ext {$encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]}
                    via {$encoder addTechVia [lindex $item 1]}
                    rect {$encoder addRect {*}[lrange $item 1 4]}
                }
            }
        }
        $encoder end
        incr widened $changed
    }
    puts "widened $widened narrowed clock wires on $layers"
    return $widened
}

# clock nets above the leaves with a jog of their own below the clock layers, and the clock
# nets whose wires on the clock layers pass within reach of that jog
# wire shapes of clock nets above the leaves that run below the clock layers for longer
# than jog_length, as a list of net and box
proc clock_jogs {layers jog_length {kinds {jog narrow}}} {
    set dbu [[ord::get_db_block] getDefUnits]
    set jogs {}
    foreach net [clock_upper_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set rule [$net getNonDefaultRule]
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            # a patch counts by its whole length, a path by its length between centres, as the clock-net check takes them
            set width [expr {min([$shape getDX], [$shape getDY])}]
            if {[$iterator isPatch]} {
                set long [expr {max([$shape getDX], [$shape getDY])}]
            } else {
                set long [expr {max([$shape getDX], [$shape getDY]) - $width}]
            }
            set layer [$shape getTechLayer]
            if {[$layer getName] ni $layers} {
                if {"jog" in $kinds && $long > $jog_length * $dbu} {
                    lappend jogs $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                continue
            }

            # on a clock layer, a piece that the router narrowed below the rule and that is no
            # landing pad at a pin counts too
            if {"narrow" ni $kinds || $rule eq "NULL" || [$rule getLayerRule $layer] eq "NULL" ||
                $width >= [[$rule getLayerRule $layer] getWidth] || $long <= $width} {
                continue
            }
            set at_pin 0
            foreach box $pins {
                lassign $box x0 y0 x1 y1
                if {[$shape xMin] <= $x1 + $jog_length * $dbu && [$shape xMax] >= $x0 - $jog_length * $dbu &&
                    [$shape yMin] <= $y1 + $jog_length * $dbu && [$shape yMax] >= $y0 - $jog_length * $dbu} {
                    set at_pin 1
                    break
                }
            }
            if {!$at_pin} {
                lappend jogs $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $jogs
}

proc clock_jog_nets {layers jog_length reach} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set jogs [clock_jogs $layers $jog_length]
    set nets [dict create]
    set margin [expr {int($reach * $dbu)}]
    foreach {net box} $jogs {
        dict set nets [$net getName] $net
    }
    if {[llength $jogs] == 0} {
        return {}
    }
    foreach other [$block getNets] {
        if {[$other getSigType] ne "CLOCK" || [$other getWire] eq "NULL" || [dict exists $nets [$other getName]]} {
            continue
        }
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin [$other getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} {
                continue
            }
            set near 0
            foreach {net box} $jogs {
                lassign $box x0 y0 x1 y1
                if {[$shape xMin] <= $x1 + $margin && [$shape xMax] >= $x0 - $margin &&
                    [$shape yMin] <= $y1 + $margin && [$shape yMax] >= $y0 - $margin} {
                    set near 1
                    break
                }
            }
            if {$near} {
                dict set nets [$other getName] $other
                break
            }
        }
    }
    return [dict values $nets]
}

# clock wires back on the rule after detailed route: narrowed pieces widened, and nets
# with a jog below the clock layers routed again together with their neighbours; with
# shift_cells 0 no cell moves, as a change on a finished layout needs
proc clean_clock_wires {drc_report} {
    set layers [clock_layer_names]
    for {set round 1} {$round <= $::clock_cleanup_rounds} {incr round} {
        set widened [widen_clock_tapers $layers]
        detailed_route -output_drc $drc_report -verbose 0
        set jogged [clock_jog_nets $layers $::clock_jog_length $::clock_jog_reach]
        puts "clock wires, round $round: $widened narrowed pieces widened, [llength $jogged] nets to route again"
        if {[llength $jogged] == 0} {
            return
        }
        foreach net $jogged {
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route -output_drc $drc_report -verbose 0
    }
    set widened [widen_clock_tapers $layers]
    detailed_route -output_drc $drc_report -verbose 0
    puts "clock wires, last round: $widened narrowed pieces widened"

    # a jog that routing keeps is the stub from a pin to the nearest free track of the rule:
    # the cell moves along the row by the stub's length, and its nets are routed again
    set moved [shift_jogged_cells $layers $::clock_jog_length $::clock_jog_reach]
    if {[llength $moved] > 0} {
        global_route -start_incremental
        foreach {inst x y} $moved {
            $inst setLocation $x $y
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $drc_report -verbose 0
        set widened [widen_clock_tapers $layers]
        detailed_route -output_drc $drc_report -verbose 0
        puts "clock wires, shifted: [expr {[llength $moved] / 3}] cells moved off their jogs, $widened narrowed pieces widened, [llength [clock_jog_nets $layers $::clock_jog_length $::clock_jog_reach]] nets still jogged"
    }

    # a narrowed piece that routing keeps lies where the rule's wire cannot reach its via, such
    # as a Metal5 trunk along a macro's edge (run 032): its net is routed again with the spot
    # blocked on the clock layers, and the blockages go once it is routed
    set narrow [clock_jogs $layers $::clock_jog_length narrow]
    if {[llength $narrow] == 0} {
        return
    }
    set tech [ord::get_db_tech]
    set nets [dict create]
    set blocked {}
    foreach {net box} $narrow {
        dict set nets [$net getName] $net
        foreach name $layers {
            lappend blocked [$tech findLayer $name] $box
        }
    }
    set widened [route_blocked $nets $blocked $layers $drc_report]
    puts "clock wires, blocked: [dict size $nets] nets routed again around [expr {[llength $narrow] / 2}] narrowed pieces, $widened pieces widened, [expr {[llength [clock_jogs $layers $::clock_jog_length narrow]] / 2}] narrowed pieces left"
}

# clock nets routed again with obstructions on the given layers and boxes, each box grown by
# the jog reach; the obstructions go once the nets are routed, and the tapers are widened
# again. blocked is a list of layer and box; returns the number of pieces widened
proc route_blocked {nets blocked layers drc_report} {
    set block [ord::get_db_block]
    set grow [expr {round($::clock_jog_reach * [$block getDefUnits])}]
    set obstructions {}
    foreach {layer box} $blocked {
        lassign $box x0 y0 x1 y1
        lappend obstructions [odb::dbObstruction_create $block $layer \
            [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
    dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $drc_report -verbose 0
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set widened [widen_clock_tapers $layers]
    detailed_route -output_drc $drc_report -verbose 0
    return $widened
}

# fill, supplies and the routed layout's antenna and design-rule checks; a violation stops
# the stage, naming when it was found
proc fill_and_check {drc_report when} {
    filler_placement $::fill_cells
    global_connect
    check_placement
    check_supplies
    with_output_to_variable antennas {
        check_antennas
    }
    puts -nonewline $antennas
    if {![regexp {Found 0 net violations} $antennas]} {
        fail "antenna violations $when"
    }
    with_output_to_variable rules {
        drt::check_drc -output_file $drc_report
    }
    puts -nonewline $rules
    if {![regexp {check_drc: 0 violations} $rules]} {
        fail "design rule violations $when, see $drc_report"
    }
}

# for each jog left on a clock net, the load cell whose pin starts it, and a free place
# along its row that puts the pin at the jog's far end
proc shift_jogged_cells {layers jog_length reach} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set margin [expr {int($reach * $dbu)}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set moves {}
    set taken {}
    foreach {net jog} [clock_jogs $layers $jog_length] {
        lassign $jog jog_x0 jog_y0 jog_x1 jog_y1
        if {$jog_x1 - $jog_x0 <= $jog_y1 - $jog_y0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $taken [$inst getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
                continue
            }
            set pin [$iterm getBBox]
            set pin_x [$pin xCenter]
            if {[$pin yCenter] < $jog_y0 - $margin || [$pin yCenter] > $jog_y1 + $margin} {
                continue
            }
            if {abs($pin_x - $jog_x0) <= $margin} {
                set shift [expr {$jog_x1 - $pin_x}]
            } elseif {abs($pin_x - $jog_x1) <= $margin} {
                set shift [expr {$jog_x0 - $pin_x}]
            } else {
                continue
            }
            set shift [expr {round(double($shift) / $site) * $site}]
            lassign [$inst getLocation] x y
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] + $shift}]
            set x1 [expr {[$box xMax] + $shift}]
            set free 1
            foreach other [$block getInsts] {
                if {$other eq $inst} {
                    continue
                }
                set other_box [$other getBBox]
                if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 &&
                    [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                dict set taken [$inst getName] 1
                lappend moves $inst [expr {$x + $shift}] $y
                break
            }
        }
    }
    return $moves
}

# the clock rule's layer range as layer names
proc clock_layer_names {} {
    lassign [split $::clock_layers -] bottom top
    set tech [ord::get_db_tech]
    set low [[$tech findLayer $bottom] getRoutingLevel]
    set high [[$tech findLayer $top] getRoutingLevel]
    set names {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= $low && $level <= $high} {
            lappend names [$layer getName]
        }
    }
    return $names
}
