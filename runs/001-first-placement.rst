First placement of the full netlist
===================================

The netlist of the full RTL (``COMPACT_GROUPS`` 128, 44,801 cells and
10,064 registers out of synthesis) went through the floorplan, pin, grid and
placement stages at flow commit 80cf26b with ``make place``. Timing is at the
slow corner in the ``func`` mode of the graded constraints (late derate 1.113,
350 ps setup uncertainty), with ideal clocks and wires estimated from the
placement.

.. code-block:: text

   area: cells 958923 um2, macros 3322524 um2, core 3826.56 x 2237.76 um (50.0%), die 3846.72 x 2260.44 um (1.702:1)
   bands: inbound 396.8 um, outbound 485.0 um, north channel 588.5 um between halos
   scan: 8 chains of 1258 to 1258 flops
   worst slack max 0.823
   worst slack min -0.632
   Total          4643334        847120           18.24%             4 /  4 / 115

The worst setup path is the 2048x64 read into its capture register
(``u_jtb_q1.u_sram/A_DOUT[30]`` to ``u_jtb_q1.rdata[30]``): 10.09 ns from the
clock to ``A_DOUT`` at the derate, 0.35 ns of uncertainty and 0.35 ns of
setup leave 0.82 ns for the skew and wire still to come. The hold misses
(1,039 ns in all) are at the macro inputs, whose 0.85 to 1.05 ns hold
requirement is met only after the clock tree.

Nine ``A_DOUT`` nets of ``u_idx_near`` and ``u_idx_far`` broke the macros'
64 fF output limit (up to 0.10 pF). Their capture registers were held in a
strip along the pin edge but were free to move along it, and they drifted up
to 500 um towards their loads. The read nets had been kept from repair, on
the reading of the ORFS platform's copy of the macro view, which states the
limit as ``"6.4e-14"`` pF; the kit's own view, which the graded copies come
from, states 0.064 pF. Run 003 fixes both.

The placed cell count, 56,738 without the macros, is well above the
specification's planned 32,000; run 005 places the other compaction width.

The last line is the global route's congestion total: 115 tracks of
overflow over the adjusted capacity, on gcell edges that all keep free
tracks. The floorplan check passed all 23 items. ``signoff run --early`` on the
placed DEF passed lock, sdc, constrained and exceptions (4 of 4 groups,
90,976 timed endpoints).
