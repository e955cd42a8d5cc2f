Macro halo of 20 um against 40 um
=================================

The same netlist and flow as run 001 were placed with a macro halo of
20 um in place of 40 um (``macro_halo`` in the flow settings), to see
whether the narrower keep-out around the ten macros costs routing.

.. list-table::
   :header-rows: 1

   * - Halo
     - Worst setup slack (ns)
     - Worst hold slack (ns)
     - Global-route overflow (tracks)
     - Edges over the adjusted capacity
   * - 40 um (run 001)
     - 0.823
     - -0.632
     - 115
     - 87
   * - 20 um
     - 0.654
     - -0.669
     - 170
     - 133

Both placements route globally with free tracks left on every edge, so
neither fails. The 40 um halo leaves a third less overflow (most of it
at the west corners of the index macros), and its setup slack is
0.17 ns better. The halo stays at 40 um; the north channel then keeps
588 um between halos, against the 332 um that the 346 north pins take.

Only global routing was run; detailed routing of either placement was not
tried.
