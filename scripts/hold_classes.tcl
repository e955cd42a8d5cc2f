proc fail {message} {
    puts "HOLD-FAIL: $message"
    exit 1
}

# one mode and corner per session, as sign-off times them
set view [split [expr {[info exists ::env(HOLD_VIEW)] ? $::env(HOLD_VIEW) : ""}] :]
if {[llength $view] != 2} {
    fail "HOLD_VIEW must name a mode and a corner, such as func:fast"
}
lassign $view mode role
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {$mode ni {func func_unaged} || ![dict exists $corners $role]} {
    fail "HOLD_VIEW $mode:$role is not one of func or func_unaged at slow or fast"
}
set corner [dict get $corners $role]

foreach name {HOLD_ODB HOLD_SPEF_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout $::env(HOLD_ODB)
set spef [file join $::env(HOLD_SPEF_DIR) $corner.spef]
foreach file [list $layout $spef] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}

# sign-off's Liberty: the platform's cells, and the macros' fast view at m55C
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set macro_corner [expr {$role eq "fast" ? "fast_1p32V_m55C" : $corner}]
set libs [list $lib_dir/sg13g2_stdcell_$corner.lib]
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist} {
    lappend libs $lib_dir/${master}_$macro_corner.lib
}
foreach lib $libs {
    if {![file isfile $lib]} {
        fail "$lib is missing"
    }
    read_liberty $lib
}
read_db $layout

# parasitics before and after the constraints, since the port budgets follow the clock arrival
read_spef $spef
set ::env(SCC_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/cording_scc.sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc worst_hold {pins} {
    with_output_to_variable text {
        report_checks -path_delay min -to $pins -group_path_count 1 -format slack_only -digits 4
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+(-?[0-9.]+)$} $line -> slack]} {
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    return $worst
}

# endpoint classes
set classes [dict create macro_data {} macro_control {} register_d {} register_scan {} output {}]
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
    if {[sta::is_clock $pin] || [get_property $pin is_register_clock]} {
        continue
    }
    set name [get_property $pin lib_pin_name]
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        if {[regexp {^A_(BIST_)?(DIN|BM)} $name]} {
            dict lappend classes macro_data $pin
        } elseif {$name ne "A_DLY"} {
            dict lappend classes macro_control $pin
        }
    } elseif {$name eq "D"} {
        dict lappend classes register_d $pin
    } elseif {$name in {SCD SCE}} {
        dict lappend classes register_scan $pin
    }
}
dict set classes output [get_ports -filter "direction == output" *]

set lowest ""
dict for {class pins} $classes {
    if {[llength $pins] == 0} {
        fail "$mode $corner: no pins in class $class"
    }
    set slack [worst_hold $pins]
    if {$slack eq ""} {
        fail "$mode $corner: no hold check reaches class $class ([llength $pins] pins)"
    }
    puts [format "hold %-12s %-16s %-14s %8.4f ns over %5d pins" $mode $corner $class $slack [llength $pins]]
    set lowest [expr {$lowest eq "" ? $slack : min($lowest, $slack)}]
}

# every end lies in some class, so the worst of all is one of them
with_output_to_variable text {
    report_checks -path_delay min -group_path_count 1 -format slack_only -digits 4
}
set overall ""
foreach line [split $text \n] {
    if {[regexp {^\S+\s+(-?[0-9.]+)$} $line -> slack]} {
        set overall [expr {$overall eq "" ? $slack : min($overall, $slack)}]
    }
}
if {$overall eq "" || $overall < $lowest} {
    fail "$mode $corner: the worst hold end ($overall ns) lies in none of the classes (worst $lowest ns)"
}
puts [format "hold %-12s %-16s %-14s %8.4f ns" $mode $corner all $overall]
