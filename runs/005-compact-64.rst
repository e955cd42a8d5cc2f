Placed size at both compaction widths
=====================================

The specification keeps the value of ``COMPACT_GROUPS`` whose placed cell
count is nearer 32,000. Both netlists were made by the project's synthesis
recipe (``SYNTH_PARAMS=COMPACT_GROUPS=128`` and ``=64``) from the same RTL
and placed by the flow at commit 80cf26b.

.. list-table::
   :header-rows: 1

   * - ``COMPACT_GROUPS``
     - Cells out of synthesis
     - Registers
     - Placed cells
     - Core (um)
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - 128 (run 001)
     - 44,801
     - 10,064
     - 56,738
     - 3826.56 x 2237.76
     - 0.823
     - -0.632
   * - 64
     - 38,506
     - 9,821
     - 50,178
     - 3794.88 x 2218.86
     - 0.861
     - -0.645

Placed cells count every standard cell but the macros, with the tie cells
and the buffers of placement repair. Both counts lie far above the plan's
32,000, and 64 is the nearer. The clock tree and the hold repair of the 2,214
macro inputs that miss hold (run 006) will add some thousands more, so at 128 the count
approaches the sign-off ceiling of 64,000 cells.

The choice of width belongs to synthesis and is not changed by this run;
the flow's default build still uses 128. Global routing was not run on the
64-group placement.
