Cording-SCC integration notes
=============================

``cording_scc`` is a hard block of 3812.64 x 2245.32 um in releases 1.0 to
1.5 (the first chip), and of 2880.00 x 2309.58 um in the compact derivatives
C1.0 and C1.1 (a second chip's slot), placed in the chip in orientation R0
with its long side east-west. The first chip's current block is release
1.5, laid out anew from synthesis on release 1.3's outline, pins and feed
points, and the second chip's is C1.1; the next section gives what the
first chip sees differently in release 1.5, and the section after it gives
C1.1. The rest of these notes describe release 1.3 unless they name
another release, and hold for release 1.5 where the next section does not
say otherwise. Its signals and clock trees
use Metal1 to Metal5, its supply pins are TopMetal1 straps, and it draws
nothing on TopMetal2, which is left to the chip for the supply feed and for
routes over the block. Coordinates below are in um from the block's lower
left corner. Release 1.3's layout (run 029) was a
metal-only change on the signed-off layout of release 1.2 (``final.def``
with md5 ef742ca3..., run 026), which was itself a functional change on
release 1.1 (run 023, md5 5094451f...). Release 1.3 keeps every cell,
every pin and every wire of release 1.2 but those of 8 nets, which it routes
again on Metal2 and Metal3. The figures in the sections after the next three
are those of release 1.2's layout, from r15, the sign-off record run of
that layout, unless another run is named; the release 1.1 figures kept for
comparison come from r11 on the run 023 layout. The section Release 1.3
for the chip gives the figures of the release 1.3 layout that the chip
reads (sign-off run r20). Pins, outline, supply straps, feed points and
port budgets are those of releases 1.0 to 1.5. The next sections give what
software and test see differently, and the section Changes between
releases lists what the chip sees differently in each release.

Release 1.5 for the chip
------------------------

Release 1.5 is release 1.4 with one change of function: an interval end
counts in ``OVERRUN`` only while a word of the drain under way is still to
be sent (interface document, Drain and Overrun). A drain that ended by
edge n+2 of the next strobe, a drain with no enabled E1, the marker and a
word held from a drain already cut no longer count, and the drain's scan
stops once no enabled E1 lies ahead, so an E1 enabled after a drain's last
word is sent in the next drain. Nothing else at the ports changes, and the
register map stays 1.3 (``ID`` 0x5CC0_0103). Software that took
``OVERRUN`` as a count of cut drains reads it as before, with the false
counts gone.

The block is laid out anew from synthesis by the flow of release 1.4, so
every mask changes again. The outline, every port, every pin's shape,
layer and place, the pin order, the supply pins and the feed points stay
release 1.3's: sign-off's ``frozen`` check passes on ports, pins, pin order
and outline against release 1.3's ``final.def`` (r33, 4 of 4), ``make
check-pins`` finds the DIEAREA and the whole PINS section equal to release
1.3's, and the feed-point check passes. ``runs/signoff.csv``'s
``cording_scc`` rows hold release 1.5's figures from r33.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (r20)
     - Release 1.4 (r30)
     - Release 1.5 (r33)
   * - ``clk`` insertion delay at slow, flip-flops and macro pins
     - 2.628 to 2.996 ns
     - 2.394 to 2.910 ns (mean 2.757 ns)
     - 2.704 to 3.271 ns (mean 3.081 ns)
   * - ``reg_clk`` insertion delay at slow
     - mean 2.932 ns
     - 2.779 to 2.831 ns (mean 2.790 ns)
     - 2.931 to 2.996 ns (mean 2.977 ns)
   * - Worst cross-clock hold at fast, ``func``, ``clk`` to ``reg_clk`` /
       ``reg_clk`` to ``clk``
     - 0.234 / 0.235 ns
     - 0.469 / 0.439 ns
     - 0.397 / 0.458 ns
   * - Worst setup across the clocks at slow
     - 1.57 ns
     - 1.118 ns
     - 0.971 ns
   * - Scan chains
     - eight, 1,076 to 1,080 flip-flops
     - eight, 1,077 to 1,078 flip-flops, in an order of their own
     - eight, 1,077 to 1,078 flip-flops, in release 1.5's own order
   * - Input antenna diodes
     - at some pins; ``scan_in[2]`` at 194.8 of 200 without one
     - at all 398 input pins (``ANTENNADIFFAREA 2.0154`` on each in the
       abstract)
     - at all 398 input pins, as in release 1.4
   * - Power, workload, typical
     - 19.05 mW
     - 19.96 mW
     - 18.93 mW
   * - Static drop at the feed points, VDD / VSS
     - 0.049 %
     - 0.0488 % / 0.0486 %
     - 0.0522 % / 0.0453 %

The window between the clock pins stays the chip's: ``reg_clk`` may arrive
at most 0.23 ns after ``clk`` and at most 0.23 ns before it. The flow
repairs hold across the clocks to 0.28 ns (the window and the constraints'
0.05 ns), and ``make check-clock-window`` holds the layout to the window
on sign-off's parasitics. The setup across the clocks, 0.971 ns at slow,
also covers a pin 0.23 ns off.

The scan chains are stitched anew, by location, so the test program must
take release 1.5's chain order from its netlist (``cording_scc.v`` of the
hand-over); the lengths and the ports are as before.

The port budgets are unchanged and sign-off meets them (r33). The clock
trees are new and reach their sinks about 0.3 ns later at slow than
release 1.4's, so every port's arcs in the timing models change, and the
chip must time the block with release 1.5's models. They were not
compared port by port with release 1.4's (``make compare-models``), since
release 1.4's hand-over set was not built again for it. Release 1.5's
models agree with the block's flat timing at every port (``check_models``
in the hand-over, run 037) and need no known-difference entry.

Compact derivative C1.1 for the chip
------------------------------------

C1.1 is release 1.5's RTL (register map 1.3, ``ID`` 0x5CC0_0103) laid out
anew on C1.0's outline and pins, for a slot of at most 2,880 um east-west
by 2,310 um north-south. Its function is release 1.5's (the ``OVERRUN``
count of the section before), and its ports, constraints by mode, port
budgets, clocks, resets, scan and BIST are release 1.3's, so the sections
Signal pins to Scan below hold for it but for the coordinates, the window
between the clock pins included. What differs from the first chip's block
is the outline, the pins' positions, the supply straps' count and length,
the feed points, and every cell and wire inside. C1.1's DIEAREA and every
pin's name, layer and rectangles equal C1.0's (run 037), so the second
chip's wiring to the block stays as it was for C1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - C1.0 and C1.1
   * - Outline
     - 2880.00 x 2309.58 um (6,651,590 um2), core 2859.84 x 2286.90 um
       from (10.08, 11.34); R0, long side east-west
   * - West pins, Metal3, x = 0
     - ``tdm_pl_`` (77) at y 762.72 to 826.56; ``tdm_rx_`` (77) at y
       1737.96 to 1801.80; 0.84 um apart
   * - East pins, Metal3, x = 2880.00
     - ``s_axis_`` (76) at y 763.14 to 826.14; ``m_axis_`` (76) at y
       1738.38 to 1801.38
   * - North pins, Metal4, y = 2309.58
     - ``mbist_`` x 2423.52 to 2625.12; ``scan_en``, ``scan_in``,
       ``scan_out`` x 2630.88 to 2646.24; ``clk`` 2652.00, ``reg_clk``
       2652.96, ``reg_rst_n`` 2653.92, ``rst_n`` 2654.88; ``s_axil_``
       x 2660.64 to 2769.12; 0.96 um apart
   * - Supply pins, TopMetal1, 2.2 um
     - VDD at x = 23.68 + 75.6 k and VSS at x = 61.48 + 75.6 k, k = 0 to
       37 (38 straps each), y 10.71 to 2298.87
   * - TopMetal2 feed
     - the first chip's grid is taken for the second chip: each net's
       TopMetal2 straps every 150 um, VDD at y = 75 + 150 k and VSS at
       y = 150 + 150 k (k = 0 to 14), a TopVia2 array at each crossing
       with a TopMetal1 strap of the net: 570 feed points on each net
       (``signoff/cording_scc_compact.feed.toml``)
   * - Input antenna diodes
     - an sg13g2_antennanp on every input pin's net on the first row
       inside the core beside the pin (398), so the chip's wire to a pin
       is protected by the block; the abstract carries each pin's figures
       (``scan_in[2]``, 194.8 of 200 without a diode in release 1.3, reads
       22.35 in C1.0 and 16.33 in C1.1 with ``ANTENNADIFFAREA 2.0154``)

The taller outline takes one VSS row more than release 1.3's (y =
2,250 um), and the narrower one 12 TopMetal1 straps fewer on each net.
Fed at those points, sign-off's static drop on the C1.1 layout is 0.511 mV
(0.0426 %) on VDD and 0.517 mV (0.0431 %) on VSS (r38, at the workload's
power of 19.37 mW),
against the limit of 2 % per rail; the drop of the chip's own TopMetal2
comes on top of it. If the second chip's TopMetal2 grid differs from the
first's, the feed file must be written again for it and sign-off's drop
judged anew.

The second chip may deliver ``reg_clk`` up to 0.23 ns after or before
``clk`` (section Clocks). C1.1's flow repairs hold across the clocks to
0.28 ns (the window and the constraints' 0.05 ns) from the tree on, and
its ECO round repairs setup across them to the window, and ``make
check-clock-window`` holds the layout to 0.23 ns on sign-off's
parasitics: hold 0.425 ns from ``clk`` to ``reg_clk`` and 0.410 ns back at fast, and setup across the clocks 0.368 ns at slow (r37). C1.0 was built to no window, and no run
measured its crossing hold.

The clock trees, the scan order and every port's arcs in the timing
models are new, so the second chip must time the block with C1.1's models
and take C1.1's chain order from its netlist. C1.1's models agree with the
block's flat timing at every port (``check_models`` in the hand-over, run
037) with no known-difference entry.

The chip reads C1.1's own hand-over set (``build/handover`` of its
release build): the GDS, the netlists, the abstract with C1.1's pins and
antenna figures, the timing models checked against the block's flat
timing, the graded constraints of the four modes, the SPEF of each
corner, the list of clock nets above the leaves with their layer and
width, and the manifest. The first chip reads release 1.5's set, built
from its own commit.

Release 1.3 for the chip
------------------------

``RX_DROPS`` no longer counts a packet refused because ``CTRL.rx_enable``
was clear at its header's sampling edge; such a packet is counted in no
counter. A packet refused for another reason while ``rx_enable`` is set
is counted as before, and a packet refused for several reasons counts once
at most, in the order that the Cording-SCC interface, section Checks,
gives. That section also gives the edges at which ``rx_enable`` is judged,
at the ports and around ``reg_rst_n``.

``ID`` reads 0x5CC0_0103 (register map 1.3). Software that finds 0x0103 or
higher in bits 15:0 can rely on ``RX_DROPS`` leaving out packets refused
with ``rx_enable`` clear; with 0x0102 it counts them, and with 0x0100 the
counters are also read-only.

Release 1.3 changes four masks of the block and no other: Via1, Metal2,
Via2 and Metal3 (``cording_scc_masks.txt`` in the hand-over set, written
by ``scripts/mask_diff.py`` from the GDS of releases 1.2 and 1.3). Every
layer below Metal1, ``Cont`` included, and Metal1, Via3 to TopMetal1 are
release 1.2's. The change adds, removes, moves or resizes no cell; it
wires two spare multiplexers of release 1.2's clusters and routes 8 nets
again (run 029). Sign-off's ``frozen`` check against release 1.2's DEF
passes on ports, pins, pin order, outline, placement, ``base_layers``,
clock tree and the layers Via3 to TopMetal1.

At the block's edge nothing changes: no port's net is touched, the
abstract's pins with their antenna figures are those of release 1.2
(``make check-abstract-pins`` in the hand-over), and the constraints, port
budgets and feed points are unchanged. The chip reads the release 1.3
timing models and SPEF, whose parasitics differ from release 1.2's on the
8 nets and on the wires that run beside them.

Release 1.2 for the chip
------------------------

The eight event counters (``TX_PACKETS`` to ``LOST``, 0x0040 to 0x005C)
become writable. A write replaces the bytes that ``wstrb`` selects and
keeps the others, so software can clear a counter (0 with all four
strobes) or preset it. The write takes effect at the ``clk`` edge that
coincides with the ``reg_clk`` edge at which it is accepted, and an event
counted at that edge is added on top of the written value, so every event
is counted once. Only ``rst_n`` clears the counters. The Cording-SCC
interface, section Counter writes, gives the edges, both resets and the
value read back.

``ID`` reads 0x5CC0_0102. Its version fields number the register map, not
the release, and releases 1.0 and 1.1 read 0x5CC0_0100. Software tells
release 1.2 from 1.1 by bits 15:0 of ``ID``: 0x0102 or higher means that
the counters can be written. With 0x0100 they are read-only, and a write
to them is ignored.

In the shift modes ``scan_en`` is now timed as an ordinary input under the
north budget, and its tree to the 8,758 scan-enable pins of flip-flops and
clock gates has setup and hold at the scan clock. The chip's test
controller must change ``scan_en`` only in the first 20 ns after a rising
edge of the scan clock at the pins, and hold it from then through the next
rising edge, be that a shift edge or the capture edge (Cording-SCC
interface, section Scan). The window replaces the release 1.1 rule that it
change while both clock pins are low. Sign-off times a change from 0 to
20 ns after the edge only, and the low phase at 20 MHz lies 25 to 50 ns
after it. The section Scan gives the delay and slack of ``scan_en`` in
r15.

Nothing changes at the pins. The ``PINS`` and ``SPECIALNETS`` sections of
the release 1.2 ``final.def`` are identical to those of release 1.1, and so
are the die area and units. The functional modes' constraints (their flat
files in the hand-over set included), the port budgets and the feed points
are unchanged. Sign-off's ``frozen`` check of r15 passes against the
release 1.1 layout: ports, pins and pin order, outline, the placement of
every release 1.1 cell but the 858 cells that the change removed, and the
clock tree, which only gains the eight new registers as sinks.

The chip must read the release 1.2 hand-over set in place of release
1.1's: the abstract, whose antenna figures follow the new wires, the timing
models, whose arcs carry the new insertion delays, the netlists,
whose scan chains hold the new registers, and the GDS. Test patterns must
be generated again from the release 1.2 netlist (section Scan).

Signal pins
-----------

Every pin is a minimum-size shape on the die edge, two routing tracks from
its neighbours. The port functions are given in the Cording-SCC interface
and the specification.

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

No path runs through the block from an input to an output. Every output
comes from a register through buffers alone, except ``s_axil_bresp`` and
``s_axil_rresp``, which are tied low. Most inputs go to a register through
buffers alone, and the others are listed below (routed netlist of run 026,
as in releases 1.0 and 1.1).

.. list-table::
   :header-rows: 1

   * - Inputs
     - Before their registers
   * - ``s_axil_araddr[15:2]``, ``s_axil_awaddr[15:2]``, ``s_axil_wdata``,
       ``s_axil_wstrb``
     - one or two gates
   * - ``s_axis_tvalid``, ``tdm_pl_req``, ``tdm_rx_ivl``, ``tdm_rx_valid``
     - one gate
   * - ``m_axis_tready``, ``s_axil_bready``, ``s_axil_rready``
     - up to six gates
   * - ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``, ``s_axis_tkeep``
     - nothing, the pins have no load

Clocks
------

``clk`` (86.016 MHz) and ``reg_clk`` (43.008 MHz) enter side by side at the
centre of the north edge, ``clk`` at x 1905.12 and ``reg_clk`` at x 1906.08.
``reg_clk`` is ``clk`` divided by two outside the block, with its rising
edge on every second rising edge of ``clk``. The block's timing takes the
two as aligned at the pins, so the chip must deliver both pins with their
rising edges aligned, within the bounds below.

The duty cycle of ``clk`` at the pin must lie between 45% and 55%. A hold
latch (``sg13g2_dllrq_1``, open while ``clk`` is low) stands between every
SRAM input register and its macro pin. It passes the register's value at
the falling edge, and the macro samples it at the next rising edge, so these
paths have the low phase of ``clk`` only. The constraints add 5% of the
period (0.581 ns) to the setup uncertainty from the falling to the rising
edge of ``clk`` for the shortest low phase.

The paths between the two clocks lie inside the block and are not part of
the hand-over timing models, so the chip's timing cannot check the
alignment. Their hold slack bounds it. At the fast corner, with the
constraints of mode ``func``, the worst path from ``clk`` to ``reg_clk``
holds by 0.234 ns and the worst from ``reg_clk`` to ``clk`` by 0.235 ns,
so ``reg_clk`` may arrive at most 0.23 ns after ``clk`` and at most
0.23 ns before it. The chip's skew and jitter between the two pins must fit
within these, on top of the 0.05 ns hold uncertainty that sign-off already
takes. Setup across the two clocks keeps at least 1.57 ns (slow corner).
These slacks were read with the timer from the layout, parasitics and
libraries of sign-off run r15, since sign-off reports each endpoint's worst
path only. At the slow corner the two hold slacks are 1.16 and 0.47 ns.
Release 1.2 moved two of these paths. The worst setup across the clocks
is now a counter write, from the ``reg_clk`` register of
``s_axil_wdata[0]`` into bit 21 of ``LOST``, and the worst hold from
``clk`` to ``reg_clk`` ends at bit 1 of ``s_axil_rdata``, whose cone the
change replaced for the new ``ID`` value.

Inside the block the ``reg_clk`` tree is the later one, and the flow adds
no stage to balance it, so hold repair pads the paths from ``clk`` into
``reg_clk`` (Cording-SCC clock tree, section Balance of the two clocks).
With sign-off's parasitics the mean of the ``reg_clk`` flip-flops comes
0.13, 0.12 and 0.14 ns after that of the ``clk`` flip-flops (slow,
typical, fast, table below). The bounds above are read from the paths
themselves, so they already take this offset in.

The insertion delay below is the arrival of each clock at the clock pins of
the block's flip-flops, hold latches and macros, without derates: the rising
edge at flip-flops and macros, and the falling edge, which opens them, at
the latches. The flip-flop and latch figures are those of sign-off run r15
(timing of mode ``func_unaged`` at each corner, whose arrival midway
between early and late is the arrival without derates). Sign-off lists no
macro among the sinks, so the macro clock pins (``A_CLK`` and
``A_BIST_CLK`` of all ten) were read with the timer from the same layout,
parasitics and libraries. The flow aims the macros 0.3 ns before the mean
of the ``clk`` flip-flops on its own estimate, on purpose, for the read
into the capture registers. With sign-off's parasitics their mean comes
0.26, 0.17 and 0.12 ns early (slow, typical, fast). The 140 clock gates
are no sinks and are left out, and so are the eight scan lockup latches
on ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` flip-flops, min to max (mean) (ns)
     - ``clk`` hold latches, falling edge, min to max (mean) (ns)
     - ``clk`` macro pins, min to max (ns)
     - ``reg_clk`` flip-flops, min to max (mean) (ns)
   * - slow_1p08V_125C
     - 2.628 to 2.996 (2.802)
     - 2.575 to 2.891 (2.783)
     - 2.472 to 2.657
     - 2.895 to 2.957 (2.932)
   * - typ_1p20V_25C
     - 1.636 to 1.857 (1.757)
     - 1.625 to 1.817 (1.743)
     - 1.534 to 1.660
     - 1.853 to 1.894 (1.875)
   * - fast_1p32V_m40C
     - 1.081 to 1.235 (1.169)
     - 1.080 to 1.207 (1.151)
     - 1.016 to 1.101
     - 1.293 to 1.324 (1.305)

There are 8,123 flip-flops and 1,051 hold latches on ``clk``, and 495
flip-flops on ``reg_clk``. The eight ``write_armed`` registers of release
1.2 sit on existing ``clk`` leaves beside those leaves' sinks, and the 61
spare flip-flops have their clock tied low and are no sinks. The arrivals
count from the edge at the input of the ``sg13g2_buf_2`` that the
constraints place in front of each clock pin. That driver and the pin wire
take 0.134, 0.083 and 0.053 ns of it on ``clk`` and 0.138, 0.086 and
0.054 ns on ``reg_clk`` (slow, typical, fast). In sign-off's timing
reports the driver sees 54.9, 51.9 and 49.0 fF on ``clk`` and 56.2, 53.0
and 50.0 fF on ``reg_clk`` at the rising edge. The pin wires are those of
release 1.1, and the extraction gives them 1.0 fF (``clk``) and 0.5 fF
(``reg_clk``) more than in release 1.1 at the nominal corner (1.15 fF and
0.51 fF at slow). Run 028 traces it to neighbour wires of the change,
chiefly ``u_regs.awaddr_pin[11]``, which now runs 92 um beside ``clk`` on
Metal4; the pin wires themselves are unchanged.
Sign-off's aged modes take 0.95 of each delay early and 1.113 late.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low and synchronous, and no flip-flop has an
asynchronous reset, so each clock must run while its reset is low. Each
reset passes a pin register and a distribution register, so the ports take
their reset state after the second edge that follows the edge at which the
reset is first sampled low. The interface document gives the full behaviour.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the ``clk`` domain, event counters included
     - SRAM contents, every register of the ``reg_clk`` domain
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (16 ``clk`` cycles)
     - every configuration register, the AXI4-Lite slave, a pending
       index-table access not yet handed to the ``clk`` side, any
       index-table response
     - everything in the ``clk`` domain

One reset alone shows at the ports as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``rst_n`` low, ``reg_rst_n`` high
     - ``reg_rst_n`` low, ``rst_n`` high
   * - ``m_axis_``
     - ``tvalid`` low. After ``rst_n`` rises, the first word sent is the
       one-word marker packet.
     - The drain finishes the packet under way and skips the E1s it has not
       reached (``E1_ENABLE`` reads zero). No drain starts at the next
       interval end (``CTRL.tx_enable`` reads zero).
   * - ``s_axis_``
     - ``tready`` low. After ``rst_n`` rises, words are discarded up to and
       including the first with ``tlast``.
     - ``tready`` as usual. Packets are discarded from the next header on
       (``CTRL.rx_enable`` reads zero).
   * - ``tdm_rx_``
     - words and interval strobes ignored. The first strobe after ``rst_n``
       starts no drain.
     - taken as usual
   * - ``tdm_pl_``
     - requests ignored, ``tdm_pl_valid`` low
     - answered as usual. E1s not yet started return the idle word, which
       is back at all ones.
   * - ``s_axil_``
     - register accesses proceed and the counters read zero. Index-table
       accesses wait until ``rst_n`` rises.
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low.
       A pending index-table access not yet handed to the ``clk`` side is
       dropped; one already handed over may still be carried out. Neither
       has a response (interface document, Resets).
   * - ``mbist_rdata``
     - holds its last word
     - holds its last word

An access presented two cycles of its clock after the reset rises is
accepted.

Port budgets
------------

The constraints document sets the port budgets by interface. Each is the
maximum input and output delay, against the mean arrival of the port's
clock at the block's flip-flops and latches (the constraints take the clock
pin nearest that mean as reference pin), so the budgets do not depend on
the block's insertion delay and are those of release 1.0. Outside logic may
use the budget before an input pin and after an output pin. The minimum
input and output delay is 0 throughout.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Functional modes
     - Shift modes
   * - TDM, west
     - ``tdm_*``
     - ``clk``
     - 4.6 ns, 0.40 of the period
     - 0.4 of the period (20 ns)
   * - Streams, east
     - ``m_axis_*``, ``s_axis_*``
     - ``clk``
     - 5.2 ns, 0.45 of the period
     - 0.4 of the period (20 ns)
   * - Reset, scan and BIST, north
     - ``rst_n``, ``scan_*``, ``mbist_*``
     - ``clk``
     - 0.5 of the period (5.8125 ns)
     - 0.4 of the period (20 ns)
   * - Configuration, north
     - ``s_axil_*``
     - ``reg_clk``
     - 11.6 ns, 0.50 of the period
     - 0.4 of the period (20 ns)
   * - Register reset, north
     - ``reg_rst_n``
     - ``reg_clk``
     - 0.5 of the period (11.625 ns)
     - 0.4 of the period (20 ns)

Every input, the clocks included, is assumed driven by ``sg13g2_buf_2``,
and every output is assumed to carry 20 fF. ``scan_en`` is held low in the
functional modes. In the shift modes it takes the north budget like its
neighbours, so it may change from 0 to 20 ns after the rising edge of
``clk`` (see Scan).

Macro BIST
----------

The ten macros are tested through the ``mbist_`` port on ``clk``, at up to
86.016 MHz. ``mbist_sel`` selects the macro, and the interface document
gives the select codes and the access timing. BIST is entered and left
under ``rst_n``:

1. Drive ``rst_n`` low with ``clk`` running.
2. At least 4 ``clk`` cycles later, raise ``mbist_en`` (lower it to leave).
3. At least 4 cycles after that, and not before the 16 cycles of ``rst_n``
   have passed, release ``rst_n``.

``mbist_en`` must not change at any other time and must be low in
functional operation. SRAM contents after BIST are undefined, so the index
tables must be written again before traffic. ``reg_rst_n`` plays no part.

.. list-table::
   :header-rows: 1

   * - Ports
     - While ``mbist_en`` is high
   * - ``mbist_rdata``
     - a read sampled at edge n returns its word in the cycle after edge
       n+4, and the word holds until the next read returns
   * - ``m_axis_``
     - ``tvalid`` low. Interval strobes are ignored, so no drain starts,
       and the marker packet waits until BIST is left.
   * - ``s_axis_``
     - ``tready`` low
   * - ``tdm_rx_``
     - words and interval strobes ignored
   * - ``tdm_pl_``
     - requests ignored, ``tdm_pl_valid`` low
   * - ``s_axil_``
     - register accesses proceed. An index-table access waits until BIST is
       left, and the port takes no other transaction meanwhile.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains, except the 61
unused spare flip-flops, whose clock and scan enable are tied low. The hold
latches are not on the chains. Shift is entered with ``scan_en`` alone.
There is no test-mode pin, and ``scan_en`` also drives the test enable of
the 140 clock gates, which pass the clock while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``scan_en``
     - 1
     - in
     - shift when high, must be low in functional operation
   * - ``scan_in``
     - 8
     - in
     - ``scan_in[i]`` starts chain i
   * - ``scan_out``
     - 8
     - out
     - ``scan_out[i]`` ends chain i

Each chain runs from ``scan_in[i]`` through its ``reg_clk`` flip-flops,
then a lockup latch ``scan_lockup_i`` (``sg13g2_dllrq_1`` on ``reg_clk``,
transparent while ``reg_clk`` is low), then its ``clk`` flip-flops to
``scan_out[i]``. The latch closes at the rising edge of ``reg_clk`` and
holds the last ``reg_clk`` bit through the high phase, so the first ``clk``
flip-flop takes the right bit even when its clock comes later than
``reg_clk``. No chain inverts. The lengths below are those that the
project's scan-shift check traced from ``scan_out[i]`` back to
``scan_in[i]`` in the routed netlist of the run 026 layout (``make checks``
after r15). The check found the ``reg_clk`` flip-flops, the lockup latch
and the ``clk`` flip-flops in that order and the 61 spares off the chains,
and shifted 790 bits through the chains in the simulator without an error.
Release 1.2 puts each of its eight ``write_armed`` registers on a chain,
before a flip-flop of the same clock leaf, so the chains differ from
release 1.1 and test patterns must be generated again from the 1.2
netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``reg_clk`` flip-flops (shifted first)
     - Lockup latch
     - ``clk`` flip-flops
     - Length (flip-flops)
   * - 0
     - 61
     - ``scan_lockup_0``
     - 1,015
     - 1,076
   * - 1
     - 62
     - ``scan_lockup_1``
     - 1,018
     - 1,080
   * - 2
     - 62
     - ``scan_lockup_2``
     - 1,017
     - 1,079
   * - 3, 4, 7
     - 62 each
     - ``scan_lockup_3``, ``scan_lockup_4``, ``scan_lockup_7``
     - 1,015 each
     - 1,077
   * - 5, 6
     - 62 each
     - ``scan_lockup_5``, ``scan_lockup_6``
     - 1,014 each
     - 1,076

During shift the chip must hold ``scan_en`` high and drive both clock pins
with the same clock, in phase, of at most 20 MHz (the 50 ns period of the
shift modes). The other inputs may take any value, since none reaches
anything but flip-flop data inputs, which shift does not take.

``scan_en`` may change only in the first 20 ns after a rising edge of the
scan clock, and must hold from then through the next rising edge, be that
a shift edge or the capture edge. It has then settled while the clocks are
low, which it must, because it also opens the clock gates (interface
document, section Scan). The shift modes time it under the north budget,
0 to 20 ns after the mean arrival of ``clk`` at the flip-flops (section
Port budgets). On the run 026 layout it reaches the last of its 8,758
pins (8,618 flip-flops and 140 clock gates) 2.59 ns after its pin at the
slow corner (read with the timer from r15's parasitics, without derates),
and its worst paths keep 25.43 ns of setup at the slow corner and 0.34 ns
of hold at the fast corner, both in mode ``shift``.

The macro enables come from flip-flops on the chains through the hold
latches, and the macros are clocked in shift, so SRAM contents are
undefined after scan, as after BIST. Both resets must be applied and the
index tables written again before traffic.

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
the whole block, 150 um apart for each net, with VDD rows at y = 75 + 150 k
(k = 0 to 14) and VSS rows at y = 150 + 150 k (k = 0 to 13). A TopVia2
array sits at every crossing of a TopMetal2 strap with a TopMetal1 strap of
its net, which gives 750 feed points on VDD and 700 on VSS. Sign-off judges
the block's static drop with ideal sources at exactly those points.

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points
     - Worst static drop
     - Worst point
     - Largest current in a grid wire or via
   * - VDD
     - 750
     - 0.0451 % (0.541 mV)
     - ``clkbuf_leaf_406_clk`` (1727.59, 1904.84)
     - 0.176 mA
   * - VSS
     - 700
     - 0.0487 % (0.584 mV)
     - ``u_idx_near.g_mask.u_mask_hold.g_bit[33].u_latch`` (1937.87,
       1485.35)
     - 0.141 mA

The figures are those of sign-off run r15 on the run 026 layout, fed at
these points, and the largest current is read from its grid currents.
Release 1.1 gave 0.0438 % and 0.0493 % at the same two points (r11), and
release 1.0 0.0393 % and 0.0353 % (run 016, sign-off run r7). Run r15 put
19.05 mW on the grid (18.99 mW in r11, 27.3 mW in r7), the power at the
typical corner with the activity of the sign-off workload (the
testbench's ``workload`` test, 519,120 ``clk`` cycles). The worst points
lie on the Metal1 rails, beside a clock leaf buffer and the BIST hold
latches on VDD and beside hold latches of ``u_idx_near`` on VSS, and the
largest currents flow in TopMetal1 straps next to a feed point, all as in
release 1.1. Run 025 traced the rise from release 1.0 to 1.1 to the hold
latches at the pin edge of ``u_idx_near.u_sram`` and the clock buffers
that drive them, which load the via stacks there.
Sign-off's limit is 2 % per rail, and the drop of the chip's own TopMetal2
comes on top of it.

The kit sets TopMetal2 at least 2.00 um wide (TM2.a) and 2.00 um apart
(TM2.b). Lines wider than 5.0 um that run side by side for more than 50 um
must be 5.00 um apart (TM2.bR, a recommended rule of the kit's layout
rules, section 5.25). The technology LEF carries the same spacing table, so
wide straps over the block keep 5 um between them. TopVia2 cuts are 0.90 um
square and 1.06 um apart, with 0.50 um of TopMetal1 and TopMetal2 around
them (TV2.a to TV2.d), so a 2.2 um TopMetal1 strap takes one column of cuts
at each crossing.

Fill and density
----------------

The block is delivered without metal fill. Sign-off's DRC of run r15 ran
862 rules of the kit's KLayout deck, its main and extra rules, without the
density rules, and found no marker. The SRAM macros were taken as black
boxes. The chip's fill must bring every layer over the block within the
kit's density rules, globally and in every window: M1.j, M1.k, Mn.j and
Mn.k with MFil.h and MFil.k (any 800 x 800 um window) on Metal1 to Metal5,
TM1.c and TM1.d on TopMetal1, TM2.c and TM2.d on TopMetal2 (between 25 %
and 70 %, the chip's straps included), and AFil.g to AFil.g3 and GFil.g on
Activ and GatPoly. Sign-off's parasitics hold no fill, so the coupling that
the fill adds comes on top of the timing figures above.

Keep-outs
---------

The chip may route over the block on TopMetal2 only. Metal1 to Metal5 are
the block's own over its whole area except for the chip's fill, and
TopMetal1 carries its supply straps at a pitch of 37.8 um.

Hand-over views
---------------

``make signoff`` ends by writing the hand-over set into ``build/handover``
from the final layout and the parasitics of its sign-off run. The timing
models are written one corner to a session, with that corner's sign-off
SPEF, and without the block's own input drive (``set_driving_cell``),
which the chip top gives. Their arcs therefore hold the block's clock-tree
insertion delay, and the chip top must time the block's ports against its
own ``clk`` and ``reg_clk`` arrivals at the pins.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cording_scc.gds``
     - the layout, the GDS that sign-off read
   * - ``cording_scc.v``, ``cording_scc_pg.v``
     - the routed netlist, without and with supply connections
   * - ``cording_scc.lef``
     - abstract with pins, Metal1 to TopMetal1 blocked over the outline,
       supply pins on TopMetal1
   * - ``cording_scc_func.sdc``, ``cording_scc_func_unaged.sdc``,
       ``cording_scc_shift.sdc``, ``cording_scc_shift_unaged.sdc``
     - the block's constraints of each mode with the grade applied,
       written flat
   * - ``cording_scc_{slow,typ,fast}_func.lib``,
       ``cording_scc_{slow,typ,fast}_func_unaged.lib``,
       ``cording_scc_{slow,fast}_shift.lib``
     - timing models, aged and unaged at every corner, and scan shift at
       the slow and fast corners
   * - ``parasitics/cording_scc_<corner>.spef``
     - sign-off's parasitics at the slow, typical and fast corners
   * - ``timing/<mode>_<corner>_{setup,hold}.rpt``
     - sign-off's setup and hold reports of all four modes at every corner
   * - ``cording_scc_clock_nets.csv``
     - every piece of wire of the clock nets above the leaves, with net,
       layer, width, length and kind (wire or landing pad)
   * - ``checks/``
     - the logs of the abstract check and the model check, with each
       model's comparison by port
   * - ``MANIFEST.tsv``
     - each file with its contents, the commit and the state of the tree
       it was written from, the sign-off run and its sha256

The abstract is checked as the chip's router reads it: every signal pin
on its group's layer and edge, Metal1 to TopMetal1 blocked over the whole
outline, the supply pins on TopMetal1 and nothing on TopMetal2. The chip
may therefore route over the block on TopMetal2 only, and it reaches the
block's supply from TopMetal2 on the VDD and VSS straps of TopMetal1.

Each timing model is compared with the block's flat timing, both inside a
wrapper with a register at every port, at the model's corner and mode
with the same parasitics. A model may give up to 20 ps more slack than
flat timing at any port (optimism), or up to 2 % of the period less
(pessimism). Each clock's least period in a model takes the same bounds
against flat timing and must not exceed the clock's period in the
constraints, which is 11.625 ns for ``clk`` and 23.25 ns for ``reg_clk``
in the functional modes and 50 ns for both in the shift modes. All eight
models of release 1.0 (run 016 layout) pass with no known difference
(run 020). Up to release 1.3 and in C1.0, the flat side left out the
resistance of the block's port nets, which made its clock arrive early by
the delay of the wire from each clock pin to its root buffer (about 15 ps
at slow in release 1.3, 23 ps in release 1.4); the figures of those
releases below carry that error. From cf5cf98 on the flat side joins each
port net to the wrapper (run 035).

For release 1.2, ``make handover`` wrote the set from the run 026 layout
and r15. The abstract check passes (652 signal pins, 50 VDD and 50 VSS
shapes on TopMetal1, Metal1 to TopMetal1 blocked). The model check, which
takes each clock's least period from the launch and capture edges of each
path, passes all eight models. No model gives more than 15.7 ps of
optimism at any port (hold of ``scan_in[2]``, slow ``func_unaged``), and
the largest pessimism is 26.0 ps (setup of ``scan_out[0]``, slow), against
15.5 ps and 25.8 ps for release 1.1. The shift models now time
``scan_en`` too, within 15.1 ps of flat timing. The least period of
``clk`` comes from the read of a macro into its capture registers at the
slow and typical corners, and at the fast corner and in the slow
``shift`` model from a half-cycle path, from a BIST hold latch
(``u_bist_hold``) at the falling edge to a macro's ``A_BIST_ADDR`` pin at
the rising edge, as in release 1.1. The list of known differences is empty
since release 1.2 for releases 1.2 and 1.3 (C1.0 lists one entry, section
Compact derivative C1.0 for the chip). Its one entry, the hold of ``tdm_pl_e1[1]``, which run
020 listed as up to 21 ps optimistic on the run 022 layout, was 3.6 ps
pessimistic in the slow ``func_unaged`` model of release 1.1, and it would
hide a later regression at that port.

The models time each input on its own. ``s_axil_bready`` and
``s_axil_rready`` pass up to six gates before their registers
(``u_regs.state``, ``s_axil_bvalid`` and ``s_axil_rvalid``), and they meet
in the first of them. When both change at the same edge of ``reg_clk``,
they switch together into that gate, whose delay then differs from that of
one input alone. The layout tool's flat timing counts this where both
inputs come from one signal, and no model can hold it. The hold and setup
requirements of both inputs are then higher than the model's by:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold (ns)
     - Setup (ns)
   * - slow_1p08V_125C
     - 0.158
     - 0.019
   * - typ_1p20V_25C
     - 0.091
     - 0.012
   * - fast_1p32V_m40C
     - 0.056
     - 0.008

Each figure is the difference between two flat timings of the run 026
layout with the parasitics of r15, in the model check's wrapper, one with
each input launched from a net of its own and one with both launched from
one net, and the larger of the two inputs and of the modes ``func`` and
``func_unaged``, rounded up to the picosecond. This is the measurement of
run 020, which gave 0.109 ns of hold and 0.018 ns of setup at slow for
release 1.0. Repeated on release 1.1 (r11) it gives that release's
0.158 ns and 0.019 ns again. The chip must keep these margins on the two
inputs, 0.158 ns of hold and 0.019 ns of setup at the slow corner, unless
its logic never changes both at the same edge.

Changes between releases
------------------------

Release 1.1 puts a hold latch behind every SRAM input register and one
shared latch stage (``u_bist_hold``) behind the BIST inputs, adds 93 clock
gates to the 47 of release 1.0, shares tie cells, builds a buffer tree for
``scan_en`` and regroups the scan chains by clock leaf. Nothing changes at
the pins. The ``PINS`` section of the run 023 ``final.def``, which holds
every pin's name, layer and rectangles and the supply straps, is identical
to that of release 1.0 (run 016 at commit e047c5b, ``final.def`` with md5
fecd4a2a...), and so are the die area and units. With ``REL`` the build
folder of a checkout of e047c5b::

  $ diff <(sed -n '/^PINS /,/^END PINS/p' build/flow/final.def) \
         <(sed -n '/^PINS /,/^END PINS/p' $REL/flow/final.def); echo $?
  0

Release 1.2 is made on the release 1.1 layout itself (run 026). The change
removes the 858 cells that it leaves without loads and adds 2,308: the 1,523
gates of the changed cones (the counters, their clock-gate enables and bit 1
of ``s_axil_rdata``), the eight ``write_armed`` registers with one tie cell,
44 cells of repair, and 61 spare clusters of 549 gates and 183 tie cells for
metal-only fixes (Cording-SCC floorplan, section Spare cells). The block
holds 52,524 - 858 + 2,308 = 53,974 placed cells. Every other release 1.1
cell keeps its place, and the nets whose pins changed are routed again. The
``PINS`` and ``SPECIALNETS`` sections of the run 026 ``final.def`` equal
those of release 1.1, which ``make start`` rebuilds from commit 660b5b3 in
``build/start`` and checks by its md5 (5094451f...)::

  $ diff <(sed -n '/^PINS /,/^END PINS/p' build/flow/final.def) \
         <(sed -n '/^PINS /,/^END PINS/p' build/start/final.def); echo $?
  0

The chip sees these differences:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - event counters at 0x0040 to 0x005C
     - read-only
     - read-only
     - writable under ``wstrb``
     - writable under ``wstrb``; ``RX_DROPS`` leaves out ``rx_enable`` refusals
   * - ``ID``
     - 0x5CC0_0100
     - 0x5CC0_0100
     - 0x5CC0_0102
     - 0x5CC0_0103
   * - duty cycle of ``clk`` at the pin
     - not constrained
     - 45% to 55%
     - 45% to 55%
     - 45% to 55%
   * - ``scan_en`` in the shift modes
     - held at 1, not timed
     - held at 1, not timed
     - timed, 0 to 20 ns after ``clk``
     - timed, 0 to 20 ns after ``clk``
   * - mean ``clk`` arrival at the flip-flops, slow / typical / fast (ns)
     - 2.453 / 1.529 / 0.996
     - 2.796 / 1.753 / 1.166
     - 2.802 / 1.757 / 1.169
     - as release 1.2 (own clock-tree check on r20, same to 1 ps)
   * - mean ``reg_clk`` arrival at the flip-flops, slow / typical / fast (ns)
     - 2.299 / 1.461 / 1.007
     - 2.922 / 1.868 / 1.301
     - 2.932 / 1.875 / 1.305
     - as release 1.2 (same check)
   * - ``clk`` macro pins, slow (ns)
     - 2.113 to 2.324
     - 2.468 to 2.650
     - 2.472 to 2.657
     - 2.472 to 2.657 (same check)
   * - ``reg_clk`` at most after / before ``clk`` (ns)
     - 0.21 / 0.24
     - 0.32 / 0.23
     - 0.23 / 0.23
     - 0.23 / 0.23 (hold 0.234 and 0.235 ns, r20 parasitics)
   * - setup across the two clocks, slow (ns)
     - 2.99
     - 2.22
     - 1.57
     - 1.57 (r20 parasitics, read as for release 1.2)
   * - load on the ``clk`` / ``reg_clk`` driver, slow (fF)
     - 52.9 / 58.3
     - 53.8 / 55.7
     - 54.9 / 56.2
     - as release 1.2; the clock pin wires and their neighbours are unchanged
   * - scan chain lengths
     - 1,233 and 1,234
     - 1,076 and 1,077, in a new order
     - 1,076 to 1,080, with the eight new registers
     - 1,076 to 1,080, unchanged
   * - ``scan_en`` loads, and its delay to the last at slow (ns)
     - 9,918, 2.94
     - 8,750, 2.59
     - 8,758, 2.59
     - 8,758, unchanged
   * - margin on ``s_axil_bready`` and ``s_axil_rready``, slow, hold /
       setup (ns)
     - 0.109 / 0.018
     - 0.158 / 0.019
     - 0.158 / 0.019
     - as release 1.2; the port nets are unchanged
   * - worst static drop at the feed points, VDD / VSS
     - 0.0393 % / 0.0353 %
     - 0.0438 % / 0.0493 %
     - 0.0451 % / 0.0487 %
     - 0.0451 % / 0.0487 % (r20)
   * - power at typical in the sign-off workload
     - 27.3 mW
     - 18.99 mW
     - 19.05 mW
     - 19.05 mW (r20)
   * - antenna figures of the abstract's pins
     - as in the release 1.0 abstract
     - changed on 560 of the 654 pins
     - changed on 2 of the 654 pins against release 1.1
     - those of release 1.2 (``make check-abstract-pins``)

The abstract of the release 1.2 hand-over set (see Hand-over views)
differs from that of release 1.1, kept in ``build/handover_1.1``, only in
the ``ANTENNA`` lines of its pins, which follow the wires and gates inside
the block. The release 1.1 abstract differed from release 1.0's in the
same way. Without those lines the two files are identical::

  $ diff <(grep -v ANTENNA build/handover/cording_scc.lef) \
         <(grep -v ANTENNA build/handover_1.1/cording_scc.lef); echo $?
  0

Release 1.2 changes the antenna figures of ``scan_in[1]`` and
``scan_in[2]`` alone. The ``ANTENNAMAXAREACAR`` of ``scan_in[1]`` rises
from 302 to 706 on Metal5, and that of ``scan_in[2]`` falls from 195 to
194.8. The chip's antenna check must therefore read the release 1.2 (or
1.3) abstract. Run 028 traces both to the change's router, which moved the
ends of these nets as neighbours of new wires; ``scan_in[1]`` lost a short
Metal5 jumper and carries a diode, so its limit is far above 706.
``scan_in[2]`` has no diode, and at 194.8 against the limit of 200 it
leaves the chip's own wire to that pin under 3 um of minimum-width Metal5
for a checker that adds the pin's figure; the chip should put a diode or a
jumper beside that pin, as it should have for releases 1.1 and 1.2. The largest ``ANTENNAMAXAREACAR`` of any pin is still 1162 on
Metal5 (``tdm_pl_widx[3]``), against 1164 in release 1.0.

Port budgets, feed points, supply straps and outline are unchanged. The
constraints differ from release 1.0 in the duty-cycle term, and from
release 1.1 in the shift modes, which time ``scan_en``. The feed points
that sign-off reads (``signoff/cording_scc.feed.toml``) still match the
layout's TopMetal1 straps (``scripts/feed_points.py`` with ``--check`` on
the run 026 ``final.def``). The timing models carry the insertion delay in
their arcs, so the chip must time the block with the release 1.2 models.
The release 1.1 figures are those of r11 on the run 023 layout, and the
release 1.0 figures those of an earlier version of this document (runs r5
and r7).
