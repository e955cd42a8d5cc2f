set mode func
if {[info exists ::env(SCC_MODE)]} {
    set mode $::env(SCC_MODE)
}
if {[info exists ::SCC_MODE]} {
    set mode $::SCC_MODE
}
if {$mode ni {func func_unaged shift shift_unaged flow change}} {
    error "unknown mode $mode"
}
set shift [string match shift* $mode]

# clocks
# reg_clk is clk divided by two outside the block, with rising edges aligned, so both waveforms start at 0
if {$shift} {
    set clk_period 50.0
    set reg_period 50.0
} else {
    set clk_period 11.625
    set reg_period 23.25
}
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
create_clock -name reg_clk -period $reg_period -waveform [list 0 [expr {$reg_period / 2}]] [get_ports reg_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the hold latches at the macro inputs launch at the falling edge of clk, and the pin's duty
# cycle may lie anywhere from 45 to 55%, so paths from the falling to the rising edge lose
# another 5% of the period
set_clock_uncertainty -setup [expr {0.35 + 0.05 * $clk_period}] -fall_from clk -rise_to clk

# The synthesis of a functional change on a finished layout ("change") is the functional
# mode with less time into the event counters: the change's stages copy those cones into the
# layout as synthesized and may only size and buffer them there, so the wide carry networks
# that the flow's repair would otherwise build must come from synthesis
if {$mode eq "change"} {
    set_max_delay [expr {$clk_period - 6.0}] -to [get_cells {u_counters.g_counter*count*}]
}

# grade
set grade_dir [file join [file dirname [file dirname [file normalize [info script]]]] build grade]
if {[info exists ::env(SCC_GRADE_DIR)]} {
    set grade_dir $::env(SCC_GRADE_DIR)
}
if {[string match *_unaged $mode]} {
    source [file join $grade_dir grade_unaged.sdc]
} else {
    source [file join $grade_dir grade_aged.sdc]
}

# scan enable
# the flow mode leaves scan_en free, so that layout builds its tree and repairs hold on the chains too
# the shift modes leave it free as well, under the north budget below, so that its tree to every
# scan enable pin, the chains and the capture cycle are all timed at the scan clock
if {$mode in {func func_unaged}} {
    # functional modes hold scan_en low, so that the chains and the gates' test enable drop out
    set_case_analysis 0 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets
if {$shift} {
    set tdm_budget [expr {0.4 * $clk_period}]
    set stream_budget [expr {0.4 * $clk_period}]
    set north_budget [expr {0.4 * $clk_period}]
    set config_budget [expr {0.4 * $reg_period}]
    set reg_reset_budget [expr {0.4 * $reg_period}]
} else {
    set tdm_budget 4.6
    set stream_budget 5.2
    set north_budget [expr {0.5 * $clk_period}]
    set config_budget 11.6
    set reg_reset_budget [expr {0.5 * $reg_period}]
}
source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_reg [at_mean_arrival reg_clk]

# tdm, west, mapper adjacent
set tdm_in [get_ports -filter "direction == input" tdm_*]
set tdm_out [get_ports -filter "direction == output" tdm_*]
set_input_delay {*}$outside_clk -max $tdm_budget $tdm_in
set_input_delay {*}$outside_clk -min 0.0 $tdm_in
set_output_delay {*}$outside_clk -max $tdm_budget $tdm_out
set_output_delay {*}$outside_clk -min 0.0 $tdm_out

# packet streams, east
set stream_in [get_ports -filter "direction == input" {m_axis_* s_axis_*}]
set stream_out [get_ports -filter "direction == output" {m_axis_* s_axis_*}]
set_input_delay {*}$outside_clk -max $stream_budget $stream_in
set_input_delay {*}$outside_clk -min 0.0 $stream_in
set_output_delay {*}$outside_clk -max $stream_budget $stream_out
set_output_delay {*}$outside_clk -min 0.0 $stream_out

# reset, scan and bist, north
set north_in [get_ports -filter "direction == input" {rst_n scan_* mbist_*}]
set north_out [get_ports -filter "direction == output" {scan_* mbist_*}]
set_input_delay {*}$outside_clk -max $north_budget $north_in
set_input_delay {*}$outside_clk -min 0.0 $north_in
set_output_delay {*}$outside_clk -max $north_budget $north_out
set_output_delay {*}$outside_clk -min 0.0 $north_out

# configuration, north, on reg_clk
set config_in [get_ports -filter "direction == input" s_axil_*]
set config_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$outside_reg -max $config_budget $config_in
set_input_delay {*}$outside_reg -min 0.0 $config_in
set_output_delay {*}$outside_reg -max $config_budget $config_out
set_output_delay {*}$outside_reg -min 0.0 $config_out
set_input_delay {*}$outside_reg -max $reg_reset_budget [get_ports reg_rst_n]
set_input_delay {*}$outside_reg -min 0.0 [get_ports reg_rst_n]
