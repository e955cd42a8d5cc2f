Cording-SCC integration notes
=============================

``cording_scc`` is a hard block of 3812.64 x 2245.32 um, placed in the chip
in orientation R0 with its long side east-west. Its signals and clock trees
use Metal1 to Metal5, its supply pins are TopMetal1 straps, and it draws
nothing on TopMetal2, which is left to the chip for the supply feed and for
routes over the block. Coordinates below are in um from the block's lower
left corner. The final layout is that of run 016, which differs from run
014 only in the hold buffers that its ECO round added, so that pins, supply
and clock tree are run 014's. Figures are those of run 016 and its release
sign-off run r7 where they depend on the hold buffers, and of run 014 and
its sign-off run r5 where they do not, as named.

Signal pins
-----------

Every pin is a minimum-size shape on the die edge, two routing tracks from
its neighbours. Every input goes straight to a register and every output
comes straight from one, so no path runs through the block. The port
functions are given in the Cording-SCC interface and the specification.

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

Clocks
------

``clk`` (86.016 MHz) and ``reg_clk`` (43.008 MHz) enter side by side at the
centre of the north edge, ``clk`` at x 1905.12 and ``reg_clk`` at x 1906.08.
``reg_clk`` is ``clk`` divided by two outside the block, with its rising
edge on every second rising edge of ``clk``. The block's own tree balances
the two at the registers where they meet, so the chip must deliver both pins
with their rising edges aligned.

The paths between the two clocks lie inside the block and are not part of
the hand-over timing models, so the chip's timing cannot check the
alignment. Their hold slack bounds it. At the fast corner, with the
constraints of mode ``func``, the worst path from ``clk`` to ``reg_clk``
holds by 0.21 ns and the worst from ``reg_clk`` to ``clk`` by 0.24 ns, so
``reg_clk`` may arrive at most 0.21 ns after ``clk`` and at most 0.24 ns
before it. The chip's skew and jitter between the two pins must fit within
these, on top of the 0.05 ns hold uncertainty that sign-off already takes.
Setup across the two clocks keeps at least 2.99 ns (slow corner). These
slacks were read with the timer from the layout, parasitics and libraries
of sign-off run r5, since sign-off reports each endpoint's worst path only.

The insertion delay below is the arrival of each clock's rising edge at the
clock pins of the block's flip-flops and macros, without derates. The flip-flop figures are those of
sign-off run r5 on the run 014 layout (timing of mode ``func_unaged`` at
each corner, whose arrival midway between early and late is the arrival
without derates). Sign-off lists no macro among the sinks, so the macro
clock pins (``A_CLK`` and ``A_BIST_CLK`` of all ten) were read with the timer
from the same layout, parasitics and libraries. The flow sets the macros
about 0.2 ns early on purpose, for the read into the capture registers and
the hold of the macro inputs.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` flip-flops, min to max (mean) (ns)
     - ``clk`` macro pins, min to max (ns)
     - ``reg_clk`` flip-flops, min to max (mean) (ns)
   * - slow_1p08V_125C
     - 2.269 to 2.593 (2.453)
     - 2.113 to 2.324
     - 2.254 to 2.323 (2.299)
   * - typ_1p20V_25C
     - 1.410 to 1.622 (1.529)
     - 1.322 to 1.441
     - 1.432 to 1.479 (1.461)
   * - fast_1p32V_m40C
     - 0.915 to 1.071 (0.996)
     - 0.867 to 0.946
     - 0.987 to 1.021 (1.007)

The arrivals count from the edge at the input of the ``sg13g2_buf_2`` that
the constraints place in front of each clock pin. That driver and the pin
wire take 0.129, 0.081 and 0.051 ns of it on ``clk`` and 0.142, 0.088 and
0.056 ns on ``reg_clk`` (slow, typical, fast). In sign-off's timing reports
the driver sees 52.9, 50.0 and 47.4 fF on ``clk`` and 58.3, 54.9 and
51.6 fF on ``reg_clk``. Sign-off's aged modes take 0.95 of each delay early
and 1.113 late.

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
       index-table access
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
       A pending index-table access and its response are dropped.
   * - ``mbist_rdata``
     - holds its last word
     - holds its last word

An access presented two cycles of its clock after the reset rises is
accepted.

Port budgets
------------

The constraints document sets the port budgets by interface. Each is the
maximum input and output delay, against the mean arrival of the port's
clock at the block's registers (the constraints take the register nearest
that mean as reference pin), so the budgets do not depend on the block's
insertion delay. Outside logic may use the budget before an input pin and
after an output pin. The minimum input and output delay is 0 throughout.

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
and every output is assumed to carry 20 fF. ``scan_en`` is a constant in
every mode (see Scan), so its budget is not used.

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

Every flip-flop is a scan flip-flop on one of eight chains. Shift is
entered with ``scan_en`` alone. There is no test-mode pin, and ``scan_en``
also drives the test enable of the 47 clock gates, which pass the clock
while ``scan_en`` is high.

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

Each chain runs from ``scan_in[i]`` through its ``reg_clk`` flip-flops, then
a lockup latch ``scan_lockup_i`` (``sg13g2_dllrq_1`` on ``reg_clk``,
transparent while ``reg_clk`` is low), then its ``clk`` flip-flops to
``scan_out[i]``. The latch closes at the rising edge of ``reg_clk`` and
holds the last ``reg_clk`` bit through the high phase, so the first ``clk``
flip-flop takes the right bit even when its clock comes later than
``reg_clk``. No chain inverts. The lengths are those of the run 014
layout.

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
     - 1,172
     - 1,233
   * - 1 to 7
     - 62 each
     - ``scan_lockup_1`` to ``scan_lockup_7``
     - 1,172 each
     - 1,234

During shift the chip must hold ``scan_en`` high and drive both clock pins
with the same clock, in phase, of at most 20 MHz (the 50 ns period of the
shift modes). The other inputs may take any value, since each is taken by a
flip-flop on a chain. ``scan_en`` is a constant in every sign-off mode, so
its own paths are not timed. On the run 014 layout it reaches the last
scan enable pin 2.94 ns after its pin at the slow corner (read with the
timer from run r5's parasitics, without derates), so it should change only
while both clock pins are low.

The macro enables come from flip-flops on the chains and the macros are
clocked in shift, so SRAM contents are undefined after scan, as after BIST.
Both resets must be applied and the index tables written again before
traffic.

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
     - 0.0393 % (0.471 mV)
     - ``clkbuf_leaf_128_clk`` (1819.27, 952.28)
     - 0.106 mA
   * - VSS
     - 700
     - 0.0353 % (0.424 mV)
     - ``clkbuf_leaf_130_clk`` (1131.06, 707.17)
     - 0.099 mA

The figures are those of sign-off run r7 on the run 016 layout, fed at
these points. On run 014 the same feed gave 0.0391 % and 0.0327 %.
Run r7 put 27.3 mW on the grid, the power at the typical corner with the
activity of the sign-off workload (the testbench's ``workload`` test,
519,120 ``clk`` cycles). The worst points lie on the Metal1 rails beside
clock leaf buffers, so the drop lies in the rails and via stacks below
TopMetal1 rather than along the straps.
Sign-off's limit is 2 % per rail, and the drop of the chip's own TopMetal2
comes on top of it.

The kit sets TopMetal2 at least 2.00 um wide (TM2.a) and 2.00 um apart
(TM2.b). Lines wider than 5.0 um that run side by side for more than 50 um
must be 5.00 um apart (TM2.bR, a recommended rule of the kit's layout
rules, section 5.25). The technology LEF carries the same spacing table, so
wide straps over the block keep 5 um between them. TopVia2 cuts are 0.90 um square and 1.06 um
apart, with 0.50 um of TopMetal1 and TopMetal2 around them (TV2.a to
TV2.d), so a 2.2 um TopMetal1 strap takes one column of cuts at each
crossing.

Fill and density
----------------

The block is delivered without metal fill. Sign-off's DRC of run r5 ran
862 rules of the kit's KLayout deck, its main and extra rules, without the
density rules, and found no marker. The SRAM macros were taken as black boxes. The chip's
fill must bring every layer over the block within the kit's density rules,
globally and in every window: M1.j, M1.k, Mn.j and Mn.k with MFil.h and
MFil.k (any 800 x 800 um window) on Metal1 to Metal5, TM1.c and TM1.d on
TopMetal1, TM2.c and TM2.d on TopMetal2 (between 25 % and 70 %, the chip's
straps included), and AFil.g to AFil.g3 and GFil.g on Activ and GatPoly.
Sign-off's parasitics hold no fill, so the coupling that the fill adds
comes on top of the timing figures above.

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
models of the run 016 layout pass with no known difference (run 020).

The models time each input on its own. ``s_axil_bready`` and
``s_axil_rready``, unlike the other inputs, pass at least five gates
before their registers (``u_regs.state``, ``s_axil_bvalid`` and
``s_axil_rvalid``), and they meet in one of them. When both change at
the same edge of ``reg_clk``, they switch together into that gate, whose
delay then differs from that of one input alone. The layout tool's flat
timing counts this where both inputs come from one signal, and no model
can hold it. The hold and setup requirements of both inputs are then
higher than the model's by:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold (ns)
     - Setup (ns)
   * - slow_1p08V_125C
     - 0.109
     - 0.018
   * - typ_1p20V_25C
     - 0.063
     - 0.011
   * - fast_1p32V_m40C
     - 0.039
     - 0.007

The chip must keep these margins on the two inputs, 0.11 ns of hold and
0.02 ns of setup at the slow corner, unless its logic never changes both
at the same edge.
