Run 034: layout of release 1.4
==============================

Release 1.4 is the first chip's block laid out from synthesis by the head's
flow (``BLOCK=cording_scc``) on release 1.3's outline, macro arrangement,
pins and TopMetal1 straps (floorplan document, section Release 1.4). A
build from synthesis to GDS takes about six minutes at eight threads.

Floorplan and pins
------------------

The floorplan and pin stages were run first and their database was written
as DEF and compared with release 1.3's ``final.def`` (md5 16d6dd6e, built
by ``make start`` from 2efab96). The ten macro positions and orientations
and all 654 pins (652 signal pins, VDD and VSS) came out the same, in
shape, layer, place and order, and the feed-point check passed on the
grid stage's straps. The compact derivative's floorplan and pins, and its
whole layout rebuilt at the head with ``BLOCK=cording_scc_compact``, came
out as C1.0's (``final.def`` md5 25b00c4c).

One detail of release 1.1's placement had to be kept as a setting: the near
index macro stands a gap above the far one, counted from the middle row's
foot before it is snapped to the track grid (``stack_base foot``). Counted
from the snapped foot, as the derivative does, it lands 0.42 um lower.

::

  area: cells 841352 um2, macros 3322524 um2, core 3792.48 x 2222.64 um (49.4%), die 3812.64 x 2245.32 um (1.698:1)
  bands: inbound 390.0 um, outbound 476.7 um, north channel 554.4 um (1629.0 to 2183.4 um)
  spares: 540 cells in 60 clusters, pitch 250 um, 180 tie cells, budget 499 gates (1% of 49941 placed cells)
  scan: 8 chains of 1077 to 1078 flops
  input diodes: 398
  input diodes: farthest 25.0 um from its pin (s_axil_wdata[23])

The macro arrangement was not varied. The pins are fixed and stand on the
bands and the north channel, so any other arrangement would put a macro or
halo in front of a pin group, which the floorplan check now fails.

Macro clocks
------------

The two settings of the macro clock advance were built side by side from
the same placement and judged by a partial sign-off run of each
(``--only parasitics,slack,clocks,electrical,antenna``) and the own
clock-tree check on the first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Advance 0.3 ns (L1)
     - Advance 0.0 ns
   * - Setup, slow, ``func`` (sign-off)
     - +0.886 ns
     - +0.204 ns
   * - Hold, fast (sign-off)
     - +0.080 ns
     - +0.089 ns
   * - Core skew, slow (own check)
     - 0.516 ns
     - not read
   * - Macro ``A_CLK`` arrivals, tree stage
     - 2.420 to 2.530 ns
     - 2.665 to 2.835 ns

Without the advance the reads into the capture registers bind. With it the
core skew stays under its 0.6 ns limit (release 1.3: 0.524 ns), so the
first chip keeps release 1.1's 0.3 ns and the derivative keeps none; each
block's settings say so. The estimate after the tree put the registers at
2.751 ns mean and 2.855 ns latest, which the extracted tree widens to
2.394 to 2.910 ns at slow.

The worst setup path of L1 is no read but the BIST mask to ``u_jtb_q0``:
from the hold latch ``u_bist_hold.g_bit[60]`` at (1,800, 1,882) um, by the
north channel where ``u_mbist`` stands, to ``A_BIST_BM[60]`` at the core's
south-west corner. The latch opens at the falling edge, so the path has
half a period, and its 4.24 ns run through eight repair stages. Release
1.3's worst path was a read of ``u_jtb_q1`` at +0.925 ns.

Clock window
------------

From the tree on, the flow repairs hold between ``clk`` and ``reg_clk`` to
0.28 ns (the chip's window of 0.23 ns and the constraints' 0.05 ns). The
own check ``check-clock-window`` on L1's parasitics read:

::

  hold fast_1p32V_m40C: clk to reg_clk 0.4693 ns, reg_clk to clk 0.4393 ns
  setup slow_1p08V_125C: clk to reg_clk 4.4710 ns, reg_clk to clk 1.1183 ns
  check_clock_window: PASS (... window 0.230 ns, final.def)

Release 1.3 had 0.234 and 0.235 ns. As in the derivative, ``reg_clk``'s
tree is the shorter one here (1.02 ns mean at slow after the tree), and
the balance stage adds 18 buffers behind its root to bring it to
``clk``'s 2.77 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow / fast (ns)
   * - tree, before repair
     - -0.042
     - -0.344 / -0.339
   * - tree, repaired
     - +0.935
     - +0.295 / +0.098
   * - global route
     - +0.879
     - +0.085 / -0.059
   * - global route, repaired
     - +1.028
     - +0.283 / +0.100
   * - ECO round, start (extracted)
     - +0.884
     - +0.236 / +0.035
   * - ECO round, end
     - +0.885
     - +0.290 / +0.071

Global routing ended with 896 tracks of overflow on 877 gcell edges before
the repair, 0.0 % of the die over 100 % of what detailed routing can fill,
and 7.41e6 um of wire. Detailed routing, the clock-wire clean-up (143
narrowed pieces widened, no net routed again) and the ECO round ended with
no violation. The open extractor's antenna count on the finished routes
listed 75 gate pins at 90 % of their limit or more (worst 99.0 %), which
got ECO diodes; the final layout has 2 such pins, worst 92.8 %.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - ``final.def`` md5
     - Judged by
   * - L1
     - working tree before 926bd70
     - 5e81fc90
     - partial sign-off ``build/signoff_l1`` (``frozen`` 4 of 4, ``slack``
       60 of 60, ``antenna``, ``parasitics``, ``electrical``, ``clocks``
       passing), own checks clock-tree and clock-window
   * - L2
     - 926bd70
     - 5e81fc90
     - the same layout rebuilt from the commit; the full ``--record`` run
       of run 035

``make cell-origins`` on L2 counts 53,906 placed cells: 36,138 synthesized,
11,015 placement repair, 653 setup repair, 2,070 clock, 1,329 scan-enable
tree, 1,508 hold, 720 spares (unused) and 473 antenna diodes (398 at the
input pins, 75 from the ECO round). Release 1.3 had 53,974.

Not done here: no alternative arrangement or channel width was tried, and
the advance of 0.0 ns was not routed through the own clock-tree check.
