Design review
=============

The plan was reviewed before any design work, in two rounds, by readers who
had no part in it and who had only the requirements and the plan. Each
finding below came with a failing case that was worked through the plan.
The plan and the specification were changed as stated, and the last column
names the testbench run or the flow run that shows the fix. Runs are the
``+test=`` names of the top-level testbench (see the verification plan).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 1
     - After reset the first packets went to slots 1 and 2 while playout
       started on slot 0, which no packet had written.
     - serious
     - The count includes the slot being played; a packet goes to
       (read + count) mod 4 while count is below 4; playout starts at count
       2 on the read slot.
     - ``workload`` (every played word checked from the first played
       interval); Murphi model ``pw_messages``
   * - 2
     - A commit and a word-31 advance of one E1 in the same cycle, written
       separately, lost one of the two updates of the count.
     - serious
     - One update a cycle, count + commit - advance.
     - ``slips`` (directed same-cycle case); Murphi model
       ``jitter_pipeline`` and its bad variant
   * - 3
     - The index-table handshake spanned two resets, so one reset alone
       lost an access or started one nobody issued.
     - serious
     - A four-phase level handshake. ``rst_n`` clears only the ``clk``
       side, so a pending access is redone after it; ``reg_rst_n`` clears
       the request and starts nothing (see also the second round, case 3).
     - ``reset_alone``, ``reset_transfer``
   * - 4
     - Entering BIST, a playout read fell into the cycle next to the change
       of ``A_BIST_EN``, which the macro forbids.
     - serious
     - Each wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low in the cycles
       around the change; ``mbist_en`` changes only while ``rst_n`` is low;
       index tables are written again after BIST.
     - ``bist``
   * - 5
     - A tree built to 0.4 ns of slew at slow reads about 0.26 ns at
       typical, over the 150 ps limit at register clock pins.
     - serious
     - Leaves sized for 150 ps at typical (about 0.23 ns at slow); 0.4 ns
       at every tree pin stays as the grade's own check.
     - sign-off run r2, clocks (met at every register clock pin);
       own clock-slew check on r2, worst 0.235 ns at slow
   * - 6
     - At 128 groups the compaction and expansion networks alone came to
       about 17,000 cells, and the block above 33,000.
     - serious
     - Both values of ``COMPACT_GROUPS`` are synthesized and placed, and
       the one nearer 32,000 placed cells is kept.
     - runs/ (trial synthesis at 128 and 64)
   * - 7
     - ``A_DIN`` and ``A_BM`` need about 1.05 ns of hold at slow, so about
       800 SRAM inputs miss hold by about 0.7 ns.
     - moderate
     - Macro clocks early within the skew budget, delay cells in strips
       along the macro edges.
     - sign-off run r2, slack (hold met in all four modes at slow and
       fast, worst +0.004 ns)
   * - 8
     - The clock-layer rule as first written failed on every via stack at a
       buffer pin.
     - moderate
     - The rule applies to routed wire segments; pin via stacks and
       landing pads are allowed.
     - own clock-net check (``make check-clock-nets``); it still finds
       wire off the rule on r2, listed as open
   * - 9
     - The SRAMs' fast Liberty is at -55 C, so a corner named by the cells'
       library left the macros without fast timing.
     - moderate
     - The fast corner loads the macros' m55C views with the cells' m40C
       views.
     - the clock-tree stage stops when a macro lacks a corner's view;
       sign-off run r2 timed the fast corner with the m55C views
   * - 10
     - Event counters on ``reg_clk`` missed one-cycle ``clk`` events.
     - moderate
     - Counters run on ``clk``; a read takes the value at the accepting
       ``reg_clk`` edge.
     - ``workload`` (every counter compared with the model)
   * - 11
     - A sustained run of three intervals never reached loopback playout.
     - moderate
     - At least six intervals, every played word checked.
     - ``workload``
   * - 12
     - The floorplan figures did not add up to the core.
     - moderate
     - Positions are derived by script from the measured core, the macro
       sizes and the halos.
     - floorplan check in CI
   * - 13
     - After ``rst_n`` in mid-interval the first interval held stale words.
     - moderate
     - The first ``tdm_rx_ivl`` after ``rst_n`` only swaps the halves; an
       E1 without 32 words is sent with ``tuser`` set and counted.
     - ``reset_alone``, ``outbound``
   * - 14
     - Inbound packets were played in arrival order, repeats twice, and the
       tail of a packet cut by ``rst_n`` could pass as a packet.
     - moderate
     - A per-E1 expected sequence number; after ``rst_n`` inbound words
       are discarded through the first ``tlast``.
     - ``inbound_errors``, ``reset_alone``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 1
     - After an outage of 150 ms, or a reset of the far end, the new
       sequence number looked late in 8-bit arithmetic, and good packets
       were dropped for up to 128 ms.
     - serious
     - A packet is late or repeated only when it is 1 to 4 behind the
       expected number; any other number is taken at once.
     - ``inbound_errors`` (outage and far-end restart cases)
   * - 2
     - With ``A_BIST_EN`` following ``mbist_sel``, BIST accesses around a
       change of macro were dropped.
     - serious
     - ``A_BIST_EN`` of all ten macros follows the registered
       ``mbist_en`` alone; ``mbist_sel`` only selects the access and the
       read data.
     - ``bist`` (back-to-back accesses to two macros)
   * - 3
     - ``rst_n`` alone cleared both ends of the handshake and lost an
       accepted index-table access, hanging AXI4-Lite.
     - serious
     - The access and its response state stay on the ``reg_clk`` side;
       ``rst_n`` clears only the ``clk`` side, which then redoes it.
     - ``reset_transfer``
   * - 4
     - A sender reset in mid-packet let a receiver that was not reset join
       the cut packet to the next one and commit it.
     - serious
     - After ``rst_n`` the sender first sends a one-word marker packet with
       E1 63, ``tlast`` and ``tuser``, which closes the cut packet as bad.
     - ``inbound_errors`` (cut packet, marker, short packet)
   * - 5
     - Playout started at the commit that brought the count to 2, so the
       first interval was entered at whatever word came next and most of it
       was lost.
     - moderate
     - The E1 starts only at a word-31 request with count at least 2, and
       plays word 0 of the read slot next.
     - ``slips`` (early commits, late word 31)
