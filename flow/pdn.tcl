source [file join [file dirname [info script]] common.tcl]

read_stage 2_pins
set block [ord::get_db_block]

# supplies of cells and macros
foreach {net pattern kind} $supply_pins {
    add_global_connection -net $net -pin_pattern $pattern -$kind
}
global_connect
check_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails rise straight to the TopMetal1 straps, which are the block's supply pins.
# Metal5 straps over the bands would run along the rails and take the tracks that the
# frame lines need, so Metal5 carries supply only over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid: Metal5 straps across the Metal4 supply pins, with a VDD strap over the
# periphery pins, which reach only $macro_vdd_zone um in from the pin edge
set kinds {}
foreach inst [all_macros] {
    lappend kinds [list [[$inst getMaster] getName] [$inst getOrient]]
}
foreach kind [lsort -unique $kinds] {
    lassign $kind master orient
    set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double([$block getDefUnits])}]
    if {$orient eq "R0"} {
        set vdd_centre [expr {$macro_vdd_zone / 2.0}]
    } else {
        set vdd_centre [expr {$height - $macro_vdd_zone / 2.0}]
    }
    set offset [expr {fmod($vdd_centre, $macro_m5_pitch)}]
    set offset [expr {round($offset * 100.0) / 100.0}]
    set grid ${master}_$orient
    define_pdn_grid -name $grid -macro -cells $master -orient $orient \
        -halo 0 -starts_with POWER -grid_over_boundary
    add_pdn_stripe -grid $grid -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $offset
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [file join $out_dir pdn_$net.rpt]} message]} {
        fail "supply $net is not connected: $message"
    }
}
check_supplies

write_db [file join $out_dir 3_pdn.odb]
