Clock wires on the rule after detailed route
============================================

The project's clock-net check failed on run 013 with 306 pieces of wire off
the grade's clock rule on the 470 nets above the leaves. Two causes were
left. Short nets between neighbouring tree buffers got no Metal4 or Metal5
guide and were wired on Metal2 and Metal3, and the router narrowed clock
wire to the default width near pins (``TAPER`` in the DEF), up to 2.31 um
from the via stack, against the check's landing pad of 1.5 um:

.. code-block:: text

   - clknet_leaf_4_clk ( clkbuf_leaf_4_clk X ) ( clkbuf_8_8_0_clk A ) ... + NONDEFAULTRULE scc_clock
     NEW Metal4 ( 1210560 1745730 ) ( * 1819020 )
     NEW Metal4 TAPER ( 1210560 1745520 ) ( * 1745730 )
     NEW Metal4 TAPER ( 1210560 1743210 ) ( * 1745520 )
     NEW Metal4 ( 1210560 1612800 ) ( * 1743210 )

The router's per-net layer range now holds the nets above the leaves to
Metal4 and Metal5, from a hook under ``tools/`` (first tried in run 010).
After detailed route, and again after the ECO round, the flow rewrites
every narrowed path on Metal4 or Metal5 that holds no via with the rule's
width and lets the router mend what that breaks. A net that keeps a jog
below Metal4 longer than 1.5 um is then routed again, together with the
clock nets that pass within 1.5 um of the jog. Flow commits cbde590 (hook)
and bab8b4e (clean-up). Each step was tried on the routed database of run
013 in a scratch folder before it went into the flow:

.. list-table::
   :header-rows: 1

   * - Route of run 013's tree
     - Pieces off the rule
     - Narrowed on Metal4/Metal5
     - Below Metal4
     - Router violations
   * - Run 013 as committed
     - 306
     - not counted
     - not counted
     - 0
   * - Per-net layer range
     - 66
     - 63
     - 3
     - 0
   * - Range, narrowed paths widened, router repair
     - 2
     - 0
     - 2
     - 0
   * - Range, widening, the two nets routed again first
     - 1
     - 0
     - 1
     - 0
   * - Range, widening, the jogs routed again with their neighbours
     - 0
     - 0
     - 0
     - 0

The first widening rewrote 1,198 paths and left 4 spacing violations,
which the router mended in about 2 seconds while it narrowed 227 um of
clock wire again, all within a landing pad of a pin. The last jog was a
1.68 um Metal3 piece at ``clkbuf_leaf_3__00650_``, whose pin lies under
the Metal4 wires of two other clock nets. Routing it again alone gave the
same jog, and routing it with ``clknet_leaf_3__00651_`` cleared it.

Whole run from a clean checkout
-------------------------------

Commit ec8dbb7 was cloned into an empty folder and built with ``make
signoff THREADS=8 TOOL_THREADS=8`` (65 minutes, of which DRC took 63):
synthesis, the flow to GDS with the ECO round, the whole sign-off (run r4,
``--out build/signoff/cording_scc``) and the project's own checks. The
layout is the same DEF that the flow had built in the working folder.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 574 s
   PASS  routing      6 of 6 items passed, 760 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          12 of 12 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 3789 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=1.0855e+06 wire_length_um=6.0179e+06 power_mw=27.289 period_ns=11.625 setup_slack_ns=0.94239 hold_slack_ns=0.071787 ...
   SIGNOFF PASS cording_scc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   check_clock_slew: PASS (worst 0.239 ns at clkbuf_leaf_383_clk/A against 0.4 ns, 12 modes and corners, final.def)
   check_clock_nets: PASS (470 nets above the leaves on Metal4/Metal5, at least 0.4 um wide, build/flow/final.def)
   check_clock_tree: PASS (worst clk skew 0.479 ns at slow_1p08V_125C against 0.6 ns, utilization 52.3%, final.def)
   check_scan_shift: PASS (8 chains of 1233 to 1234 flops, 769 bits shifted through, final.v)
   check_reset_x: PASS (no control output unknown from 4 cycles after both resets, rtl and netlist)
   check_grid_em: PASS (worst 0.091 of the limit on Metal1, final.def)
   check_no_topmetal2: PASS (0 DEF objects and 0 GDS shapes on TopMetal2/TopVia2, final.def and final.gds (top cell cording_scc))
   checks: all passed

``lock`` was not applicable because the clone had no locked copy beside it
to compare with. The figures stayed within 2% of ``runs/signoff.csv``, so
it was not recorded again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 014
   * - Clock-rule misses, nets above the leaves
     - 306 on 470
     - 0 on 470
   * - Clock wire on Metal2 and Metal3, landing pads included (um)
     - 4,000
     - 2,385
   * - Setup slack, slow, ``func`` (ns)
     - 0.935
     - 0.942
   * - Hold slack, fast (ns)
     - 0.076
     - 0.072
   * - ``clk`` skew at slow, own check (ns)
     - 0.491
     - 0.479
   * - Worst clock-tree slew, own check (ns)
     - 0.230
     - 0.239
   * - Global-route overflow over the adjusted capacity
     - 65 tracks
     - 76 tracks on 65 edges
   * - Placed cells
     - 59,014
     - 58,642
   * - DRC markers, main and extra rules
     - 0 (whole run of run 013)
     - 0

Sign-off's routing check holds nets with a non-default rule to the LEF's
spacing, so the doubled spacing of the clock rule rests on the router's
own check in the flow, which warns of metal inside a non-default rule's
spacing and gave no such warning on this layout.

The clock-net check was then made to measure the drawn spacing too (the
gap from each wire on the rule to the metal of every other net on Metal4
and Metal5). On this layout it found no gap under 0.42 um. Fourteen pairs
of nets lie between 0.42 and 0.43 um, and 220 under 0.5 um, so the router
holds the rule's spacing exactly where the layout is crowded.

.. code-block:: text

   FIGURE clock_spacing_misses 0
   FIGURE clock_wire_misses 0
   check_clock_nets: PASS (470 nets above the leaves on Metal4/Metal5, at least 0.4 um wide and 0.42 um from other nets, .../build/flow/final.def)

Release run
-----------

After the spacing measurement and the hand-over views were added, commit
dd89f7d was cloned into another empty folder and built the same way (run
r5, 75 minutes, DRC slower while CI ran beside it). The layout was byte
for byte the DEF of run r4, sign-off gave the same figures, and ``make
handover`` wrote the hand-over set.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4345 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cording_scc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   check_clock_nets: PASS (470 nets above the leaves on Metal4/Metal5, at least 0.4 um wide and 0.42 um from other nets, build/flow/final.def)
   checks: all passed

Static drop with feeds at TopMetal2 crossings
---------------------------------------------

Sign-off feeds each rail over its TopMetal1 pin shapes. To see what the
chip's TopMetal2 feed changes, a scratch copy of the configuration gave
``power.sources`` at the crossings of TopMetal2 straps every 150 um for
each rail with the TopMetal1 straps (750 points on VDD, 700 on VSS), and
``--only ir`` read run r5's layout. The copy was not committed.

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD drop
     - VSS drop
   * - TopMetal1 pin shapes (r5)
     - 0.0376 % (0.451 mV)
     - 0.0314 % (0.377 mV)
   * - TopMetal2 crossings every 150 um
     - 0.0391 % (0.469 mV)
     - 0.0327 % (0.392 mV)

The worst points stay at the same clock buffers, so the drop lies in the
rails and via stacks below TopMetal1, not along the straps.
