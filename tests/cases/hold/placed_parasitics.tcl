source flow/settings.tcl
if {[llength $slow_libs] == 0} {
    puts "HOLD-FAIL: FLOW_LIBS names no Liberty files"
    exit 1
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(HOLD_ODB)
source $rc_script

# the placement's wire estimate has no corner, so both corners take the same file
set dir $::env(HOLD_SPEF_DIR)
file mkdir $dir
estimate_parasitics -placement -spef_file [file join $dir slow_1p08V_125C.spef]
file copy -force [file join $dir slow_1p08V_125C.spef] [file join $dir fast_1p32V_m40C.spef]
