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

Release 1.4
===========

Release 1.4 is the first chip's block laid out anew, from synthesis, by the
flow that built the compact derivative. The RTL, register map (``ID``
0x5CC0_0103), constraints, grade and testbench are release 1.3's. Release
1.3 was release 1.1's layout with two metal-only changes on it, so it could
be rebuilt only through three builds from three commits. The next revision
of the first chip takes a full mask set, which frees every layer below
TopMetal1. One flow at the head then builds both chips' blocks, chosen by
the make variable ``BLOCK`` (``cording_scc`` or ``cording_scc_compact``),
each with its settings in ``flow/blocks``.

What is kept
------------

The chip's top level is wired to release 1.3's block, so the following
stay exactly as they are.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Why it stays
   * - Outline
     - 3,812.64 x 2,245.32 um, core margins 10.08 and 11.34 um
     - the chip's place and route reserve this area
   * - Ports, pins, pin order
     - 652 signal pins on release 1.1's rules (west and east on Metal3,
       north on Metal4, 0.96 um and 0.84 um pitch, 12-track gaps between
       groups)
     - the chip's wires end on them; sign-off's ``frozen`` check compares
       ports, pins, pin order and outline with release 1.3's ``final.def``
   * - Supply pins and TopMetal1 straps
     - 2.2 um straps every 75.6 um from 13.6 um
     - the chip's TopMetal2 grid lands on them at release 1.3's feed points
   * - Macro arrangement
     - release 1.1's: jitter row on the south edge (centred, MX), index pair
       back to back at mid-width (far R0 facing south, near MX facing north),
       interval row on the north edge in two pairs (R0) with the north
       channel between them
     - the west and east pin groups sit on the two bands, the north groups in
       the channel; another arrangement would put a macro or halo in front of
       a pin group
   * - Bands
     - inbound 390.0 um, outbound 476.7 um (45 % of the free height inbound)
     - they follow from the arrangement
   * - North channel
     - 554.4 um between the halos of ``u_ivb_q1`` and ``u_ivb_q2`` (1,629.0
       to 2,183.4 um)
     - it holds the 346 north pins and the clock roots

The pins are placed by query of the ports with release 1.1's rules, the
bands and channel taken from the placed macros. The floorplan and pin
stages of the head's flow were run on the synthesized netlist before this
plan was written. The macro positions and all 652 signal pins, with their
layers, shapes and order, came out equal to release 1.3's ``final.def``,
and the compact derivative's came out equal to C1.0's.

What comes from the head's flow
-------------------------------

Release 1.4 takes every fix that the compact derivative's flow brought.

* The flow times with graded copies of the cell Liberty revision that
  sign-off reads (0.1.3). Release 1.3's flow graded 0.1.4.
* An antenna diode (``sg13g2_antennanp``, 1.44 x 3.78 um) stands at every
  input pin, 398 in all, on the core's first row beside the pin, placed
  after the clock tree. Release 1.3 had diodes at some pins only, and
  ``scan_in[2]`` stood at 194.8 of 200 in the abstract with none. The
  diodes at ``clk`` and ``reg_clk`` stay below their pins, away from the
  root buffers, so those nets keep the clock-net rule.
* The ECO round puts a diode at every gate pin whose net comes within 10 %
  of the antenna limit as the open extractor counts it, and the flow fails
  on a net at its limit. The router's own check read one net at 124 where
  sign-off read 200.51.
* Spare clusters of release 1.2's kinds are placed by the flow after scan
  stitching, on a lattice of at most 250 um, with their flops out of the
  chains. Release 1.3's spares were added by release 1.2's change stage.
* A narrowed clock stub that rerouting keeps is routed again with its spot
  blocked.

Spares in the bands
-------------------

Clusters follow the registers and the four most likely units to change
(section Spare cells): each tile of the lattice that holds at least five of
their cells gets one cluster at their centroid. The pitch comes from the
budget of 1 % of the placed cells, capped at 250 um, which gave 61 clusters
on release 1.1's layout (run 024). The registers stand in the bands, the
north channel and beside the index pair, so the clusters do too. A cluster
is nine gates and three tie cells in one place, kept out of the halos and
capture strips. Clusters near the pin groups are moved by legalization like
any other cell, and the pin-access rows are not kept clear for them.

Input diodes at the north pins
------------------------------

233 of the 346 north pins are inputs, in groups at 0.96 um pitch. Their
diodes are 1.44 um wide, so a group's diodes cannot all sit under their
pins in one row: legalization spreads them over the first three or four
rows of the channel below the pins. The port buffers of those pins stand in
the same rows, placed first. The 77 inputs in one run at the channel's west
end (``mbist_*``, 74 um of pins) need 111 um of diode row, and that end is
48 um from ``u_ivb_q1``'s halo, so legalization moves some diodes four or
five rows down and sideways. The tree stage reports the diode farthest from
its pin. The west and east groups run at 0.84 um pitch, so about four
diodes share each 3.78 um row and the diodes spread over a strip about
7 um wide beside each group.

Clock tree
----------

The roots of ``clk`` and ``reg_clk`` stand two rows above the foot of the
north row, at the x of their pins in the north channel, as in release
1.1. From there the tree covers a 3.8 mm die, and the core's south
corners lie about 3.8 mm of Manhattan wire from the roots (the derivative's
far corner about 4.6 mm). Release 1.3's ``clk`` arrivals were 2.628 to
2.996 ns at slow.

Macros are clocked 0.3 ns ahead of the mean arrival of their own capture
registers, with the skew budget (0.5 ns below the latest register) as
floor. Release 1.1 clocked them 0.3 ns ahead of the mean of all registers
and kept +0.925 ns of setup with 0.524 ns of core skew. The derivative had
to drop the advance, since its tree spread the registers by 0.55 ns and the
advance took core skew to 0.66 ns. Whether the advance holds here is read
from the core skew check after the tree and at sign-off; without it the
slowest read is expected near the derivative's +0.55 ns.

Hold at the port registers
--------------------------

Port budgets count from the mean clock arrival at the registers, so a new
tree changes every port's hold margin and each port's latency in the
hand-over timing models, which the chip's top level was closed with. The
models of release 1.4 are compared with release 1.3's port by port for the
integration notes. The flow repairs hold at slow and
fast with a 0.1 ns margin after the tree, and the ECO round repairs any end
under 0.05 ns on sign-off's parasitics. Release 1.3 had +0.098 ns worst
hold, the derivative +0.035 ns on ``tdm_pl_widx[1]``.

Clock pins
----------

Sign-off takes ``clk`` and ``reg_clk`` as aligned at their pins and does not
judge the window between them. The chip was built to release 1.3's window
of +-0.23 ns, from its worst cross-clock hold at fast (0.234 and 0.235 ns).
The flow keeps that window as hold margin across the clocks: from the tree
on, paths between ``clk`` and ``reg_clk`` are repaired to 0.28 ns of hold
(the window and the constraints' own 0.05 ns) in both directions. An own
check (``check-clock-window``) reads the worst cross-clock hold at each
corner and the setup across the clocks on sign-off's parasitics, with one
corner loaded per session, and fails where either direction at fast or the
setup at slow is under 0.23 ns. The compact derivative keeps the same
window since C1.1, whose ECO round also repairs the setup across the
clocks to it.

Power and feed points
---------------------

The TopMetal1 straps and their feed points are release 1.3's. Below them
the grid is rebuilt by the flow on the same settings (Metal1 rails, Metal5
straps over the macros), and the static drop is judged at release 1.3's
feed points.

Building and judging
--------------------

``make final`` for the first chip also builds ``build/start/final.def``:
release 1.3's layout, built by its own Makefile from commit 2efab96 in a
clone of the repository and checked against its md5 (16d6dd6e). Sign-off's
``frozen`` check reads it, so every procedure that builds the layout has it
(``make signoff``, and ``make final`` ahead of a ``--record`` or
``--release`` run). It takes about 15 minutes at four threads and three
layouts of disk, which the rule removes once the DEF is copied.

Compact derivative C1.0
=======================

Release C1.0 lays out the block of release 1.3 (same RTL, constraints,
grade and targets) on a new outline that fits a second chip's slot of at
most 2,880 um east-west by 2,310 um north-south (6,652,800 um2). Release
1.3's own floorplan, above, is that of its commit; this section is the
plan of the derivative, and the settings, floorplan stage and floorplan
check of the project's head follow it. The figures are those of the
floorplan stage on the synthesized netlist of release 1.3's RTL (cells
timed with the same cell library revision, 0.1.3, that sign-off reads).

Outline
-------

The die is the largest one of whole sites and rows, with release 1.3's
margins (10.08 um east and west, 11.34 um north and south), that the slot
holds: 5,958 sites of 0.48 um and 605 rows of 3.78 um, a core of
2,859.84 x 2,286.90 um and a die of 2,880.00 x 2,309.58 um (6,651,590 um2,
22.3 % less than release 1.3's 8,560,597 um2, 1.247:1). The floorplan
stage derives it from the slot and stops if the settings' die differs or
its area exceeds the slot's.

The requirements' outline (1.7:1 at about 50 % starting utilization) is
release 1.x's and is departed from on purpose: a 1.7:1 die 2,880 um wide
would be 1,694 um tall and 86 % full. The derivative starts at 63.7 %
(841,352 um2 of cells, each flip-flop at its scan twin's size, and
3,322,524 um2 of macros in 6,540,168 um2 of core). Its floorplan stage
stops outside 60 % to 68 % starting utilization, and its floorplan check
judges the placed utilization against 62 % to 72 % and the die against the
slot (width, height, area), with no aspect bound.

Macro arrangement
-----------------

A macro is 784.48 um wide, so a row holds at most three (2,373.28 um with
two gaps of 9.92 um once the positions are snapped to the track grid; four
would take 3,168 um). The ten macros therefore stand in three rows flush
with the core's west edge, three columns each, and every macro is R0 or
MX, so that its pins (all on one long edge, from 3.3 to 780.9 um along it,
on Metal2) face a logic band. The middle row's columns stand 140 um
further apart than the others, so that two routing channels join the
bands west of the east strip (run 031; see Channels below).

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation, pins facing
     - y of the lower edge (um)
   * - north
     - ``u_ivb_q0``, ``u_ivb_q1``, ``u_ivb_q2`` (1024x64)
     - R0, south into the outbound band
     - 1961.40
   * - middle
     - ``u_jtb_q3`` (2048x64); ``u_idx_far`` (512x64) with
       ``u_idx_near`` on its back; ``u_ivb_q3`` (1024x64)
     - ``u_jtb_q3`` and ``u_idx_far`` R0, south into the inbound band;
       ``u_idx_near`` and ``u_ivb_q3`` MX, north towards the outbound band
     - 951.30; 951.30 and 1152.48; 1241.52 (x 10.08, 944.64, 1879.20)
   * - south
     - ``u_jtb_q0``, ``u_jtb_q1``, ``u_jtb_q2`` (2048x64)
     - MX, north into the inbound band
     - 11.34

The middle row is as tall as ``u_jtb_q3`` (626.70 um). ``u_ivb_q3`` stands
at the row's top, so that its pins reach the outbound band, and leaves a
pocket of 290 um below it that opens into the inbound band and the east
strip. The index stack stands on the row's foot, and leaves a pocket of
234 um above ``u_idx_near``, whose pins face into it, that opens into the
outbound band. No R90 or R270 is used: turned, the macros' Metal4 supply
pins would run along Metal5 and their Metal2 pins would face east or west
under the whole-macro Metal3 obstruction.

Bands and data flow
-------------------

The height that the three rows leave, 697 um, is split as in release 1.3:
0.45 to the inbound band and the rest to the outbound band.

.. list-table::
   :header-rows: 1

   * - Region
     - y (um)
     - Contents
   * - outbound band
     - 1578.0 to 1961.4 (383 um)
     - ``A_DOUT`` capture strips of ``u_ivb_q0`` to ``q2`` (from above)
       and ``u_ivb_q3`` (from below), match against ``u_idx_near`` in the
       pocket above the index stack, compaction, packing towards the
       east; ``tdm_rx_`` pins at the west, ``m_axis_`` at the east
   * - inbound band
     - 638.0 to 951.3 (313 um)
     - capture strips of ``u_jtb_q0`` to ``q2`` (from below) and
       ``u_jtb_q3`` (from above), rebuild, unpack, expansion and fill
       from the east, ``u_idx_far``'s strip, jitter write registers;
       playout and ``tdm_pl_`` pins at the west, ``s_axis_`` at the east
   * - east strip
     - full height, x 2383.4 to 2869.9 (446 um beside the halos of the
       north and south rows, 166 um beside ``u_ivb_q3``)
     - the north pins and both clock roots, register file, counters and
       BIST, and the east ends of both data paths
   * - channels
     - x 794.6 to 944.6 and 1729.1 to 1879.2, the middle row's height
     - no cells; wires between the bands

Outbound words enter at the west of the outbound band and are written
into the four interval macros, all of whose pins face that band; the drain
reads a frame line of four times 64 bits, captured under each macro's
pins, and the match, compaction and packing run east to ``m_axis_``.
Inbound packets enter at the east of the inbound band, and rebuild,
unpack, expansion and fill run west along it and write frame lines into
the four jitter macros, whose pins all face it. Neither data path crosses
a macro row: the 256-bit frame lines run east-west inside their bands on
Metal3 and Metal5. What joins the two bands (configuration, counters,
BIST, resets, scan and the clock trunk) passes through the two channels
and the east strip.

Metal5 over the macros
----------------------

The macros block Metal1 to Metal4. Over them, Metal5 carries the macro
grid's straps (a VDD and a VSS strap of 2.0 um in every 40 um, 10 % of the
metal and about 13 % of the tracks) and signals. No plan wire needs to cross a macro row north-south (Metal5
runs east-west), and the east-west lines of both data paths have their
bands, so Metal5 over the macros is left to the router's detours and to
the wires between a band's west end and the macros of the middle row.
The grid keeps Metal5 off the bands, as in release 1.3. Global routing
of the final arrangement uses 17 % of Metal5's tracks (run 031,
arrangement D).

Playout path
------------

Playout is a fixed pipeline of five cycles (architecture, section on
playout): the request is registered at the west pins, the read slot and
address are formed, the address crosses to every jitter macro's own
address register, ``A_DOUT`` is captured under each macro's pins, and the
last cycle selects the quarter and crosses west into the output registers
at the ``tdm_pl_`` pins. The farthest jitter macro is ``u_jtb_q2``, whose
pins span x 1,602 to 2,379 um: from its far end to the west pins is about
2,380 um east-west and 160 um north-south, all inside the inbound band,
against about 3,490 um from release 1.3's farthest jitter macro. The
address crosses the same distance one cycle earlier. ``u_jtb_q3``'s pins
face the same band from above, 313 um north of the others'.

Pins
----

As in release 1.3: groups by interface at two tracks' pitch, west and
east pins on Metal3, north pins on Metal4. ``tdm_pl_`` and ``s_axis_``
are centred on the inbound band, ``tdm_rx_`` and ``m_axis_`` on the
outbound band. The north pins (``mbist_``, ``scan_``, clocks and resets,
``s_axil_``) stand in the north channel, east of the north row's halo
(x 2423.4 to 2869.9 um), clock pins nearest its centre. Every input pin
gets an antenna diode (sg13g2_antennanp) on the first row inside the core
beside it, since the chip's wire to the pin is unknown to the block; the
clock pins' diodes sit below their pins, apart from the root buffers, so
that the clock net keeps its Metal4 and Metal5 wiring with a via stack at
the diode's pin as at any other pin.

Halos and channels
------------------

Every macro keeps a 40 um placement halo (release 1.3's). Macros of the
north and south rows are 9.92 um apart, inside each other's halos. The
middle row's columns are 150 um apart, and each channel between them is a
placement blockage over the row's full height, since cells in the 70 um
between the halos would crowd the passage. The strips beside each pin edge
(capture registers, hold latches and their delay cells) are placed by the
flow as in release 1.3. The pockets beside ``u_ivb_q3`` and the index
stack are at least 234 um tall and open on one side.

Without the channels, everything that joins the bands west of the east
strip went through the 9.92 um gaps of the middle row, and global routing
overflowed by 12,383 tracks with setup 2.97 ns short (run 031,
arrangement A). Channels of 140 um brought that to 836 tracks, split about
evenly between the east channel and the strip beside ``u_ivb_q3``; wider
channels or one wide channel moved the overflow to the passage that lost
width.

Power and feed points
---------------------

Release 1.3's grid: Metal1 rails straight up to TopMetal1 straps of
2.2 um at 75.6 um, which are the block's supply pins, and a Metal5 macro
grid over each macro's Metal4 supply pins. The chip's TopMetal2 grid is
taken to be the first chip's, 150 um per net, so the feed points are
where such straps cross the block's TopMetal1 straps on the new outline
(a feed file of the derivative, written by ``make feed-points``). The
macros' supply pins sit along their pin edges, which now face bands from
both sides of the middle row; the macro grid joins them at every
TopMetal1 strap over the macro.

Clock
-----

Both roots stand in the north channel below their pins, two rows above
the north row's foot. The trunk runs down the east strip and west along
both bands on Metal4 and Metal5 at double width and spacing (the grade's
rule), and the tree builder's leaves serve each band's registers and the
macros facing it. Each macro gets a tap buffer of its own, aimed at the
mean clock arrival of its own capture registers rather than ahead of the
registers as in release 1.3: the routed tree spreads the registers by
about 0.55 ns on this outline, and macros clocked 0.3 ns early took the
core skew over its 0.6 ns limit (run 032).

Scan and spares
---------------

Eight chains within 5 %, stitched by location after global placement, as
in release 1.3, so the chain order follows the new placement. Spare
clusters of release 1.2's kinds (two NAND2, two NOR2, two inverters, a
mux, a buffer, a scan flop, inputs on shared ties, dont_touch) are placed
by the flow after scan stitching on a lattice of at most 250 um over the
registers and the likely units, and are kept out of the chains.
