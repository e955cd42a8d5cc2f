proc fail {message} {
    puts "PATHS-FAIL: $message"
    exit 1
}

# one mode and corner per session, as sign-off times them
set view [split [expr {[info exists ::env(PATHS_VIEW)] ? $::env(PATHS_VIEW) : ""}] :]
if {[llength $view] != 2} {
    fail "PATHS_VIEW must name a mode and a corner, such as func:slow"
}
lassign $view mode role
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {$mode ni {func func_unaged} || ![dict exists $corners $role]} {
    fail "PATHS_VIEW $mode:$role is not one of func or func_unaged at slow or fast"
}
set corner [dict get $corners $role]

foreach name {PATHS_ODB PATHS_SPEF_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set layout $::env(PATHS_ODB)
set spef [file join $::env(PATHS_SPEF_DIR) $corner.spef]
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

# the spare gates that the metal change wired drive the nets it named metal_*
set outputs {}
foreach net [get_nets metal_*] {
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        lappend outputs $pin
    }
}
if {[llength $outputs] == 0} {
    fail "no net metal_* with a driver in $layout"
}
foreach pin $outputs {
    set name [get_full_name $pin]
    foreach side {max min} {
        with_output_to_variable text {
            report_checks -path_delay $side -through $pin -fields {slew cap fanout} -digits 3
        }
        puts $text
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
            fail "no $side path through $name"
        }
        puts [format "new logic %-12s %-16s %-5s %-24s %8.3f ns" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] \
            $name $slack]
    }
}
