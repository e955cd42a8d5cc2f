Run 029: release 1.3 as a metal-only change on the release 1.2 layout
=====================================================================

Release 1.3 leaves out of ``RX_DROPS`` the packets refused with
``rx_enable`` clear and sets ``ID`` to 0x5CC0_0103 (Cording-SCC interface,
Checks and Registers). The change is made on release 1.2's signed-off
layout with its spare cells and new metal only, by make stages of their own
(``make metal``), and no cell is added, removed, moved or resized. The
figures below come from the layout built at 0e868fb in the working folder
(``final.def`` md5 16d6dd6e; the same file came from a clean clone of
b27ef9a), the flow's logs, and sign-off runs r18 (the layout, logic and
timing groups, ``build/signoff_l13``; stopped in its DRC, which r20
repeats) and r19 (``frozen`` alone, after its ``layers`` entry was
corrected, ``build/signoff_fz13``).

Start
-----

``make start`` exports commit d0c10da into ``build/start/src`` and runs its
own ``make final`` there in a clean environment. Release 1.2's Makefile
takes release 1.1's layout from its own ``build/start``, which the archive
of a commit cannot give it by ``git archive``, so release 1.1 is built the
same way from 660b5b3 in ``build/start11`` and put in place first. The DEF
that d0c10da writes has the md5 of release 1.2 (ef742ca3...), which the
rule checks.

Plan
----

The RTL goes through the flow's synthesis script under the constraints'
change mode, as release 1.2's netlist did, so that the two netlists compare
cone by cone. ``flow/change_plan.py`` finds 4,329 sinks whose fan-in cones
differ in structure, and the equivalence checker (``tools/cone_diff.py``,
three rounds) names the two that differ in function, exactly those that the
change means: the D input of ``u_inbound.u_rebuild.ev_rx_drop`` and that of
``u_regs.s_axil_rdata[0]``. ``metal_edit`` stops unless the patch serves
exactly these sinks.

Patch
-----

The patch (``flow/metal_patch.tsv``) is written against the release 1.2
layout netlist. Each row takes one spare gate, cuts one pin off its net and
drives it from the gate. Both rows need one multiplexer, whose third input
stays on its tie:

- ``rx_drop``: ``ev_rx_drop``'s D pin (``~rst & drop_now``) moves to a
  multiplexer that selects it with ``header_rx_enable`` and otherwise gives
  its tied-low input, which is ``drop_now & header_rx_enable`` with the
  reset, as the RTL writes it.
- ``id_bit0``: in release 1.2 bit 0 of the read multiplexer has no term for
  ``ID``, since the value was 0. The layout already decodes register index 1
  on one net (``_30644_/Y``, araddr 11:2 equal to 1), which the read
  multiplexer of other bits uses. Input D of the NAND4 ``_30377_``, which
  forms the bit's terms of the configuration registers, moves to a
  multiplexer that gives 0 when that decode is high and the old net
  otherwise; the NAND4 then rises, and bit 0 reads 1 for index 1 only. The
  bit's page and read-state gating lies after it and is kept.

The first patch for ``ID`` cut the register's D pin and built the whole
decode from four gates in the cluster nearest the register. The index
decode lies 820 um from that register, and the net from its NOR2 broke the
slew limit (1.66 ns against 1.0 ns, flow extraction). Injecting the term
at the NAND4, 190 um from the decode, needs one gate and keeps the long
read path on its own wires. Another trial cut the AND-OR gate's input B2,
whose net runs on Metal5 for 315 um; routing it again took Metal4, Via3,
Via4 and Metal5 into the mask list (8 masks). The nets that the patch reads
or cuts were then chosen among those with wire on Metal1 to Metal3 only,
and ``metal_edit`` prefers a cluster whose tie nets have no wire above
Metal3, since a gate that leaves its tie changes that tie's wire (cluster
36, the nearest for ``ID``, has 13 um of Metal4 on a tie net).

Spare gates
~~~~~~~~~~~

Each sink's rows take their gates from one cluster, the one with the least
summed distance to the pins that they join among those with every kind
free (``build/flow/m1_spares.tsv``):

.. list-table::
   :header-rows: 1

   * - Row
     - Cluster
     - Gate
     - Kind
     - Cut pin
     - Distance to its pins
   * - ``rx_drop``
     - 15
     - ``spare_15_mux2``
     - mux2
     - ``u_inbound.u_rebuild.ev_rx_drop$_SDFF_PP0_/D``
     - 511 um
   * - ``id_bit0``
     - 37
     - ``spare_37_mux2``
     - mux2
     - ``_30377_/D``
     - 474 um

``make cell-origins`` on the layout: 53,974 placed cells, every one
classified, the same as release 1.2's (52,524 - 858 + 2,308); ``spare
cells: 547 unused, 2 in use``. The 183 spare ties all stay.

Routing
-------

``metal_route`` takes the wires off the 8 nets whose connections changed
(2 new, 6 rewired) and routes them inside an incremental global route, on
Metal2 and Metal3 (``set_net_routing``; ways into pins use Via1). The
router moves neighbours' wires to make way: a first trial with every other
net under ``dont_touch`` moved two unchanged nets, a clock net among them.
Every other net (54,441) is therefore held in this session as fixed special
shapes, its vias as their boxes, and ``flow/metal_splice.py`` takes only
the 8 nets' wiring from the session into the edited layout; it stops if
any other net of the session differs. The router cures antennas with metal
alone (``-bridge_antennas``), and found none.

.. list-table::
   :header-rows: 1

   * - Net
     - Before (um, vias)
     - After (um, vias)
   * - ``metal_rx_drop`` (new)
     - -
     - Metal2 122.0, Metal3 56.0; Via1 2, Via2 4
   * - ``metal_id_bit0`` (new)
     - -
     - Metal2 46.3, Metal3 169.3; Via1 2, Via2 10
   * - ``_28175_`` (drop, now into the mux)
     - Metal2 6.7, Metal3 7.7; Via1 2, Via2 2
     - Metal2 114.3, Metal3 62.9; Via1 2, Via2 4
   * - ``header_rx_enable``
     - Metal2 30.2, Metal3 26.4; Via1 4, Via2 6
     - Metal2 110.2, Metal3 50.3; Via1 5, Via2 8
   * - ``_03288_`` (NAND4 input, now into the mux)
     - Metal2 6.8; Via1 2
     - Metal2 61.0, Metal3 168.7; Via1 2, Via2 10
   * - ``_03556_`` (index 1 decode)
     - Metal2 15.0; Via1 3
     - Metal2 44.8, Metal3 13.9; Via1 4, Via2 4
   * - ``spare_tied_15_low_1``
     - Metal2 10.7, Metal3 4.3; Via1 7, Via2 3
     - Metal2 12.0, Metal3 2.9; Via1 5, Via2 2
   * - ``spare_tied_37_low_0``
     - Metal2 14.9, Metal3 22.0; Via1 8, Via2 6
     - Metal2 13.6, Metal3 20.6; Via1 6, Via2 4

The 8 nets hold 1,069 um of wire on Metal2 and Metal3 together, where the
6 rewired ones held 145 um before. ``metal_finish`` reads the spliced DEF, fills (no cell added),
finds no antenna violation and no rule violation, and writes the final
files. ``scripts/check_metal_change.py`` then finds every DEF section but
``NETS`` unchanged and only those 8 nets differing, and the equivalence
checker proves the final netlist equal to the RTL in 16 s. The same check
on release 1.2's netlist stops at ``s_axil_rdata[0]`` (NOT-EQUIVALENT),
as it must.

Masks
-----

``scripts/mask_diff.py`` compares release 1.2's GDS and release 1.3's:

.. code-block:: text

   # layer	gds	xor_polygons	xor_area_um2	cells
   Metal2.drawing	10/0	31	92.319	0
   Via1.drawing	19/0	5	0.185	0
   Via2.drawing	29/0	45	1.625	0
   Metal3.drawing	30/0	23	110.349	0

Four masks change: Via1, Metal2, Via2 and Metal3. Metal1, Cont and every
layer below Metal1 show no difference. The first version compared each
layer of the whole layout by XOR in 6 minutes; the present one compares the
windows where the layouts can differ and gave the same layers and areas in
43 s. ``make masks-selftest`` moves one inverter of the release 1.3 GDS by
one site (0.48 um) in a copy, and the mask list fails on it::

  mask_diff: FAIL layers other than metal and via differ: Activ.drawing, GatPoly.drawing, Cont.drawing, pSD.drawing (instances only in one layout, such as sg13g2_inv_1)

``make metal-selftest`` shows both checks on small layouts in CI: a moved
cell fails each, a net outside the change fails the DEF check, and a new
contact fails the mask list.

Sign-off
--------

r19, ``frozen`` against release 1.2's DEF:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 124 s

ports, pins, pin order, outline, placement, ``base_layers``, clock tree and
the layers Via3 to TopMetal1 unchanged; ``cells_added`` 0,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 8. Sign-off's ``layers`` names the layers held
unchanged (its first run, r18, with Metal1 to Metal3 listed as the layers
the change may touch, failed on exactly the change's vias and wires), so it
lists the metal and via layers that the change leaves alone.

New logic
---------

``make new-logic-paths`` on r18's parasitics, worst path through each
gate (ns):

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup, slow, ``func``
     - Hold, fast, ``func``
   * - ``spare_15_mux2`` (drop gate)
     - +2.606
     - +0.176
   * - ``spare_37_mux2`` (``ID`` bit 0)
     - +14.317
     - +1.396

The drop gate's worst setup path runs from ``header_e1[3]`` through the
sequence check into ``ev_rx_drop``, and its worst hold path from
``header_rx_enable`` through the gate's select. The ``ID`` gate's worst
setup path runs from ``araddr_pin[4]`` through the read multiplexer into
``s_axil_rdata[0]``, in the ``reg_clk`` domain (23.25 ns).

Run time
--------

With 4 threads, while a sign-off run and two benches shared the machine:
the metal stages (edit, route and splice, finish, the DEF check and the
proof) took 81 s, and gave a byte-identical ``final.def``; the plan about a
minute; the GDS and mask list another minute. Release 1.2's functional
change took 272 s for its stages (run 026).

Not checked
-----------

- The patch itself is written by hand from the release 1.2 netlist; only
  the equivalence proof and sign-off's ``equiv`` and ``rtl`` checks judge
  it.
- Spare clusters are taken one per changed sink; a patch whose rows need
  more gates of one kind than a cluster holds would stop.
