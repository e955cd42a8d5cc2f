source [file join [file dirname [info script]] common.tcl]

read_corner_stage 7_route
read_tree_constraints

fill_and_check [file join $out_dir final_drc.rpt] "in the routed design"

# the database is written before extraction, which drops the router's patches; the final
# files are the ECO round's, which starts from this database every time
write_db [file join $out_dir 8_finish.odb]
write_def [file join $out_dir 8_finish.def]

# extracted timing, with parasitics by corner as sign-off takes them
read_corner_parasitics final
report_design_area
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
report_corner_slacks final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
