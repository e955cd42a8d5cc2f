Design review
=============

The plan was reviewed before any design work, in two rounds, by readers who
had no part in it and who had only the requirements and the plan. The
architecture changes of release 1.1 were reviewed in the same way before
their RTL, each by a reader who had the specification and the changed
sections only. Each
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

Release 1.1, hold latches and the BIST stage
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 1
     - About 1,570 paths now launch at the falling edge of ``clk``. With a
       45/55 clock the farthest shared BIST path keeps about 0.6 ns, and
       timing at an exact 50% would not show a real duty-cycle error.
     - serious
     - The interface document states 45% to 55% at the pin, and the
       constraints add 5% of the period to the setup uncertainty from the
       falling to the rising edge of ``clk``.
     - sign-off timing of the release 1.1 layout (run 022), with the latch
       paths listed
   * - 2
     - The shared BIST budget counted the whole half period as wire,
       where the latch delay, the pin's setup, the skew and the duty cycle
       leave about 2.9 ns.
     - minor
     - The clock tree document gives the real budget. Latches at each
       macro pair and at each macro row were laid out and cost about 1,500
       more cells, so the shared set was kept.
     - run 022 (three placements), sign-off setup at slow
   * - 3
     - The text read as if a period and a half were available from
       register to pin, and placed each latch beside its register.
     - minor
     - The clock tree document now says that the path has one period and
       that the flow places the latches freely.
     - document
   * - 4
     - ``A_BIST_EN`` has no timing arc in the macros' Liberty, so its path
       is untimed.
     - minor
     - A data check against ``A_CLK`` was tried, and synthesis paired it
       with the wrong edge. The path stays untimed, as in release 1.0, and
       the wrappers' guard keeps every access off the cycles either side of
       a change. Listed as open.
     - not shown
   * - 5
     - A hold latch behind a clock gate would be open while the gate is
       off and pass the register's new value at the sampling edge.
     - minor
     - Every hold latch takes ``clk`` itself in the RTL, and the clock gates
       of release 1.1 leave the SRAM wrappers, ``scc_mbist`` and the top's
       BIST latches out. No netlist check traces the latches' clock.
     - RTL only, listed as open
   * - 6
     - The budgets section still said that delay cells meet the input hold.
     - minor
     - Rewritten for the latches.
     - document
   * - 7
     - The claim that the pins keep their values needed its source: a
       wrapper select register fed from the shared stage would come a
       cycle late.
     - note
     - The specification names the source of each wrapper BIST register.
       An equivalence proof from the release 1.0 RTL to the new netlist was
       tried and failed on the macro pins, since the checker compares them
       per cycle and the latch moves each change into the low phase.
     - ``bist``, all twelve runs on the RTL and in sign-off's gate-level
       runs
   * - 8
     - If the analysis carried a minimum arrival through a closed latch,
       hold repair would fill the strips again without a message.
     - note
     - None needed.
     - run 022: no hold buffer at a macro pin
   * - 9
     - In shift the macros see random ``A_MEN``, ``A_WEN`` and
       ``A_BIST_EN``, as in release 1.0.
     - note
     - None, not new.
     - not shown
   * - 10
     - A falling-edge flip-flop in place of the latch would never
       simulate transparency, and a zero-delay netlist run could race.
     - note
     - The RTL instantiates the kit's latch cell. The netlists are
       simulated by sign-off's gate-level runs.
     - sign-off gatesim
   * - 11
     - The early macro clocks now cost the latch paths, and the clock
       figures of run 013 no longer apply.
     - note
     - The macro clocks stay about 0.25 ns early for the read path. The
       clock figures are those of the release 1.1 run.
     - own clock-tree check on the release 1.1 layout

Release 1.1, clock gates
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 1
     - An enable that missed a term of the load condition (a start of
       playout without a commit, a disable in mid-traffic) would freeze a
       register, and the workload does not reach the rare terms.
     - serious
     - The equivalence checker proves the gated netlist equal to the RTL
       without the gates, with ``scan_en`` held at 0 and registers matched
       freely, so every output and macro pin is covered in every cycle.
     - run 021 (equivalent); all twelve bench runs
   * - 2
     - The specification listed the word counts among tables that load
       only at a commit or an interval end.
     - minor
     - Corrected: they load with each received word of their group.
     - document
   * - 3
     - The superset argument was worded backwards.
     - minor
     - The clock tree document states both conditions.
     - run 021
   * - 4
     - The event counters and ``idx_rdata`` are read on ``reg_clk``, so
       their gated branches sit on a crossing.
     - minor
     - Kept gated. Sign-off times the crossings in every mode and corner.
     - sign-off timing of run 022
   * - 5
     - ``rst`` reaches about 85 gate enables through its buffer tree, with
       less time than at the registers.
     - minor
     - Named in the clock tree document.
     - sign-off setup at slow (run 022)
   * - 6
     - The rule that ``rst`` is in every enable also read as covering the
       47 gates of release 1.0.
     - minor
     - The sentence is limited to the release 1.1 groups.
     - document
   * - 7
     - Hold at a gate's enable at the fast corner was not budgeted.
     - note
     - Hold repair pads it.
     - sign-off hold at fast (run 022)
   * - 8
     - A gated branch is one gate deeper and scales differently across
       corners, inside a skew budget that already holds the early macros.
     - note
     - The tree builder balances the branches; the own skew check judges
       every ``clk`` sink with the macros.
     - own clock-tree check of run 022
   * - 9
     - ``scan_en`` is held in every mode, so its timing at the gates is
       never checked.
     - note
     - The interface document asks for ``scan_en`` to settle while ``clk``
       is low before the capture and first shift edges.
     - not shown

