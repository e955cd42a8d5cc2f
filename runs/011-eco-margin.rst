ECO margin on the flow's own extraction
=======================================

The final layout of run 009 met the slew limit only after an ECO round on
the parasitics of a sign-off run. A rebuild from a clean checkout has no
such parasitics, and its ECO round works on the flow's own nominal
extraction, where a 10% slew margin left two pins over 1 ns at sign-off
(run 009). Sign-off notes why:

.. code-block:: text

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

At flow commit aa166ce the round keeps 15% of each slew limit in hand when
it works on its own extraction, and none when it reads sign-off's. The
netlist of run 009 was taken again from floorplan to GDS in a separate
folder (``make final OUT=build/flow_next``), and sign-off read that layout
(``--only electrical,slack``).

.. code-block:: text

   eco: parasitics from the flow's own extraction
   eco: 0 setup, 0 hold, 2 slew, 0 load and 0 fanout misses, 0 pins named
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0039] Resized 9 instances.
   eco: 0 cells removed, 21 nets routed again

   FAIL  electrical   37 of 38 items passed, 241 s
           fail pending/*: nothing fails under the pending row cording_scc:electrical: remove the row
   FAIL  slack        60 of 61 items passed, 242 s
           fail pending/*: nothing fails under the pending row cording_scc:slack: remove the row
   figures: period_ns=11.625 setup_slack_ns=1.1157 hold_slack_ns=0.038065

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO round at 10% (run 009, before its sign-off round)
     - ECO round at 15%
   * - Drivers resized by the round
     - 2
     - 9
   * - Pins over 1 ns slew at sign-off
     - 2 (1.015 ns)
     - 0
   * - Setup slack, slow (ns)
     - 1.116
     - 1.116
   * - Hold slack, slow and fast (ns)
     - 0.152, 0.038
     - 0.152, 0.038

The router's rule check found no violation after the round. Every
electrical and timing item passes; the two groups fail only on their
pending rows. The worst setup path is the 2048x64 read into
``u_jtb_q0.rdata[17]``, and the worst hold path the write data from
``u_jtb_q0.mem_wdata[3]`` into its macro at the fast corner.

Not run on this layout: the other sign-off groups, which were run on the
layout of run 009.
