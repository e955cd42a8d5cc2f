source [file join [file dirname [info script]] .. .. flow common.tcl]
set_thread_count $::env(TOOL_THREADS)

# The layout is written in place. Refuse where build/ is a link, as in a checkout, because
# that would damage the layout that everyone reads.
if {[file type build] eq "link"} {
    fail "build/ is a link to the shared build; run this only in a copy of the project"
}

read_libraries
read_db [file join $out_dir final.odb]
set_routing_layers -signal $routing_layers
set_clock_layers
set block [ord::get_db_block]
set cell $::env(FAULT_CELL)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    fail "no cell $cell in the libraries"
}

# the clock net with the longest wire that a tree buffer drives, the first by name among equals
set chosen ""
set longest 0
set buffer NULL
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_* $name] || [$net getWire] eq "NULL"} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
        continue
    }
    set length [[$net getWire] getLength]
    if {$length > $longest || ($length == $longest && [string compare $name $chosen] < 0)} {
        set chosen $name
        set longest $length
        set buffer $driver
    }
}
if {$buffer eq "NULL"} {
    fail "no clock net driven by a tree buffer in the layout"
}
set loads [expr {[llength [[$block findNet $chosen] getITerms]] - 1}]

# the swap, as an ECO would make it, and the buffer's two nets routed again
global_route -start_incremental
set old [[$buffer getMaster] getName]
if {![$buffer swapMaster $master]} {
    fail "[$buffer getName] could not take $cell"
}
set nets {}
foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
assign_clock_rule
foreach hook $route_hooks {
    source $hook
}
global_route -end_incremental
detailed_route -output_drc build/faults/clock_buffer_drc.rpt -verbose 0
clean_clock_wires build/faults/clock_buffer_drc.rpt

write_def [file join $out_dir final.def]
puts [format "fault: %s (%s, driving %s, %d loads over %.1f um) swapped for %s, nets %s routed again" \
    [$buffer getName] $old $chosen $loads [expr {double($longest) / [$block getDefUnits]}] $cell $nets]
