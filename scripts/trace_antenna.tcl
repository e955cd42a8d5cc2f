source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(TRACE_DEF)
foreach net $::env(TRACE_NETS) {
    check_antennas -net $net -verbose
}
