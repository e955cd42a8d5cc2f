Run 031: macro arrangement of the compact derivative
=====================================================

The derivative's plan (floorplan document, section Compact derivative
C1.0) puts the ten macros in three rows of three columns, flush with the
core's west edge, with a strip of logic east of them. Its reviewer (design
review, section Compact derivative C1.0) expected the strip to be too
narrow as the only north-south passage between the bands, since the
macros block Metal1 to Metal4 and Metal5 runs east-west. Each arrangement
below was run through placement, clock tree and global route with its
repair, in a build folder of its own, on the netlist of release 1.3's RTL
(37,900 cells from synthesis). The flow was that of the working tree
before the derivative's flow commit, with the same settings but the
middle row's channels; its macro views were the platform's, whose
``A_DOUT`` load limit is given in farads (found afterwards, see below),
which makes no difference to a comparison of arrangements.

Setup is the slow corner with OCV and aging in the flow's estimate, hold
the fast corner; overflow is global routing's total after repair, with the
largest per gcell (horizontal / vertical).

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Middle-row channels (um)
     - Strip beside the middle row (um)
     - Setup after tree / after global route (ns)
     - Overflow (max H / V)
     - Wire length (m)
     - Kept?
   * - A, the plan
     - none (9.92 um gaps)
     - 446
     - +0.490 / -2.967
     - 12,383 (11 / 13)
     - 8.21
     - no: hot gcells in the 9.92 um gap between the index stack and
       ``u_ivb_q3`` (138 % at x 1,584 um, y 1,310 um), detours on the
       paths that cross the bands
   * - B
     - 100, 100
     - 246
     - +0.398 / +0.645
     - 2,157 (6 / 10)
     - 7.17
     - no: the east channel's mouth still overflows (115 % at x 1,786)
   * - C
     - 100, 100, channels blocked for cells
     - 246
     - +0.474 / +0.637
     - 2,478 (5 / 10)
     - 7.32
     - no: blocking the 30 um of rows between the halos alone changed
       little
   * - D
     - 140, 140, blocked
     - 166
     - +0.331 / +0.472
     - 836 (3 / 5)
     - 7.35
     - yes
   * - E
     - 60, 220, blocked
     - 166
     - +0.338 / +0.423
     - 4,997 (4 / 10)
     - 7.40
     - no: the west channel, narrowed, overflows at its south mouth
       (119 % at x 850, y 950)
   * - G
     - none, 280, blocked
     - 166
     - +0.461 / +0.579
     - 2,116 (6 / 11)
     - 7.55
     - no: the same at the west gap (125 % at x 778)
   * - H
     - 180, 180, blocked
     - 86
     - +0.59 after repair
     - 1,836 (6 / 9)
     - 
     - no: the strip beside the middle row overflows

The cause of A's misses is the one the review named: everything that joins
the bands west of the strip went through the two 9.92 um gaps. Channels
between the middle row's columns give the bands passages where the traffic
is, and D's split of its overflow, about half in the east channel and half
in the strip beside ``u_ivb_q3``, shows the three passages loaded about
evenly; wider channels (H) or one wide channel (E, G) move the overflow to
the passage that lost width. D (``middle_channels`` of 140 um each, cells
kept out of the channels) is the derivative's arrangement: its global
route leaves 836 tracks of overflow, 721 of them on Metal2 in the east
channel and beside ``u_ivb_q3``, and detailed routing of D ended with no
violation (first full layout, run 032).

Left unchecked here: only the global router's figures were compared; no
arrangement but D was detail-routed.

The platform's macro views give ``A_DOUT``'s ``max_capacitance`` as
6.4e-14 in a library whose load unit is the picofarad, so the flow's
repair saw 640 load misses at the macro outputs that it could not mend.
Sign-off reads the kit's views, in which the limit is 0.064 pF. The grade
script now takes the macros' views from the kit, and the cells' from the
platform, as sign-off does.
