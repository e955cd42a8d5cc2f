source [file join [file dirname [info script]] .. flow common.tcl]
if {[info exists ::env(TOOL_THREADS)]} {
    set_thread_count $::env(TOOL_THREADS)
}

define_corners {*}[dict keys $corner_capacitance_scales]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
read_corner_parasitics layout
