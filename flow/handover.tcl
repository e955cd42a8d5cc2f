source [file join [file dirname [info script]] common.tcl]
if {[info exists ::env(TOOL_THREADS)]} {
    set_thread_count $::env(TOOL_THREADS)
}

set view $::env(FLOW_VIEW)
set mode $::env(FLOW_VIEW_MODE)
set corner $::env(FLOW_VIEW_CORNER)
set handover_dir $::env(FLOW_HANDOVER)
set work_dir $::env(FLOW_HANDOVER_WORK)
file mkdir $handover_dir $work_dir

# one corner a session, so that no view takes another corner's delays
switch -- $corner {
    slow {
        set libs $slow_libs
        set spef_name slow_1p08V_125C
    }
    typ {
        set libs [split $::env(FLOW_TYP_LIBS)]
        set spef_name typ_1p20V_25C
    }
    fast {
        set libs $fast_libs
        set spef_name fast_1p32V_m40C
    }
    default {
        fail "unknown corner $corner"
    }
}
if {[llength $libs] == 0} {
    fail "no Liberty files for the $corner corner"
}
foreach lib $libs {
    read_liberty $lib
}
read_db [file join $out_dir final.odb]
set ::SCC_MODE $mode
set ::env(SCC_GRADE_DIR) [file normalize $grade_dir]

switch -- $view {
    constraints {
        read_checked_sdc $::env(FLOW_SDC)
        write_sdc -map_hpins [file join $handover_dir cording_scc_$mode.sdc]
    }
    netlist {
        write_verilog [file join $handover_dir cording_scc.v]
        write_verilog -include_pwr_gnd [file join $handover_dir cording_scc_pg.v]
    }
    model {
        # the hand-over checks that this SPEF belongs to the final layout
        set spef [file join $::env(FLOW_SIGNOFF_OUT) parasitics $spef_name.spef]
        if {![file exists $spef]} {
            fail "no sign-off parasitics at $spef"
        }

        # The chip top gives the input drive, so the model is written without the block's own
        # driving cell. Left in, it would be counted into every arc from the clock port.
        set handle [open $::env(FLOW_SDC)]
        set text [read $handle]
        close $handle
        set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
        set view_sdc [file join $work_dir model_$mode.sdc]
        set handle [open $view_sdc w]
        puts $handle [join $kept \n]
        close $handle
        read_checked_sdc $view_sdc
        set_propagated_clock [all_clocks]
        read_spef $spef
        write_timing_model -library_name cording_scc_${corner}_$mode \
            [file join $handover_dir cording_scc_${corner}_$mode.lib]
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers [file join $handover_dir cording_scc.lef]
    }
    default {
        fail "unknown view $view"
    }
}
