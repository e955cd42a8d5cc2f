Cording-SCC floorplan
=====================

The block is a 1.7:1 rectangle, long side east-west, laid out as three rows
of macros with a logic band between each pair of rows. The jitter buffer
fills the south row, the interval buffer the north row, and the two index
macros stand back to back at the centre. Data flows east and west inside
the bands and never has to cross a macro row, and every macro turns its
pins towards the band whose logic reads or writes it.

.. figure:: figures/placed.png
   :width: 100%

   Cell density of the reference placement (run 007) under the ten macros,
   drawn by ``make picture``.

Data flow
---------

Outbound words arrive on ``tdm_rx_`` at the west edge and are written into
the interval macros (``u_ivb_q0`` to ``u_ivb_q3``) in the north row. The
drain reads a frame line across all four, captures each macro's 64 bits in
registers under its pins, matches and compacts the groups in the outbound
band, and packs them onto ``m_axis_`` at the east edge. ``u_idx_near``
feeds the match and faces north into the same band.

Inbound packets arrive on ``s_axis_`` at the east edge. Rebuild, unpack,
expansion and fill run in the inbound band, with ``u_idx_far`` facing south
into it, and write frame lines into the jitter macros (``u_jtb_q0`` to
``u_jtb_q3``), whose pins face north. Playout reads the jitter row and
returns words on ``tdm_pl_`` at the west edge.

Configuration, both clocks and resets, scan and macro BIST enter at the
north edge, through the channel between the two pairs of interval macros.

Sizes
-----

The outline is fixed: the die of 3812.64 x 2245.32 um (8,560,597 um2) is
the block's contract with the chip, and the settings give it as such. It
was derived once, at RTL freeze, from the synthesized netlist of the frozen
RTL and the macro views, as the table below shows, and the floorplan stage
still prints that derivation beside the fixed outline for comparison. A
later netlist (an ECO, area work) keeps the outline: the floorplan stage
stops where the netlist's starting utilization in the fixed core leaves
45 % to 55 %, and the floorplan check fails where the placed utilization
leaves 47 % to 58 % or the die differs from the contract. Everything else
(macro positions, bands, rows) follows from the core, the macro sizes, the
halo, the gap between neighbouring macros and the share of the free height
given to the inbound band. The figures are those of run 014, on the
netlist of the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Cell area
     - netlist cells, each flip-flop at its scan twin's size
     - 892,393 um2
   * - Macro area
     - 4 x 784.48 x 626.70 + 4 x 784.48 x 336.46 + 2 x 784.48 x 191.34
     - 3,322,524 um2
   * - Core area
     - (cells + macros) / 0.50
     - 8,429,834 um2
   * - Core
     - 1.7:1 die, height rounded to whole rows of 3.78 um, width to sites of 0.48 um
     - 3792.48 x 2222.64 um
   * - Margins
     - 10.08 um east and west (21 tracks), 11.34 um north and south (3 rows)
     -
   * - Die
     - core and margins; fixed from here on as the contract
     - 3812.64 x 2245.32 um (1.698:1)
   * - Halo
     - placement keep-out around every macro (run 002)
     - 40 um
   * - Gap between macros of a row or stack
     - covered by the halos
     - 10.08 um
   * - Jitter row
     - 4 x 784.48 + 3 x 10.08, centred
     - 3168.2 um, 312.1 um free at each end
   * - North channel
     - 3792.48 - 4 x 784.48 - 2 x 10.08 - 2 x 40
     - 554.4 um between halos
   * - Free height
     - 2222.64 - 626.70 - 336.46 - 2 x 191.34 - 10.08
     - 866.7 um
   * - Inbound band
     - 0.45 of the free height
     - 390.0 um
   * - Outbound band
     - the rest
     - 476.7 um

The inbound share of 0.45 is the plan's. The placed netlist has 4,445
registers in the inbound units and their macro wrappers against 4,638 in
the outbound ones, a split of 0.49, but the compaction network that sits in
the outbound band is mostly logic without registers, so the plan's share
is kept. The placement fills the middle of both bands and leaves their east
and west ends almost empty, so the share is not what limits either band.

Macro positions
---------------

Positions are the lower left corners of the placed macros, in um from the
die's lower left corner (run 014). All macros are fixed.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - y
     - Pins face
   * - ``u_jtb_q0``, ``q1``, ``q2``, ``q3``
     - MX
     - 322.08, 1116.48, 1911.36, 2705.76
     - 11.34
     - north
   * - ``u_idx_far``
     - R0
     - 1513.92
     - 1027.74
     - south
   * - ``u_idx_near``
     - MX
     - 1513.92
     - 1229.34
     - north
   * - ``u_ivb_q0``, ``q1``, ``q2``, ``q3``
     - R0
     - 10.08, 804.48, 2223.36, 3017.76
     - 1897.14
     - south

The jitter row lies on the south edge of the core and the interval row
within one track of its north edge. The index stack is centred on the
core's mid-width, ``u_idx_far`` below ``u_idx_near`` with 10.26 um between
them after snapping to the track grid.

Strips along the pin edges
--------------------------

Each macro's pin edge has two strips of rows beyond its halo.

The capture strip holds the register that takes ``A_DOUT``. The 2048x64
read takes 10.09 ns of the 11.625 ns period at the slow corner with the
aging derate, so the read net must be a short wire. The placement stage
puts each capture register over its own pin, in the two rows of a four-row
strip (15.12 um) nearest the halo: 64 registers of 16.8 um fill 1,075 um of
rows against the macro's 784.48 um.

The hold strip holds the delay cells that the macro inputs need. Their hold
requirement is 1.05 ns at slow for ``A_DIN``, ``A_BM`` and the BIST data
and mask pins, and 0.85 ns for the addresses, while a register launches in
about 0.33 ns. With ideal clocks 2,183 macro inputs miss hold by up to
0.65 ns (run 007), so each takes two ``sg13g2_dlygate4sd3_1`` of 16.33 um2.

.. list-table::
   :header-rows: 1

   * - Macros
     - Inputs that need delay
     - Delay cell area
     - Strip at 60% fill
   * - ``u_jtb_q*``, ``u_ivb_q*``
     - about 214 (data, address, BIST data, mask and address)
     - 6,989 um2
     - 14.9 um, 4 rows
   * - ``u_idx_near``, ``u_idx_far``
     - about 274 (the functional mask too)
     - 8,949 um2
     - 19.0 um, 5 rows

Halo, capture strip and hold strip take at most 74 um from each pin edge,
which leaves 242 um of the inbound band and 329 um of the outbound band to
the units themselves. No other channel is narrow enough to crowd: the gaps
between macros of a row lie inside their halos, so the floorplan has no
soft blockage.

Pins
----

Pins are placed by query of the port names, in groups by interface, each
group in the dictionary order of its port names at two tracks' pitch. The
west and east groups are centred on the band that they serve. The north
groups run west to east as ``mbist_``, ``scan_``, the clocks and resets,
and ``s_axil_``, with the clock pins as near the channel's centre as the
groups allow. The 346 north pins take 345.6 um of the 554.4 um channel.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Groups
   * - west
     - Metal3
     - ``tdm_pl_`` beside the inbound band, ``tdm_rx_`` beside the outbound band
   * - east
     - Metal3
     - ``s_axis_`` beside the inbound band, ``m_axis_`` beside the outbound band
   * - north
     - Metal4
     - ``mbist_``, ``scan_``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``s_axil_``

Power grid
----------

The cell rails on Metal1 (0.44 um) rise through via stacks to TopMetal1
straps, 2.2 um wide, one VDD and one VSS strap every 75.6 um, which are
also the block's supply pins. Over each macro a grid of Metal5 straps,
2.0 um wide with a VDD and a VSS strap every 40 um, crosses the macro's
Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and joins the TopMetal1
straps above. ``VDDARRAY!`` is on VDD. One VDD strap of each macro grid is
centred on the periphery ``VDD!`` pins, which reach only 38.8 um in from
the pin edge. Nothing is drawn on TopMetal2.

Metal5 carries no straps over the bands. There they would run along the
Metal1 rails, so they could join the rails only through long via rows, and
they would take the Metal5 tracks that the frame lines need.

The straps are sized for current density and left wide of the drop limit.
The placed design draws 117 mW at the typical corner with an activity of
0.1 (80 mW of it in the macros), about 98 mA per rail. Fed where TopMetal2
every 150 um crosses the TopMetal1 straps, the largest current in any wire
or via of the grid is 0.31 mA, against 33 mA for a TopMetal1 strap and
0.4 mA for one Metal1 to Metal4 via cut. The worst static drop is 0.55 %
on VDD and 0.47 % on VSS (run 007), at clock gates that drive their whole
gated net until the clock tree is built; TopMetal2 every 300 um gives the
same drop and twice the strap current (run 004). These are
placement estimates, not the routed figure that sign-off measures.

Placement
---------

Flip-flops take their scan twins before the core is sized. After a first
timing-driven global placement the flops are stitched into eight chains by
location: the ``reg_clk`` flops in eight slices from west to east, then a
``sg13g2_dllrq_1`` lockup latch, then the ``clk`` flops in eight slices,
each slice in a serpentine order from north to south. The chains hold 1,264
or 1,265 flops each (495 on ``reg_clk`` and 9,618 on ``clk`` in all). A second,
incremental placement follows, then the capture registers are put over
their pins, and repair and legalization finish the stage. ``scan_en`` is
free during repair, so that it gets a buffer tree to every scan enable pin.

.. list-table::
   :header-rows: 1

   * - Figure (run 007)
     - Value
   * - Placed cells, macros not counted
     - 56,689
   * - Cell area
     - 1,055,300 um2
   * - Utilization, cells and macros over the core
     - 51.1 %
   * - Worst setup slack, slow corner, aged, ideal clocks (2048x64 reads)
     - 0.892 ns
   * - Worst setup slack outside the macro reads
     - 1.13 ns
   * - Global-route overflow over the adjusted capacity
     - 138 tracks on 99 edges, free tracks on all

Spare cells
-----------

From release 1.2 on, the layout carries clusters of spare cells, so that a
logic fix after tape-out can be made by changing metal and vias alone.
Release 1.2's change stage added them after its own new cells were placed
and before it routed (``add_spare_cells`` in d0c10da). Every cell of a cluster is ``dont_touch``,
its inputs are tied and its outputs are left open.

.. list-table::
   :header-rows: 1

   * - Cells of one cluster
     - Master
     - Inputs tied
   * - two 2-input NANDs
     - ``sg13g2_nand2_1``
     - low
   * - two 2-input NORs
     - ``sg13g2_nor2_1``
     - high
   * - two inverters
     - ``sg13g2_inv_2``
     - high
   * - a 2:1 mux
     - ``sg13g2_mux2_1``
     - low
   * - a buffer
     - ``sg13g2_buf_2``
     - low
   * - a flip-flop
     - ``sg13g2_sdfrbpq_1``
     - low (``D``, ``SCD``, ``SCE``, ``CLK``, ``RESET_B``)
   * - tie cells
     - two ``sg13g2_tielo``, one ``sg13g2_tiehi``
     - none

NAND and NOR gates together build any function, the inverters give either
polarity, the mux serves a select or a bypass, and the buffer re-drives a
net that a fix lengthens. Inverter and buffer have twice the least drive,
because a fix can bring a wire of a few hundred microns. NAND inputs are
tied low and NOR inputs high, so that the series stack of each is off and
leaks least.

The flip-flop is the design's own scan flip-flop, not a plain one. A fix that
adds a register can then put it on a scan chain by cutting one link between
two neighbouring flip-flops, so that every register stays scanned, as the
specification (section Scan) requires. A plain flip-flop would save
15 um2 a cluster but leave each added register untested. Its reset is
that of every other register of the block. While unused, the spare is held
in reset with its clock low, so it is no clock sink and its output is a
known 0. The scan checks recognise an unused spare flip-flop by its name
and by its clock and scan enable being on tie cells. Once a fix connects
its clock, it is held to the chain rules like any other flip-flop.

Release 1.3 uses two of them: the multiplexers of clusters 15 and 37 take
the drop event's gate and bit 0 of the ``ID`` read, each with one input
left on its tie (run 029). 547 spare gates remain unused.

The 19 tied inputs of a cluster need three tie cells, because a tie cell
takes at most eight loads (the kit's fanout limit). Every spare instance is
named ``spare_<cluster>_<role>``, its tie cells ``spare_tie_<cluster>_<level>_<index>``
and their nets ``spare_tied_<cluster>_<level>_<index>``.

Count and places
~~~~~~~~~~~~~~~~

The spare gates are a metal-fix budget of 1% of the placed cells, which is
nine gates in each cluster. Changes are most likely near the registers and
in the units that release 1.2 changes or that have the most control logic:
``u_counters``, ``u_regs``, the drain (``u_outbound.u_drain``) and the
rebuild (``u_inbound.u_rebuild``). The cells found by these names are
registers and clock gates, so the placement follows every register of the
block and every cell of those four units.

The core is cut into a square lattice of tiles from its lower left corner.
A tile that holds five or more of those cells gets one cluster at their
centroid. The pitch is the one, in steps of 5 um, whose tile count comes
nearest to the budget. Each cell of the cluster is then put in the nearest
free row space, never inside a macro's halo or a capture strip, and
legalised while every other instance is ``LOCKED``. Each instance's
placement status is restored afterwards. The gaps between macros lie
inside their halos, and the north channel holds logic itself, so no other
area is kept clear. The procedure stops if any cell of the start placement
has moved.

The procedure takes out any fill that is left, and the change stage fills
again after routing. The timing check for unclocked registers lists every
spare flip-flop's clock pin, so the change stage runs that check before it
adds the spares.

The figures below come from the spare test in ``tests/cases/spares`` on a
copy of the release 1.1 layout of run 024, with its fill removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, macros and fill not counted
     - 52,524
   * - Budget, 1%
     - 525 gates
   * - Lattice pitch
     - 250 um
   * - Clusters
     - 61
   * - Spare gates, tie cells
     - 549, 183
   * - Cell area of the clusters
     - 9,517 um2 (156 um2 a cluster)
   * - Registers and unit cells followed
     - 8,716
   * - Greatest distance from one of them to a cluster's flip-flop
     - 236 um (Manhattan), 181 um for 95%
   * - Cells of the start placement moved
     - none

Floorplan check
---------------

``make check-floorplan`` holds the placed DEF to the following, and fails on
any miss. ``make check-floorplan-selftest`` writes seven damaged copies of the
DEF (a die 0.96 um wider than the contract, a flipped macro, a cell in a
halo, a pin on the wrong layer, a broken chain, a scan enable pin cut
from ``scan_en``, and a clocked flip-flop renamed as a spare with its scan
enable on a tie) and requires each to fail on its item. The flow's own
selftest (``make flow-selftest``) includes an outline too small for the
netlist, which stops the floorplan stage on its starting utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Outline
     - die aspect 1.7:1 within 2 %, long side east-west
   * - Die
     - 3812.64 x 2245.32 um, the contract, within 1 nm
   * - Utilization
     - cells and macros between 47 % and 58 % of the core
   * - Macros
     - ten, each in its role's orientation; jitter row on the core's south
       edge in order west to east; interval row within one track of the north
       edge, two macros each side of mid-width; index stack centred, far
       below near, at most one gap apart, between the rows
   * - Halos
     - no standard cell within 40 um of a macro
   * - Pins
     - each on its group's edge and layer, inside the die
   * - Layers
     - signal routing within Metal1 to Metal5 (the flow routes Metal2 to
       Metal5); no TopMetal2 shape
   * - Scan
     - eight chains from ``scan_in[i]`` to ``scan_out[i]`` through every scan
       flop once, lengths within 5 % of the longest; every scan enable pin
       reached from ``scan_en``; unused spare flops (clock and scan enable
       on tie cells) apart
