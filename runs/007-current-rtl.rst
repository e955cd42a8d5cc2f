Reference placement of the current RTL
======================================

The RTL changed after run 006 (the rebuild unit among others), and the
netlist now has 10,113 registers. This run places it at flow commit b9e0be4,
whose placement steps are those of run 006; only the stage checks and their
selftests were added in between. The floorplan and integration documents
quote this run.

.. code-block:: text

   area: cells 963390 um2, macros 3322524 um2, core 3824.16 x 2241.54 um (50.0%), die 3844.32 x 2264.22 um (1.698:1)
   bands: inbound 398.5 um, outbound 487.1 um, north channel 586.1 um between halos
   scan: 8 chains of 1264 to 1265 flops
   worst slack max 0.892
   worst slack min -0.646
   Total          4659278        844874           18.13%             5 /  7 / 138

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Worst setup slack (ns)
     - 0.520 (rebuild logic)
     - 0.892 (2048x64 read)
   * - Next worst setup slack outside the macro reads (ns)
     - not measured
     - 1.13 (``u_inbound.u_fill`` line register)
   * - Macro inputs that miss hold with ideal clocks
     - 2,214
     - 2,183
   * - Total hold slack (ns)
     - -1,047
     - -1,066
   * - Slew, capacitance and fanout violations
     - 0
     - 0
   * - Global-route overflow (tracks)
     - 103
     - 138
   * - Placed cells
     - 56,703
     - 56,689

The global route keeps free tracks on every edge; its fullest spot, at the
inbound band south-west of ``u_idx_far``, is about 6 % over what detailed routing can
fill. The rebuild path of runs 003 and 006 no longer limits: the worst setup
paths are again the 2048x64 reads into their capture registers, with 0.89 ns
left for the clock tree's skew and the routed wire.

Checks: the floorplan check passed all 23 items; both selftests failed every
damaged input on its own item; ``signoff run --early`` passed lock, sdc,
constrained and exceptions (91,368 timed endpoints); ``make grid-report``
gave a worst drop of 0.55 % on VDD and 0.47 % on VSS at 117 mW, and a
largest current of 0.31 mA.

``make equivalence`` failed as in run 003: the checker refused the netlist
because ``scan_out`` stayed in its port list. With that header line also
taken off, in a copy of the equivalence script, the placed netlist was
proven equal to the RTL with ``scan_en`` held at 0 and the ten macros
compared at their pins.
