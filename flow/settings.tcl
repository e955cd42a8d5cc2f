set design cording_scc
set threads 8

# the block that the flow lays out: the first chip's (cording_scc) or the compact derivative
# (cording_scc_compact); its own settings, read at the end of this file, give its outline,
# macro plan and the choices that differ between the two
if {![info exists ::env(FLOW_BLOCK)]} {
    puts "FLOW-FAIL: FLOW_BLOCK names no block"
    exit 1
}
set block_name $::env(FLOW_BLOCK)
set block_settings [file join flow blocks $block_name.tcl]
if {![file exists $block_settings]} {
    puts "FLOW-FAIL: no settings for block $block_name ($block_settings)"
    exit 1
}

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
}

# slow Liberty: the graded run-time copies that the build makes ahead of synthesis
set slow_libs {}
if {[info exists ::env(FLOW_LIBS)]} {
    set slow_libs $::env(FLOW_LIBS)
}
set rc_script $platform_dir/setRC.tcl
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

set core_margin_x 10.08
set core_margin_y 11.34
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set macro_halo 40.0
set macro_gap 10.08
set inbound_share 0.45

# pins by edge and interface; side groups sit beside the band they serve
set pin_pitch_tracks 2
set pin_group_gap_tracks 12
set west_layer Metal3
set east_layer Metal3
set north_layer Metal4
set west_groups {{tdm_pl_* inbound} {tdm_rx_* outbound}}
set east_groups {{s_axis_* inbound} {m_axis_* outbound}}
set north_groups {{mbist_*} {scan_*} {clk reg_clk rst_n reg_rst_n} {s_axil_*}}
set north_centre_group 2

# power grid; the macros' array supply joins VDD
set supply_pins {
    VDD {^VDD$} power
    VSS {^VSS$} ground
    VDD {^VDD!$} power
    VDD {^VDDARRAY!$} power
    VSS {^VSS!$} ground
}
set rail_width 0.44
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 13.6
set macro_m5_width 2.0
set macro_m5_pitch 40.0
set macro_vdd_zone 38.825

# scan
set scan_chains 8
set scan_balance 0.05
set scan_lockup sg13g2_dllrq_1
set scan_tie_high sg13g2_tiehi
set scan_bin 40.0

# scan-enable tree after placement: a leaf of eight SCE pins (35 fF) within 150 um takes the
# smallest buffer under the target slew, which leaves half the 1 ns limit to routing
set scan_enable_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_leaf_span 150.0
set scan_enable_slew 0.5

# above the leaves every path of the tree passes, so its buffers are sized for sharp edges and
# short stages; in the flow's mode the tree's delay counts against a clk period
set scan_enable_trunk_slew 0.25

# a link of 600 um of the estimate's signal wire (2.07 ohm and 0.173 fF per um) adds about
# 0.12 ns of slew, which leaves room for the driver's share when eight such links meet on one
# net; longer links between tree buffers take repeaters
set scan_enable_reach 600.0

# placement
set routing_layers Metal2-Metal5
set place_density 0.60
set capture_strip_density 0.4

# spare clusters on a lattice no coarser than this
set spare_max_pitch 250.0

# loads per tie cell and per scan-enable buffer: the kit's Liberty default_max_fanout
set fanout_limit 8

# tie cells shared by location; a full tie net within 150 um carries about as much wire
# capacitance (0.17 fF per um) as its eight reset pins (4.8 fF each), the bound at which the
# repair would part it
set tie_cells {high sg13g2_tiehi L_HI low sg13g2_tielo L_LO}
set tie_span 150.0

# grid report
set grid_activity 0.1
set supply_volts 1.2
set chip_feed_pitch 150.0

# global route, for the congestion figure of a placement
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# fast corner: cells at m40C, macros at m55C, the only fast view the kit ships for them
set grade_dir build/grade
if {[info exists ::env(FLOW_GRADE_DIR)]} {
    set grade_dir $::env(FLOW_GRADE_DIR)
}
set fast_libs {}
if {[info exists ::env(FLOW_FAST_LIBS)]} {
    set fast_libs $::env(FLOW_FAST_LIBS)
}
set clock_rule_file [file join $grade_dir clock_rule.tcl]
set clock_rule scc_clock

# clock tree
set clock_ports {clk reg_clk}
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_sink_slew 0.22
set clock_tree_slew 0.25
set clock_max_skew 0.25
set clock_buffer_distance 300
set clock_root_rows 2
set clock_hold_uncertainty 0.05
set clock_setup_uncertainty 0.35
set macro_clock_buffer sg13g2_buf_4
set clock_balance_buffer sg13g2_buf_8
set macro_skew_budget 0.5

set clock_buffer_padding 8
set macro_clock_tolerance 0.05
set clock_balance_tolerance 0.08

# timing repair after the tree; the slew margin covers what routed wires add to estimates
set setup_margin 0.05
set hold_margin 0.1
set slew_margin 10

# global route: nets above the leaves whose pins share a gcell get no Metal4 or Metal5 guide,
# so a router that can hold named nets to layers does so in a hook of its own
set route_hooks {}
if {[info exists ::env(FLOW_ROUTE_HOOKS)]} {
    set route_hooks $::env(FLOW_ROUTE_HOOKS)
}

# antenna repair after global route
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# detailed route and fill; decap cells break M1.b, so the rows take fill cells alone
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# clock wires after detailed route: the router narrows clock wires near pins, and these are
# widened to the rule again; a clock net with a jog below Metal4 longer than a landing pad
# is routed again with the clock nets that pass within reach of the jog
set clock_cleanup_rounds 3
set clock_jog_length 1.5
set clock_jog_reach 1.5

# extracted timing on the routed design, as sign-off takes it: the open tool's extraction with
# the kit's rules, and the capacitance scaled by 1.12 at slow (rc max) and by 0.88 at fast (rc min),
# the factors in sign-off's SPEF headers
set extraction_tool openroad
if {[info exists ::env(OPENROAD)]} {
    set extraction_tool $::env(OPENROAD)
}
set extraction_rules $platform_dir/rcx_patterns.rules
set corner_capacitance_scales {slow 1.12 fast 0.88}

# ECO round on the routed design: once the worst hold end at either corner is under the margin,
# every end under it is repaired. On sign-off's parasitics the flow read fast hold about 10 ps
# under sign-off while it graded the kit's newer cell release, and the round's routing left its
# worst end above the target, so 0.05 ns came out at 0.079 ns in sign-off (run 016); 0.03 ns had
# left nothing while the flow's own extraction read fast hold 30 ps high
set eco_hold_margin 0.05
set eco_buffer_pins {}

# the block's own settings
source $block_settings
