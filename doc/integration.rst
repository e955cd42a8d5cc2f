Cording-SCC integration notes
=============================

``cording_scc`` is a hard block of 3812.64 x 2245.32 um, placed in the chip
in orientation R0 with its long side east-west. Its signals and clock trees
use Metal1 to Metal5, its supply pins are TopMetal1 straps, and it draws
nothing on TopMetal2, which is left to the chip for the supply feed and for
routes over the block. Coordinates below are in um from the block's lower
left corner. Figures are those of the final layout (run 014).

Signal pins
-----------

Every pin is a minimum-size shape on the die edge, two routing tracks from
its neighbours. Every input goes straight to a register and every output
comes straight from one, so no path runs through the block. The port
functions and budgets are given in the Cording-SCC interface and the
specification.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span along the edge
   * - ``tdm_pl_`` (playout)
     - west
     - Metal3
     - 77
     - y 800.94 to 864.78
   * - ``tdm_rx_`` (receive)
     - west
     - Metal3
     - 77
     - y 1627.08 to 1690.92
   * - ``s_axis_`` (inbound packets)
     - east
     - Metal3
     - 76
     - y 801.36 to 864.36
   * - ``m_axis_`` (outbound packets)
     - east
     - Metal3
     - 76
     - y 1627.50 to 1690.50
   * - ``mbist_`` (macro BIST)
     - north
     - Metal4
     - 211
     - x 1676.64 to 1878.24
   * - ``scan_``
     - north
     - Metal4
     - 17
     - x 1884.00 to 1899.36
   * - ``clk``, ``reg_clk``, ``reg_rst_n``, ``rst_n``
     - north
     - Metal4
     - 4
     - x 1905.12 to 1908.00
   * - ``s_axil_`` (configuration)
     - north
     - Metal4
     - 114
     - x 1913.76 to 2022.24

The west and east groups sit level with the bands that they serve, so the
mapper and the pseudowire side should enter at those heights. The north
pins lie over the channel between the interval macros, the only part of the
north edge not covered by a macro.

Clocks and resets
-----------------

``clk`` (86.016 MHz) and ``reg_clk`` (43.008 MHz) enter side by side at the
centre of the north edge. ``reg_clk`` is ``clk`` divided by two outside the
block, with its rising edge on every second rising edge of ``clk``, and the
block's own tree balances the two at the registers where they meet; the
chip must deliver both pins with their rising edges aligned. In scan shift
both pins carry the same 20 MHz scan clock, in phase. ``rst_n`` and
``reg_rst_n`` are synchronous to their clocks and registered at their pins.

Supply pins
-----------

VDD and VSS are pins on TopMetal1 straps that run the full height of the
core, 2.2 um wide:

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (x)
     - Straps
     - y
   * - VDD
     - 23.68 + 75.6 k
     - 50 (k = 0 to 49)
     - 11.12 to 2234.20
   * - VSS
     - 61.48 + 75.6 k
     - 50 (k = 0 to 49)
     - 10.71 to 2234.61

The block holds no TopMetal2 or TopVia2 shape, and the chip owns both
layers over it.

TopMetal2 feed
--------------

The chip feeds each net through TopMetal2 straps that run east-west across
the whole block, at most 150 um apart for each net, with a TopVia2 array at
every crossing of a TopMetal2 strap with a TopMetal1 strap of its net. With
feed points at exactly those crossings the reference placement (run 007) drops 0.55 % on VDD
and 0.47 % on VSS at 117 mW (typical corner, activity 0.1), and no grid wire
or via carries more than 0.31 mA. The block's drop limit is 2 % per rail
(specification), and the drop of the chip's own TopMetal2 comes on top of
it. Wide TopMetal2 straps that run side by side over the block must keep
the kit's 5 um spacing.

Keep-outs
---------

The chip may route over the block on TopMetal2 only. Metal1 to Metal5 are
the block's own over its whole area, and TopMetal1 carries its supply
straps at a pitch of 37.8 um.

Hand-over views
---------------

``make signoff`` ends by writing the hand-over set into ``build/handover``
from the final layout and the parasitics of its sign-off run. The timing
models are written one corner to a session, and without the block's own
input drive (``set_driving_cell``), which the chip top gives. Their arcs
therefore hold the block's clock-tree insertion delay, and the chip top
must time the block's ports against its own ``clk`` and ``reg_clk``
arrivals at the pins.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cording_scc.gds``, ``cording_scc.v``
     - the layout and the routed netlist
   * - ``cording_scc.lef``
     - abstract with pins and routing blockages (every used layer blocked)
   * - ``cording_scc_func.sdc``, ``cording_scc_func_unaged.sdc``
     - the block's constraints of each functional mode, with the grade
       applied, written flat
   * - ``cording_scc_slow_func.lib``, ``cording_scc_slow_func_unaged.lib``,
       ``cording_scc_fast_func.lib``, ``cording_scc_fast_func_unaged.lib``
     - timing models at the slow and fast corners, aged and unaged
   * - ``timing/*_setup.rpt``, ``timing/*_hold.rpt``
     - sign-off's setup and hold reports of the aged and unaged modes at
       the slow and fast corners
   * - ``cording_scc_clock_nets.csv``
     - every piece of wire of the clock nets above the leaves, with net,
       layer, width, length and kind (wire or landing pad)
