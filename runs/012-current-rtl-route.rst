Routed layout of the current RTL
================================

The RTL of commit 3370714 (the overrun close of ``scc_pack`` and the
declaration that lets it pass synthesis) was synthesized at the RTL's own
64 compaction groups and taken to GDS by ``make final`` at flow commit
0daf808. A whole sign-off run (``--out build/signoff/r2``) read the
layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 012
   * - Registers
     - 9,870
     - 9,871
   * - Standard cells, fill not counted
     - 57,055
     - 57,621
   * - Cell area (um2)
     - 1,066,216
     - 1,075,865
   * - Utilization, cells and macros over the core
     - 52.1 %
     - 52.2 %
   * - Global-route overflow over the adjusted capacity
     - 47 tracks on 42 edges
     - 21 tracks on 21 edges
   * - Router violations
     - 0
     - 0
   * - Setup slack at slow, sign-off (ns)
     - 1.116
     - 0.967
   * - Hold slack at fast, sign-off (ns)
     - 0.038
     - 0.004
   * - ``clk`` skew at slow, sign-off's parasitics (ns)
     - 0.534
     - 0.574
   * - Worst clock-tree slew (ns)
     - 0.243
     - 0.238
   * - Clock-rule misses, nets above the leaves
     - 328 on 457
     - 326 on 465

The ECO round found nothing to fix on the flow's own extraction, where the
worst hold end at fast kept 28 ps, and left the final files as they were.
Sign-off passed every item of every group but its pending rows: DRC (0
violations), LVS, routing, antennas, the grid, IR drop (0.038 %), power
(27.3 mW), slack, clocks and the electrical limits. ``gatesim``, ``rtl`` and
``equiv`` now pass on the netlist of the current RTL. ``structure`` and
``record`` stay open, as in run 009. The hold slack of 4 ps at fast is the
write data of a macro, and shows how little the flow's nominal extraction
leaves of its 0.1 ns hold margin at sign-off's fast corner.

The skew is the project's clock-tree check (``make check-clock-tree`` with
sign-off's parasitics): the earliest sink is ``u_ivb_q3.u_sram/A_CLK`` at
2.001 ns and the latest a fill register at 2.575 ns. Once routed, the macro
taps ran the macros up to 0.42 ns ahead of the registers' mean, against the
0.3 ns that the tree stage aimed at on placement estimates, and 26 ps of the
0.6 ns budget were left. Run 013 takes the advance down.
