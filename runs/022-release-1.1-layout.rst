Run 022: release 1.1 layout, from 59,646 to 51,926 placed cells
================================================================

Release 1.0 placed 59,646 standard cells (run 015): 37,497 out of synthesis,
13,634 placement repair, 1,831 clock cells and 6,544 hold buffers, of which
4,420 stood at the SRAM inputs. Each change below was laid out to the final
database with the flow at the commit named, and counted with
``make cell-origins``. The flow's timing figures are its own, on parasitics
extracted as sign-off extracts them. Runs were made in a separate work tree
of the repository, one at a time, with eight or six threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Placed cells
     - Hold buffers
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - release 1.0 (run 016, sign-off r8)
     - 59,646
     - 6,544
     - 0.943
     - 0.079
   * - A: hold latches, one shared BIST latch set (772dbb2 without the
       duty-cycle uncertainty)
     - 55,449
     - 2,241
     - 0.867
     - 0.083
   * - B: as A with BIST latches per macro pair (five sets), duty-cycle
       uncertainty in
     - 56,976
     - 2,731
     - 0.838
     - 0.091
   * - C: as B with BIST latches per macro row (three sets)
     - 57,548
     - 2,559
     - 0.671
     - 0.091
   * - D: A with the duty-cycle uncertainty, clock gates (4d32475), shared
       ties and the scan-enable tree (run 019)
     - 53,382
     - 2,864
     - 0.869
     - 0.072
   * - E: D with a hold margin of 0.05 ns after the tree and global route
     - 53,730
     - 3,586
     - 0.848
     - 0.074
   * - F: D with the scan chains regrouped by clock leaf (cdea734)
     - 51,926
     - 1,530
     - 0.869
     - 0.075

Hold latches (A). No hold buffer is left at a macro pin, against 4,420. The
1,442 BIST registers of the wrappers are gone, and 1,051 latches and 141
shared stage registers came in. The hold buffers left are on register data
(905 to 1,143 across the steps, of which 339 in A stood at latch D pins,
where the latch's clock comes after its register's) and on SCD pins.

BIST latch placement (B, C). With one latch set for all macros, the path
from a latch to the farthest macro had 1.120 ns of setup slack at slow
without the duty-cycle term, about 4 ns of it wire and repeaters. Latches
for each pair or row of macros shorten those paths but need a net of their
own to each group, and took 1,500 to 2,100 more cells, mostly repeaters
(SRAM pin class 257 in A against 2,049 and 2,773). The shared set was kept.
In F the shared path is the worst of the block in the flow (0.869 ns, with
0.931 ns of uncertainty from the falling to the rising edge)::

  Startpoint: u_bist_hold.g_bit[26].u_latch
  Endpoint: u_jtb_q3.u_sram (rising edge-triggered flip-flop clocked by clk)
    -0.931   12.365   inter-clock uncertainty
              0.869   slack (MET)

Hold margin (E). The margin of 0.1 ns after the tree and global route was
kept at first for the SRAM inputs, which no longer need it. At 0.05 ns the
routed layout fell further below it, and the ECO round added 2,133 hold
buffers against 1,330, so the 0.1 ns margin stays.

Scan regroup (F). In D, 5,238 of 8,602 scan hops crossed between clock
leaves, and 1,211 of them took 1,681 hold buffers; hops inside a leaf took
one. Regrouping each chain's ``clk`` part by leaf after the tree is built
took the crossings from 5,001 to 1,279 and the SCD hold buffers from 1,614
to 388.

Breakdown of F
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Release 1.0
   * - synthesized (24,156 logic, 9,661 registers and latches, 1,339 ties)
     - 35,156
     - 37,497
   * - placement repair
     - 10,951
     - 13,634
   * - setup repair at the tree stage
     - 1,005
     - 137
   * - clock (1,775 tree buffers, 140 gates, 10 macro taps, 8 lockups, 1 stage)
     - 1,934
     - 1,831
   * - scan-enable tree
     - 1,338
     - in placement repair
   * - hold (1,067 register data, 388 scan data, 75 output ports)
     - 1,530
     - 6,544
   * - antenna diodes
     - 12
     - 3
   * - total
     - 51,926
     - 59,646

Layout F is not the released one: its clock tree missed the own skew and
clock-net checks, and run 023 changed the tree (52,524 placed cells).

Sign-off timing of F (``signoff run --only timing,electrical`` on the work
tree's layout, final.def md5 30ea3c38...): setup +0.908 ns at slow in
``func``, +1.288 ns in ``func_unaged``, hold +0.105 ns at fast, shift setup
+18.25 ns, clock skew 0.497 ns, every item of slack, electrical, corners,
parasitics and sdc passed. The whole sign-off of the release layout is in
the release 1.1 record.

Not checked here
----------------

* The counts of one step against another include the placer's own
  variation, which showed as about 500 cells between runs of one flow with
  small changes. Only the steps A, D and F were taken further.
* The split of the placement's buffers by reason rests on run 015's rule.
* Steps B and C were judged at the final database of the flow only; no
  sign-off was run on them.
