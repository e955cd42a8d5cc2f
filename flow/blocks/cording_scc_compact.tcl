# the compact derivative C1.0, for the second chip's slot

# floorplan: the die is the largest of whole sites and rows, with release 1.3's margins, that
# fits the chip's slot of 2,880 x 2,310 um (doc/floorplan.rst, section "Compact derivative
# C1.0"). The slot, not an aspect ratio, bounds it; the floorplan stage and check fail where the
# netlist's utilization leaves the ranges below, which follow from the slot's area rather than
# release 1.x's 50 %.
set die_width 2880.00
set die_height 2309.58
set slot {2880.0 2310.0 6652800.0}
set start_utilization_range {0.60 0.68}
set utilization_range {0.62 0.72}

# routing channels between neighbouring macros of the middle row, west to east: the bands'
# passages west of the east strip
set middle_channels {140.0 140.0}

# three rows of macros, flush with the west edge of the core, each macro's pin edge on a band:
# south row (jitter, pins north into the inbound band), middle row (a jitter macro and the far
# index facing south into the inbound band, the near index on the far one's back and an
# interval macro facing north into the outbound band), north row (interval, pins south into
# the outbound band). East of the rows a strip of logic runs the full height. Each entry:
# role, row, column west to east, orientation, and in the middle row where the macro stands:
# bottom (on the inbound band), top (on the outbound band) or stack (on the back of the
# macro below it in the same column).
set macro_plan {
    u_jtb_q0   south  0 MX bottom
    u_jtb_q1   south  1 MX bottom
    u_jtb_q2   south  2 MX bottom
    u_jtb_q3   middle 0 R0 bottom
    u_idx_far  middle 1 R0 bottom
    u_idx_near middle 1 MX stack
    u_ivb_q3   middle 2 MX top
    u_ivb_q0   north  0 R0 top
    u_ivb_q1   north  1 R0 top
    u_ivb_q2   north  2 R0 top
}

# a stacked macro stands a gap above the one below, counted from the middle row's foot once it
# is snapped to the track grid
set stack_base row

# every row's columns count from the core's west edge
set row_alignment {south west middle west north west}

# each macro is clocked with its own capture registers, not ahead of them: on this outline the
# routed tree spreads the registers by 0.55 ns, and macros 0.3 ns ahead took the core skew to
# 0.66 ns against its 0.6 ns limit, while the slowest read keeps +0.54 ns without (run 032)
set macro_clock_advance 0.0

# the second chip takes the first chip's window between the clock pins (integration notes,
# section Clocks), so hold across the two clocks is repaired to 0.23 ns on top of the
# constraints' 0.05 ns
set clock_window 0.23
