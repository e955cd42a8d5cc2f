# the first chip's block, release 1.4: release 1.3's outline, macro arrangement, pins and
# TopMetal1 straps, laid out anew

# floorplan: the outline is the chip's contract, fixed at RTL freeze from the frozen netlist
# at 50 % starting utilization and 1.7:1 (doc/floorplan.rst gives the derivation); later
# netlists keep it, and the floorplan stage and check fail where the die leaves 1.7:1 by
# more than 2 % or the netlist's utilization leaves the ranges below
set die_width 3812.64
set die_height 2245.32
set utilization 0.50
set die_aspect 1.7
set start_utilization_range {0.45 0.55}
set utilization_range {0.47 0.58}

# one column in the middle row: no channels between its macros
set middle_channels {}

# release 1.1's arrangement, which releases 1.2 and 1.3 kept: the jitter row on the core's south
# edge (pins north into the inbound band), the index macros back to back at mid-width between
# the bands (the far one facing south into the inbound band, the near one north into the
# outbound band), and the interval row on the core's north edge (pins south into the outbound
# band) in two pairs, one at each end, with the north channel between them. Each entry: role,
# row, column west to east, orientation, and in the middle row where the macro stands.
set macro_plan {
    u_jtb_q0   south  0 MX bottom
    u_jtb_q1   south  1 MX bottom
    u_jtb_q2   south  2 MX bottom
    u_jtb_q3   south  3 MX bottom
    u_idx_far  middle 0 R0 bottom
    u_idx_near middle 0 MX stack
    u_ivb_q0   north  0 R0 top
    u_ivb_q1   north  1 R0 top
    u_ivb_q2   north  2 R0 top
    u_ivb_q3   north  3 R0 top
}

# the near index stands a gap above the far one, counted from the middle row's foot before it
# is snapped to the track grid, as release 1.1 placed it
set stack_base foot

# how each row's columns stand: centred on the core (south and middle), or the row's west half
# from the core's west edge and its east half against the core's east edge (north), which
# leaves the north channel between the halves
set row_alignment {south centre middle centre north ends}

# macros clocked 0.3 ns ahead of their capture registers, as release 1.1's tree was built
# (run 013): its reads then had +0.925 ns at slow, and core skew stayed at 0.524 ns
set macro_clock_advance 0.3

# the chip was built to reg_clk within 0.23 ns of clk either way (integration notes, section
# Clocks), so hold across the two clocks is repaired to that on top of the constraints' 0.05 ns
set clock_window 0.23
