set settings [dict create out build/synth params {} sdc constraints/cording_scc.sdc grade build/grade files {}]
foreach {key value} $argv {
    if {![dict exists $settings $key]} {
        error "synth.tcl: unknown setting $key"
    }
    dict set settings $key $value
}
set out [dict get $settings out]
set grade [dict get $settings grade]
file mkdir $out
set_thread_count 4

# libraries, slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist}
read_liberty $grade/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $grade/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells
# delay cells, scan flops and latches are left to hold repair and scan insertion
set_dont_use {
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate4sd*
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
}

# the clock gate wrapper places sg13g2_slgcp_1, which the library bars, and the
# hold latches at the macro inputs are sg13g2_dllrq_1, barred above for mapping
unset_dont_use sg13g2_slgcp_1
unset_dont_use sg13g2_dllrq_1

# registers keep their names for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n reg_rst_n}

# design
set read_options {}
foreach param [dict get $settings params] {
    lappend read_options -parameter $param
}
read_rtl -top cording_scc {*}$read_options {*}[dict get $settings files]
read_sdc -read_dir /opt/signoff -read_dir $grade [dict get $settings sdc]

synthesize -stages $out/stages

write_netlist $out/cording_scc.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
