# Metal-only change, last stage: the spliced layout is read, checked for antennas and design
# rules with its fill in place, and written as the final files; the new logic's paths are
# reported at both corners
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] change_common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_def [file join $out_dir m2_route.def]
read_tree_constraints
set block [ord::get_db_block]

set count_before [llength [$block getInsts]]
fill_and_check [file join $out_dir m3_check_drc.rpt] "after the metal change"
if {[llength [$block getInsts]] != $count_before} {
    fail "metal: fill added [expr {[llength [$block getInsts]] - $count_before}] cells"
}

write_db [file join $out_dir final.odb]
write_def [file join $out_dir final.def]
write_verilog [file join $out_dir final.v]

read_corner_parasitics metal_done
report_corner_slacks metal_done
foreach net [read_list m1_touched.txt] {
    if {[string match metal_* $net]} {
        set pin [get_pins -of_objects [get_nets $net] -filter "direction == output"]
        report_checks -path_delay max -through $pin -fields {slew cap fanout} -digits 3
        report_checks -path_delay min -through $pin -scenes fast -fields {slew cap fanout} -digits 3
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
