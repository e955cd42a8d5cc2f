Run 026: release 1.2 as a functional change on the release 1.1 layout
=====================================================================

Release 1.2 makes the eight event counters writable and sets ``ID`` to
0x5CC0_0102 (Cording-SCC interface, Counter writes). The layout is not laid
out again: the change is made on release 1.1's signed-off layout by make
stages of their own (``make change``), and sign-off judges it against that
layout with its ``frozen`` check.

Start
-----

``make start`` exports commit 660b5b3 into ``build/start/src`` and runs its
own ``make final`` there in a clean environment. The DEF it writes has the
md5 of release 1.1 (5094451f...), which the rule checks; its final
database, netlist and synthesized netlist are the start of the change.

Plan
----

``flow/change_plan.py`` names every fan-in cone of the old synthesized
netlist and of the change's (registers, latches, clock gates, macro pins
and output ports as sinks; registers, ports and constants as sources;
drive strengths left out). Of 32,545 sinks, 4,600 differ in structure:
synthesis lays out much of the netlist anew for any change. The
equivalence checker then takes the 4,600 cones of both netlists as two
combinational modules; it names the outputs that differ a few at a time,
which leave both modules, until it proves the rest equal (18 rounds,
``tools/cone_diff.py``). 265 sinks differ in function, exactly the ones
the change means: the 256 counter bits, the 8 counters' clock-gate
enables and bit 1 of ``s_axil_rdata`` (the ``ID`` value). The plan copies
their 1,523 gates in as ``eco_*`` cells and adds the 8 ``write_armed``
registers. No start gate is reused: a start gate keeps its size, and its
net, already loaded, would drive the copies too (trials that reused
6 to 13 put two of them, far from the counters, on the worst path).

The change's netlist comes from the flow's synthesis script under the
constraints' change mode, which gives the paths into the counters 6 ns
less (constraints document). Synthesis builds the width of each carry
network to the time it sees, and the change can only size and buffer on
the fixed layout. Under the functional mode the copied adders were ripple
chains of about 40 levels; placed and repaired they missed setup by 4.4 ns.
With 4 ns less they missed by 0.3 ns, with 6 ns and the load taken from
the ``write_armed`` registers (below) they met.

Stages
------

``change_edit`` (``c1_edit.odb``) applies the plan, sweeps every gate left
without loads (858 start cells: 803 synthesized gates, 43 placement repair
buffers, 11 hold buffers, 1 tree-stage buffer), and places the new cells
where their nets pull them (60 passes of net-weighted centroids with the
start cells fixed), then legalises them with every start cell locked. Each
new register takes the clk leaf, with room under the fanout limit of 8,
whose sinks lie nearest it, moves beside those sinks, and enters the scan
chain before a flip-flop of that leaf. The spare clusters follow (549
gates and 183 tie cells in 61 clusters, floorplan document, section Spare
cells). Slew and setup are then repaired on the placement's estimate with
1.2 ns in hand, with every start cell and every unchanged net kept (32
buffers, 9 resized). ``change_route`` (``c2_route.odb``) takes the wires
off the 2,158 nets whose pins changed and routes them again inside an
incremental global route, which left 1,104 gcell edges over the adjusted
capacity by 2,085 tracks, all within the tracks that the layers have
(the adjustments hold back 65% of Metal2 and 50% of Metal3); the detailed
router kept the other wires and ended with no violation. ``change_finish`` extracts the layout as sign-off
does, repairs the changed nets again (10 buffers), reroutes the 62 nets
that this touched, and fills. No start cell moved; the stage fails if one
does.

Trials
------

Each line is the whole change from the same start, judged by the flow's
extraction after ``change_finish``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup, slow (ns)
     - Note
   * - cones as synthesized for the functional mode, one ``write_seen``
       register, placement at the mean of the placed neighbours
     - -5.17
     - decode, then a 40-level chain; wires up to 0.23 pF
   * - net-weighted placement
     - -4.41
     - same chain, short wires; repair only sizes a few cells a round
   * - synthesis with 4 ns less from ``reg_clk`` to ``clk``
     - -0.32
     - decode of ``awaddr`` through two reused start gates
   * - 6 ns less, no reuse, repair margin 1.2 ns
     - +0.12
     - decode still ahead of the add
   * - eight ``write_armed`` registers, synthesis with 6 ns less into the
       counters
     - +0.88
     - 24 clock pins of the new registers' leaves at 274 ps (typical)
       in sign-off, 150 allowed, since the registers sat up to 250 um from
       their leaves
   * - each new register beside its leaf's sinks
     - +0.881
     - leaf slew 124 ps at most (flow's extraction, typical)

The worst setup path of the layout is release 1.1's; the worst through the
counters' D pins is +1.31 ns (from ``write_armed`` and from the
``reg_clk`` strobe and data registers), and their worst hold is +0.25 ns
(slow corner, flow's extraction).

Run time
--------

With 4 threads each and sign-off running beside them: the change's plan
took 85 s and its three stages 187 s (268 s of CPU); the whole flow of the
same RTL from the floorplan to the end of its ECO round took 210 s (396 s
of CPU), both without synthesis and GDS. Most of each is detailed routing,
which passes over the whole block in the change too. So the change does
not save time on this block; what it keeps is the signed-off layout. The
whole flow of the release 1.2 RTL (``make eco LAYOUT_BUILD=full
OUT=build/full``) ended at setup +0.372 ns and hold +0.085 ns fast on the
flow's extraction, against +0.881 and +0.088 ns for the change.

Sign-off
--------

Run r15 was ``signoff run signoff/cording_scc.toml --record`` on this
layout in the working folder (flow at fcf0ac2, ``final.def`` md5
ef742ca3): ``SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt,
levels, record``, with ``frozen`` judged and passing against release 1.1's
DEF. Its figures of the change: 2,308 cells added, 858 removed, none
resized or moved, 3,955 nets rerouted (the changed nets and those that the
router moved beside them). An earlier run on the layout before fcf0ac2
failed three checks, all mended in that commit: ``clocks`` (the leaf slew
of the new registers, above) and ``parasitics``, ``power`` and ``ir``,
because the new registers had unescaped brackets in their names, so the
extracted parasitics did not find their pins.

The worst paths through the new logic, timed with sign-off's parasitics of
r15 and the flow's graded Liberty (slow corner, ``func``):

.. code-block:: text

   setup, reg_clk to clk into the counter bits
     u_regs.wdata_pin[0] -> u_counters.g_counter[7].count[21]/D    +1.31 ns
     (launch 3.28 ns, 24 cells of the copied cone, capture 2.63 ns on the
     counter's gated clock)
   setup, clk to clk into the counter bits (write_armed and the counts)
     -> u_counters.g_counter[3].count[16]/D                        +1.46 ns
   hold into the counter bits, fast corner
     -> u_counters.g_counter[7].count[3]/D                         +0.25 ns

The block's worst setup (+0.925 ns) and hold (+0.098 ns) paths are
release 1.1's own, which the change did not touch.
