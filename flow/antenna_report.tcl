source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_ANTENNA_DEF)
check_antennas -verbose -report_file $::env(FLOW_ANTENNA_REPORT)
