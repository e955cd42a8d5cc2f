source [file join [file dirname [info script]] common.tcl]

set view $::env(FLOW_VIEW)
set mode $::env(FLOW_VIEW_MODE)
set corner $::env(FLOW_VIEW_CORNER)
set handover_dir $::env(FLOW_HANDOVER)
file mkdir $handover_dir

# one corner a session, so that no view takes another corner's delays
switch -- $corner {
    slow {
        set libs $slow_libs
        set spef_name slow_1p08V_125C
    }
    fast {
        set libs $fast_libs
        set spef_name fast_1p32V_m40C
    }
    default {
        fail "unknown corner $corner"
    }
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
    model {
        # sign-off's parasitics of this layout
        set spef [file join $::env(FLOW_SIGNOFF_OUT) parasitics $spef_name.spef]
        if {![file exists $spef] || [file mtime $spef] < [file mtime [file join $out_dir final.odb]]} {
            fail "no parasitics from a sign-off run of this layout at $spef"
        }

        # the chip top gives the input drive, so the model is timed without the block's own
        set handle [open $::env(FLOW_SDC)]
        set text [read $handle]
        close $handle
        set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
        set view_sdc [file join $out_dir handover_$mode.sdc]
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
