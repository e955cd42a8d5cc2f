#!/usr/bin/env tclsh

proc fail {message} {
    puts stderr "grade: $message"
    exit 1
}

proc slurp {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

set rows {}
proc row {item stock graded note} {
    lappend ::rows [list $item $stock $graded $note]
}

# the Liberty that sign-off reads: the flow platform's copy of the cell library (revision
# 0.1.3), and the kit's macro views, which are the platform's with the A_DOUT load limit in
# picofarads (the platform's copy gives it in farads, so every read net would miss it)
if {![info exists env(FLOW_HOME)] || $env(FLOW_HOME) eq ""} {
    fail "FLOW_HOME is not set, so the platform's Liberty cannot be found"
}
set platform [file join $env(FLOW_HOME) platforms ihp-sg13g2 lib]
set pdk_root /opt/pdk
if {[info exists env(PDK_ROOT)] && $env(PDK_ROOT) ne ""} {
    set pdk_root $env(PDK_ROOT)
}
set kit [file join $pdk_root ihp-sg13g2 libs.ref]
set out [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/grade"}]
file mkdir [file join $out lib]

# grade figures
set ocv 0.05
set aging 0.06
set data_transition 1.0
set clock_transition 0.4
set clock_layers {Metal4 Metal5}
set clock_width 0.40
set clock_spacing 0.42

# derates
set late_aged [format %.3f [expr {(1.0 + $ocv) * (1.0 + $aging)}]]
set late_unaged [format %.3f [expr {1.0 + $ocv}]]
set early [format %.3f [expr {1.0 - $ocv}]]
row "late derate, aged modes" $late_unaged $late_aged "5% OCV times 6% aging"
row "early derate, aged modes" $early $early "5% OCV"
row "late derate, unaged modes" $late_unaged $late_unaged "5% OCV"
row "early derate, unaged modes" $early $early "5% OCV"

# liberty copies, max_transition capped
set libraries {}
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    lappend libraries [file join $platform sg13g2_stdcell_$corner.lib]
}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist} {
    foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
        lappend libraries [file join $kit sg13g2_sram lib ${macro}_$corner.lib]
    }
}

set cell_stock_transition 0
set value_pattern {(max_transition\s*:\s*"?)([0-9.eE+-]+)}
foreach library $libraries {
    set text [slurp $library]
    if {![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> default]} {
        fail "$library has no default_max_transition"
    }
    set spans [regexp -all -indices -inline $value_pattern $text]
    set graded ""
    set from 0
    set stock_max 0
    set tighter {}
    foreach {whole head value} $spans {
        lassign $value first last
        set number [string range $text $first $last]
        if {![string is double -strict $number]} {
            fail "$library: unreadable max_transition '$number'"
        }
        set stock_max [expr {max($stock_max, $number)}]
        append graded [string range $text $from [expr {$first - 1}]]
        if {$number > $data_transition} {
            append graded $data_transition
        } else {
            append graded $number
            if {$number < $data_transition} {
                lappend tighter $number
            }
        }
        set from [expr {$last + 1}]
    }
    append graded [string range $text $from end]
    if {[llength $spans] == 0} {
        fail "$library holds no max_transition"
    }

    foreach {whole head value} [regexp -all -inline $value_pattern $graded] {
        if {$value > $data_transition} {
            fail "graded copy of $library still allows $value ns"
        }
    }
    spill [file join $out lib [file tail $library]] $graded

    set name [file rootname [file tail $library]]
    if {[string match sg13g2_stdcell* $name]} {
        set cell_stock_transition [expr {max($cell_stock_transition, $stock_max)}]
    }
    set note "capped"
    if {$stock_max <= $data_transition} {
        set note "stock kept"
    }
    if {[llength $tighter]} {
        append note ", tighter pins kept ([join [lsort -unique -real $tighter] {, }] ns)"
    }
    row "max transition, $name" $stock_max [expr {min($stock_max, $data_transition)}] $note
}
row "max transition, data nets (constraints)" $cell_stock_transition $data_transition "set_max_transition on the design"
row "max transition, clock paths (constraints)" $cell_stock_transition $clock_transition "set_max_transition -clock_path"

# clock rule from the technology LEF
set layer ""
set routing {}
foreach line [split [slurp [file join $env(FLOW_HOME) platforms ihp-sg13g2 lef sg13g2_tech.lef]] \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
        LAYER {
            # a definition has no semicolon, a reference inside a via has one
            if {![string match *\;* $line]} {
                set layer [lindex $words 1]
            }
        }
        END {
            if {[lindex $words 1] eq $layer} {
                set layer ""
            }
        }
        TYPE {
            if {$layer ne "" && [lindex $words 1] eq "ROUTING"} {
                lappend routing $layer
            }
        }
        WIDTH {
            # the first row of a spacing table starts with WIDTH too
            if {$layer eq ""} {
                continue
            }
            if {![info exists width($layer)]} {
                set width($layer) [lindex $words 1]
            } elseif {[llength $words] > 2 && ![info exists spacing($layer)]} {
                set spacing($layer) [lindex $words 2]
            }
        }
        SPACING {
            if {$layer ne "" && [llength $words] == 2 && ![info exists spacing($layer)]} {
                set spacing($layer) [lindex $words 1]
            }
        }
    }
}
foreach name $routing {
    if {![info exists width($name)] || ![info exists spacing($name)]} {
        fail "no minimum width or spacing for $name"
    }
}
foreach layer $clock_layers {
    if {$layer ni $routing} {
        fail "$layer is no routing layer of the technology LEF"
    }
    set width_twice [expr {2 * $width($layer)}]
    set spacing_twice [expr {2 * $spacing($layer)}]
    if {abs($width_twice - $clock_width) > 1e-6 || abs($spacing_twice - $clock_spacing) > 1e-6} {
        fail "$layer: twice minimum is $width_twice um wide and $spacing_twice um apart, not $clock_width and $clock_spacing"
    }
    row "clock width on $layer (um)" $width($layer) [format %.2f $width_twice] "twice minimum"
    row "clock spacing on $layer (um)" $spacing($layer) [format %.2f $spacing_twice] "twice minimum"
}
row "clock layers above the leaves" "[lindex $routing 0]-[lindex $routing end]" [join $clock_layers -] "trunks and branches"

# graded constraints, one file per aging state
foreach {state late} [list aged $late_aged unaged $late_unaged] {
    set sdc ""
    foreach kind {-cell_delay -net_delay} {
        append sdc "set_timing_derate -late $kind $late\n"
        append sdc "set_timing_derate -early $kind $early\n"
    }
    append sdc "set_max_transition $data_transition \[current_design\]\n"
    append sdc "set_max_transition -clock_path $clock_transition \[all_clocks\]\n"
    spill [file join $out grade_$state.sdc] $sdc
}

# other layers keep their minimum width, so that the rule covers every routing layer
set widths {}
foreach layer $routing {
    lappend widths $layer [expr {$layer in $clock_layers ? $clock_width : $width($layer)}]
}
set rule "create_ndr -name scc_clock -width {$widths}"
append rule " -spacing {[join [lmap layer $clock_layers {list $layer $clock_spacing}]]}\n"
append rule "set_routing_layers -clock [join $clock_layers -]\n"
spill [file join $out clock_rule.tcl] $rule

# stock against graded
set table "item\tstock\tgraded\tnote\n"
foreach entry $rows {
    append table [join $entry \t]\n
}
spill [file join $out grade.tsv] $table
foreach entry $rows {
    lassign $entry item stock graded note
    puts [format "%-62s %-16s %-14s %s" $item $stock $graded $note]
}
