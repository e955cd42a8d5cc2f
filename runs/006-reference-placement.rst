Reference placement
===================

This run gives the figures that the floorplan and integration documents
quote. It is run 003 with the macro grid's VDD strap centred on the
periphery supply pins of each macro (the strap had sat 1 um off their
centre, still inside them). The grid change moved the placement, which
shows how much the worst path owes to placement alone.

.. code-block:: text

   worst slack max 0.520
   worst slack min -0.631
   tns min -1047.353
   Total          4647977        846555           18.21%             4 /  5 / 103

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 006
   * - Worst setup slack (ns), rebuild logic
     - 0.665
     - 0.520
   * - Worst setup slack (ns), 2048x64 reads
     - 0.893
     - 0.892
   * - Slew, capacitance and fanout violations
     - 0
     - 0
   * - Macro inputs that miss hold with ideal clocks
     - 2,222
     - 2,214
   * - Global-route overflow (tracks)
     - 83
     - 103
   * - Placed cells
     - 56,611
     - 56,703

The macro read paths hold their slack to the picosecond, since their
capture registers are put over the pins. The rebuild path
(``u_inbound.u_rebuild.header_e1`` to ``packet_lost``, ``packet_e1`` and
``packet_seq``) lost 0.15 ns with nothing changed in its logic. It carries
about 9.8 ns of derated logic against the specification's 8 ns, so its slack
at the end of the flow depends on the draw; it needs another register stage
in the RTL rather than more placement effort.

Of the 2,214 macro inputs that miss hold, 1,379 are BIST inputs
(``A_BIST_DIN``, ``A_BIST_BM``, ``A_BIST_ADDR``), which the plan's count of
about 800 did not include.

The floorplan check passed all 23 items and its selftest failed all five
damaged copies. ``signoff run --early`` passed lock, sdc, constrained and
exceptions. ``make grid-report`` gave a worst drop of 0.45 % on VDD and
0.46 % on VSS with TopMetal2 every 150 um, and a largest current of
0.32 mA. The picture in the documents (``doc/figures/placed.png``) was drawn
from this run's DEF by ``make picture``.
