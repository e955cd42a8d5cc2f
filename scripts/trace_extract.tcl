source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(TRACE_DEF)

# as sign-off extracts: its cut resistances, the kit's rules, one nominal corner
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# These rules give no coupling capacitance, so every coupling goes to ground and a
# neighbour's share shows only when its route is put back (trace_neighbour_caps.py).
extract_parasitics -ext_model_file $extraction_rules

set block [ord::get_db_block]
foreach name $::env(TRACE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "TRACE-FAIL: no net $name in $::env(TRACE_DEF)"
        exit 1
    }
    set total [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    puts [format "cap %s %.4f fF %s" $name $total $::env(TRACE_DEF)]
}
