source [file join [file dirname [info script]] common.tcl]

# typical corner, as the power figure of sign-off
foreach lib $slow_libs {
    read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}
read_db [file join $out_dir 4_place.odb]
read_checked_sdc $::env(FLOW_SDC)
source $rc_script
estimate_parasitics -placement

set_power_activity -global -activity $grid_activity
report_power -digits 4

# sources where the chip's TopMetal2 straps cross the TopMetal1 pins
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
                lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set columns [lsort -unique -real $columns]
    set sources [file join $out_dir grid_$net_name.vsrc]
    set handle [open $sources w]
    set count 0
    for {set y [expr {[$core yMin] / double($dbu) + $chip_feed_pitch / 2.0}]} \
        {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $chip_feed_pitch}]} {
        foreach x $columns {
            puts $handle [format "%.3f, %.3f, %.2f, %.3f" $x $y $strap_tm1_width \
                [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]]
            incr count
        }
    }
    close $handle
    puts "grid: $net_name fed at $count points, [llength $columns] TopMetal1 straps, TopMetal2 every $chip_feed_pitch um"

    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    analyze_power_grid -net $net_name -vsrc $sources -enable_em \
        -em_outfile [file join $out_dir grid_${net_name}_em.csv] \
        -voltage_file [file join $out_dir grid_${net_name}_voltage.csv]
}
