Design review
=============

The plan was reviewed before any design work, in two rounds, by readers who
had no part in it and who had only the requirements and the plan. The
architecture changes of release 1.1 were reviewed in the same way before
their RTL, each by a reader who had the specification and the changed
sections only, and so was the counter-write change of release 1.2. Each
finding below came with a failing case that was worked through the plan.
For releases 1.0 and 1.1 the plan and the specification were changed as
stated, and the last column names the testbench run or the flow run that
shows the fix. For release 1.2 the fixes are proposals and the last column
names bench cases still to be written. Runs are the ``+test=`` names of the
top-level testbench (see the verification plan).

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


Release 1.2, counter writes
---------------------------

The specification change of release 1.2, which makes the eight event
counters writable under ``wstrb`` and sets ``ID`` to 0x5CC0_0102, was
reviewed before its RTL by a reader who had no part in it. The reader had
the changed sections of the interface document (Clocks, Resets,
Configuration port, Registers and Counter writes), the specification's
paragraph on the counters with its sections Clocking, Scan and Modes, the
release 1.1 RTL of the registers, counters, resets and clock gates, and the
constraints. The cases were worked edge by edge through the interface text
and through the plan's ``write_seen`` register. Nothing was simulated or
synthesized. The interface and the specification have not yet been
changed, and none of the bench cases below has been written or run.
Sign-off allows twelve runs and the bench already has twelve, so these
cases must join existing runs as comma lists.

The following were worked through and found sound. ``write_seen`` finds the
write's edge without knowing the ``reg_clk`` phase, because the acceptance
state starts at a ``reg_clk`` edge and is seen by exactly two ``clk``
edges, so the write loads once. Two writes are at least two ``reg_clk``
cycles apart (response, then idle), so ``write_seen`` is low again before
the next one. This depends on the ratio of two that the interface requires.
With equal clocks no write would load, and at a ratio of four a write would
load three times. An event at the write's edge, at the middle edge or at
the edge before, a ``LOST`` step of up to 255 at the write's edge and across
the wrap, and partial strobes with a carry into kept bytes all follow from
one rule (bytes replaced, then the step added modulo 2^32). A write to one
counter while another counts leaves the other alone. ``reg_rst`` changes
only at ``reg_clk`` edges, so both ``clk`` edges of the acceptance state see
the value that ``scc_regs`` sees at the accepting edge, and a write
discarded there is discarded on both sides. Both resets together clear the
counters and drop the response. One transaction is taken at a time, so the
earliest read after a write is accepted three ``reg_clk`` edges after the
write's edge. ``write_seen`` needs no reset and is scanned like any other
``clk`` flip-flop. A random acceptance state after power-up or scan lasts
only until the first ``reg_clk`` edge, and the resets that must follow
clear whatever it loaded. The one-period constraint on the write path is
the right one, since the decode must reach ``write_seen`` by the middle
edge, and no multicycle path is taken that would need a proof. Its slack
at the slow aged corner was not judged, because the release 1.2 RTL has not
been synthesized. Apart from ``ID`` and the counters' access, the register
map, the ports and the packet format are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 1
     - The interface places each event at the ``clk`` edge at which it is
       counted, but never says which edge that is for an event seen at the
       ports. ``TX_PACKETS`` holds 5 and the last word of a packet is
       transferred at edge n. The release 1.1 event path counts it at edge
       n+2, so a write of 0 with all strobes whose edge is n+2 leaves 1,
       and one at n+4 leaves 0. A bench that takes the transfer as the
       event expects 0 in both. For the inbound counters, ``SLIP_REPEAT``
       and ``OVERRUN`` the bench has no port edge to count from at all.
     - serious
     - The interface gives for each counter the edge at which an event is
       counted, relative to the port edge that causes it (``TX_PACKETS``
       and ``SHORT`` at edge n+2 for a last word transferred at edge n),
       and the plan keeps that latency fixed. Where no port edge exists, a
       window of edges around the write is stated, inside which the event
       may land on either side.
     - ``+test=counter_write_event``: writes of 0 with all strobes to
       ``TX_PACKETS`` at each ``reg_clk`` edge from n-2 to n+6 around a
       packet's last word, and to ``LOST`` around a commit that adds 250,
       each read back against the stated edge
   * - 2
     - "The ``clk`` edge in its middle leaves the counter alone" reads as
       if that edge did not count. ``TX_PACKETS`` holds 0x0000_00FF, 0 is
       written with ``wstrb`` 0001, and an event is counted at the middle
       edge. The next two items of the list give 0x0000_0100, since the
       middle edge's carry into byte 1 is kept. An event held back to the
       write's edge gives 0x0000_0001, and one dropped gives 0x0000_0000.
     - minor
     - Say that the middle edge does not take the write and counts like
       every other edge.
     - ``+test=counter_write_partial``: the case above with the event at
       the edge before, at the middle edge and at the write's edge
   * - 3
     - The last item says that a read after the response returns the
       written value plus what was counted since. ``TX_PACKETS`` holds
       0x1234_5678 and 0 is written with ``wstrb`` 0001 and no event, so
       it holds 0x1234_5600, not 0. A write lost in ``rst_n`` still gets
       its response, and the item then promises the written value where
       the counter holds only what was counted since the reset.
     - minor
     - A read accepted after the response of a write that took effect
       returns the value the counter took at the write's edge plus the
       steps of the later edges. After a write lost in reset it returns
       what was counted since the reset.
     - ``+test=counter_write_partial`` (a read after every partial write),
       ``+test=counter_write_reset`` (a read after a write lost in
       ``rst_n``)
   * - 4
     - ``TX_PACKETS`` holds 7 and ``reg_rst_n`` alone is held low for 8
       ``reg_clk`` cycles. The counters are now read-write registers with
       reset value 0, the new text drops the "only" of "cleared by
       ``rst_n`` only", and the Resets table has ``reg_rst_n`` set every
       register to its reset value, so a bench may expect 0. The same table
       keeps the ``clk`` domain, and the plan leaves the counter at 7.
     - minor
     - Counter writes states that only ``rst_n`` clears the counters and
       that ``reg_rst_n`` leaves them as they are. The Resets table's
       ``reg_rst_n`` row names the configuration registers, as the
       integration notes do.
     - ``+test=reset_alone``: the counters preset to distinct values before
       ``reg_rst_n`` alone, and read unchanged after it
   * - 5
     - The plan does not say whether ``write_seen`` has a reset, nor that
       ``reg_rst`` blocks the load only. ``rst_n`` is last sampled low at
       edge m, so the counters count again from edge m+3. A write whose
       edge is m+3 has its middle edge at m+2, where ``rst`` is still
       high. With ``write_seen`` cleared by ``rst``, as ``event_step`` is,
       that write is lost, while the interface says it takes effect.
       Likewise "loads ... plus that edge's step, unless ``rst`` or
       ``reg_rst`` is high" can be built so that an event at the edge at
       which ``reg_rst`` discards a write is dropped with it.
     - minor
     - The plan states that ``write_seen`` has no reset (the load also
       needs the decoded write, which ``reg_rst`` clears), and that
       ``reg_rst`` blocks the load only, the step being added at every edge
       at which ``rst`` is low.
     - ``+test=counter_write_reset``: writes whose edge is m+1 (lost) and
       m+3 (taken) after ``rst_n``, and a write at the edge at which
       ``reg_rst_n`` takes effect with an event at that edge (write
       discarded, no response, event counted)
   * - 6
     - The reset window is given as ``rst_n`` low and the two cycles of its
       distribution, but the counters clear only from the second edge
       after ``rst_n`` is first sampled low (edge j). A read accepted at
       edge j+2 returns the count from before the reset, where the Resets
       section and the new item both say zero. A write whose edge is j or
       j+1 loads and is cleared at j+2, which the ports cannot see.
     - note
     - Give the window in edges. With ``rst_n`` first and last sampled low
       at edges j and m, the counters are cleared at edges j+2 to m+2, a
       write whose edge lies in that range is lost, and reads accepted at
       edges j+3 to m+3 return zero.
     - ``+test=reset_alone``: reads of a nonzero counter accepted at every
       ``reg_clk`` edge from j to m+4
   * - 7
     - Under the new fields releases 1.0 and 1.1 both read version 1.0, so
       ``ID`` numbers the register map rather than the release. "Reads
       0x5CC0_0102 from release 1.2 on" would have a release 1.3 read
       either 0x0102 or 0x0103.
     - note
     - Say that release 1.2 reads 0x5CC0_0102, that the version fields
       number the register map, and that a version of 1.2 or higher means
       the counters can be written.
     - ``+test=config``: ``ID`` read as 0x5CC0_0102 (the bench's expected
       value changes with the RTL)
   * - 8
     - Other documents still describe the release 1.1 counters. The clock
       tree document gives the counters' gate enable as ``rst`` or a step
       of the counter, and a gate built to it loses every write at an edge
       without an event (``TX_PACKETS`` holds 5, 0 is written with no
       event, and it stays 5). The gate equivalence proof of run 021 covers
       the old enables only. The verification document's limits say that
       the counters can be neither written nor preset, and the ``config``
       run writes ``TX_PACKETS`` as a read-only register.
     - note
     - Change these with the RTL, and run the gate equivalence proof again
       on the release 1.2 netlist.
     - ``+test=counter_write_idle``: a write with no event to each of the
       eight counters, read back; the equivalence check of the gated
       netlist

All eight findings were taken. The interface (Counter writes, Resets,
Registers) now names the write's edge, says that the middle edge counts
like any other (2), gives the read-back value (3), says that only
``rst_n`` clears the counters and has the ``reg_rst_n`` row of the Resets
table name the configuration registers (4), gives the reset window in
edges (6) and says that ``ID``'s version fields number the register map
(7). For finding 1 it fixes edge n+2 for ``TX_PACKETS`` and ``SHORT`` and,
for the counters whose event has no fixed port edge, says that a write
near such an event may find it on either side, and that the event is
still counted once. The specification states that ``write_seen`` has no
reset and that ``reg_rst`` blocks the load only (5). For finding 8 the
clock tree document's enable table now includes the write, and the
verification document and the ``config`` run change with the bench; the
equivalence of the gated netlist with the RTL is shown by sign-off's
``equiv`` and ``rtl`` checks on the release 1.2 layout. The bench cases
named in the last column are in the verification plan's release 1.2
section, with their results.

After the review, the layout of the change (release 1.2 run record of the
change) showed the address decode in front of every counter's add, and
the plan's single ``write_seen`` became eight ``write_armed`` registers,
one per counter, that take the decoded write at the middle edge and clear
themselves at the write's edge. The cases above were worked again against
it: the write still loads once, at the write's edge; the arming needs no
reset, for the reasons of finding 5; and ``reg_rst``, which changes only
at ``reg_clk`` edges, blocks the arming exactly when it would block the
load, never the step.


Release 1.3, rx_enable and RX_DROPS
-----------------------------------

The specification change of release 1.3 (commit af13add), which leaves out
of ``RX_DROPS`` the packets refused with ``CTRL.rx_enable`` clear, names
the header's sampling edge, says how a packet refused for several reasons
is counted and sets ``ID`` to 0x5CC0_0103, was reviewed before its RTL by
a reader who had no part in it. The reader had the changed interface
sections (Clocks, Resets, Inbound packets and its Checks, Configuration
port, Registers, Counter writes, Changes in mid-traffic), the
specification's Counters paragraph, the release 1.2 RTL of the rebuild,
registers, counters, resets and top level, and the planned change
(``ev_rx_drop`` takes ``drop_now & header_rx_enable``, ``BLOCK_ID``
becomes 0x5CC0_0103, both as metal and spare cells on the release 1.2
layout). Each case was worked edge by edge through the interface text and
the RTL. The cases put a ``CTRL`` write one edge before, at and after a
header's sampling edge, on an idle queue, behind a backlog and between
back-to-back packets, with and without a change of ``tx_enable``. They
also bring a refused packet against a write of ``RX_DROPS`` and both
resets against a packet in flight. A gate-level netlist of the release
1.2 RTL, left in the build folder by an earlier synthesis, was read for
finding 7. Nothing was simulated or synthesized. The interface has not
yet been changed for these findings, and none of the bench cases below
has been written or run. Sign-off allows twelve runs and the bench has
twelve, so the new cases must join an existing comma-list run.

The following were worked through and found sound. ``header_rx_enable``
loads under exactly the condition that moves the state machine from
``HEADER`` to ``CHECK``, so the check always judges the header just
taken. ``BITMAP_LOW`` and every later state are entered only through
``take_packet``, which needs ``refuse`` low and so ``header_rx_enable``
set, and the register holds until the next ``HEADER``. ``DROP`` and
``HEADER`` raise no drop. The gate therefore removes exactly the drops at
``CHECK`` of packets sampled with ``rx_enable`` clear, whatever else is
wrong with them, and leaves every other drop. ``slip_now`` already holds
``~refuse``, so a full buffer with ``rx_enable`` clear counts in no
``SLIP_DELETE``, in release 1.2 as in 1.3. The change gates the event
register only. ``drop_now`` still drives the state and ``unpack_cancel``,
so the queue, ``s_axis_tready``, the discard through ``tlast``, the
jitter allocation, ``RX_PACKETS``, ``LOST`` and the expected sequence
numbers do not change. ``header_rx_enable`` has no reset, but after
``rst`` the state is ``DROP`` and ``HEADER`` loads the register before
any check, so its power-up value never reaches the event. The event keeps
its register, so a counted drop still counts two edges after the check
decides it, and the either-side rule of Counter writes holds as before. A
packet refused with ``rx_enable`` clear gives no event, so a write of
``RX_DROPS`` near it takes exactly the written value. On an idle queue a
header transferred at edge t is in the pin register after t and leaves
the queue at t+1, and ``CTRL`` loads at the edge that accepts its write
(``WRITE_ACCEPT``), so a write accepted at t decides the packet and one at
t+1 does not, as the text says. A ``CTRL`` write that also changes
``tx_enable`` loads both bits at that edge under ``wstrb`` bit 0, and
``tx_enable`` is read at the next interval end only, so neither bit
affects the other. ``rst_n`` while a refused packet is in flight clears
``ev_rx_drop`` and ``event_step`` with the counters (edges j+2 to m+2),
and the rebuild then discards through the first ``tlast`` uncounted, as
before. A packet whose header was sampled before ``reg_rst_n`` cleared
``rx_enable`` keeps its ``header_rx_enable`` through its check and its
``tlast``, which the text's "from the next header sampling edge on"
allows, and a ``CTRL`` write at the edge at which the ``reg_clk`` reset
takes effect is discarded. The drop logic is the same in releases 1.0,
1.1 and 1.2, so "release 1.2 and earlier counted" holds. Apart from
``ID`` and the description of ``RX_DROPS``, the register map, the ports,
the packet format and the timing at the pins are unchanged, and ``ID``
reads as map 1.3 in both the register table and the paragraph after it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 1
     - An E1 at jitter count 4, with no playout of it (so no race with a
       word-31 request) and a known expected number e, receives with
       ``rx_enable`` set a header with sequence e and ``tuser`` set, then
       a one-word packet (``tlast`` on its header) with sequence e. The
       new Checks text counts both in ``RX_DROPS``, because ``tuser`` and
       ``tlast`` on the header are other reasons and ``SLIP_DELETE`` is
       kept for a full buffer with nothing else wrong. The RTL of every
       release masks the header's ``tlast`` and ``tuser`` with
       ``~alloc_full`` in ``drop_now`` and sets ``slip_now`` for
       ``~refuse & alloc_full``, so both count in ``SLIP_DELETE`` (+2) and
       ``RX_DROPS`` stays. A full-buffer packet whose count differs from
       its bitmap, or with ``tuser`` on a later word, is discarded at its
       header and counts in ``SLIP_DELETE`` too, which "nothing else
       refuses it" leaves open. The release 1.2 bench model agrees with the
       RTL, not with the text.
     - serious
     - The text follows the RTL, which must not change. With
       ``rx_enable`` set, an E1 of 63 or more or a late or repeated number
       counts in ``RX_DROPS``. Otherwise a full buffer counts in
       ``SLIP_DELETE``, whatever the header's ``tlast`` and ``tuser`` and
       the words after it. Otherwise ``tlast`` or ``tuser`` on the header
       counts in ``RX_DROPS``.
     - ``+test=refuse_two_reasons``: at a full E1 with ``rx_enable`` set, a
       header with ``tuser``, a one-word packet and a packet with count and
       bitmap apart (``SLIP_DELETE`` +3) and a late packet (``RX_DROPS``
       +1), then the same four with ``rx_enable`` clear (no counter moves)
   * - 2
     - The exact rule holds only for "the queue empty and the block waiting
       for a header", which the ports do not show. A one-word packet A is
       transferred at edge a and a header of E1 63, B, right behind it at
       t = a+1, with the queue empty before A. A leaves the queue at a+1
       and is checked at a+2 at the earliest, so B leaves it at a+3 = t+2,
       later if the packet before A is still writing its frame lines. A
       ``CTRL`` write clearing ``rx_enable`` accepted at t+1 then decides
       B, which counts nowhere, while a bench that saw no backlog at t
       expects ``RX_DROPS`` to count B. Behind a good packet the header
       also waits while the payload is unpacked, which every playout
       request holds up, so the wait has no bound at the ports. The listed
       causes (``tready`` low, the previous packet's check) miss that one,
       and "up to the edge at which the header leaves the queue" repeats
       the definition.
     - minor
     - State a window at the ports. A ``CTRL`` write accepted at or before
       the edge t at which the header is transferred decides the packet.
       One accepted at or after the edge before the transfer of the second
       word after the header (of whichever packet) decides only later
       headers, because ``tready`` admits that word only once the queue
       holds at most one word, so the header has left it. A write in
       between may decide either. The t+1 rule is kept only for a header
       transferred after a stated number of idle edges without a playout
       request, derived from the rebuild pipeline.
     - ``+test=rx_enable_edges``: headers of E1 63 on an idle queue at both
       ``reg_clk`` phases, with writes that clear and set ``rx_enable``
       accepted from t-2 to t+3, then the same behind a one-word packet and
       behind a fully active packet with playout requests running. Writes
       inside the window are accepted either way, and those outside it are
       checked against ``RX_DROPS``
   * - 3
     - ``rx_enable`` is set and ``reg_rst_n`` alone is first sampled low at
       the ``reg_clk`` edge at ``clk`` edge c. ``reg_rst`` rises at the
       next ``reg_clk`` edge and ``CTRL`` clears at the one after, edge
       c+4. A header of E1 63 sampled at c+2 or c+4 is judged with
       ``rx_enable`` set and counts in ``RX_DROPS``, and one sampled at c+5
       counts nowhere. The Resets text discards packets uncounted because
       ``CTRL`` "then" reads zero, which a bench takes from edge c, and it
       does not say that a packet sampled before the reset takes effect is
       counted as usual, even when its check or ``tlast`` comes after.
     - minor
     - Name the edge. ``CTRL`` clears at the edge at which the ``reg_clk``
       domain's reset takes effect (two ``reg_clk`` edges after
       ``reg_rst_n`` is first sampled low, as in Counter writes). A header
       sampled after that edge is discarded uncounted, and one sampled at
       or before it is judged and counted as usual.
     - ``+test=rx_enable_reset``: ``reg_rst_n`` alone with headers of E1 63
       sampled on an idle queue at c+2, c+4 and c+5, and a packet with
       ``tuser`` on its last word whose header was sampled before c+4
       (``RX_DROPS`` +1)
   * - 4
     - A packet of E1 5 with count 8 has its header sampled with
       ``rx_enable`` set, software clears ``rx_enable`` during its payload,
       and its last word carries ``tuser``. The RTL counts it in
       ``RX_DROPS`` while ``rx_enable`` is clear. The register table says
       "dropped as bad, late or repeated while ``rx_enable`` is set",
       which reads as the time of the drop, so software that clears
       ``rx_enable`` and then writes 0 to ``RX_DROPS`` later finds 1.
     - minor
     - The ``RX_DROPS`` row reads "inbound packets refused or found bad
       whose header was sampled with ``rx_enable`` set (see Checks)", and
       the ``SLIP_DELETE`` row refers to Checks as well. Checks says that
       the packet whose header was sampled before a write that clears
       ``rx_enable`` can still count in ``RX_DROPS``, ``RX_PACKETS`` and
       ``LOST`` after the write.
     - ``+test=rx_enable_in_flight``: ``rx_enable`` cleared during a packet
       with ``tuser`` on its last word (``RX_DROPS`` +1) and during a good
       packet (``RX_PACKETS`` +1), with ``RX_DROPS`` written to 0 after
       each ``CTRL`` write and read after the ``tlast``
   * - 5
     - ``RX_DROPS`` holds 0x0000_00FF. A header of E1 63 lies in the window
       of finding 2 for a write that clears ``rx_enable``, and ``RX_DROPS``
       is written with 0x00 under ``wstrb`` 0001 near the drop's counting
       edge. Counter writes allows the event counted before the write
       (0x0000_0100, the carry kept) or after it (0x0000_0001). A packet
       judged with ``rx_enable`` clear gives no event and 0x0000_0000, a
       third value that the rule does not name.
     - note
     - Counter writes names a third outcome, the written value with no
       event, for an event that may not come at all (a header inside the
       ``rx_enable`` window). "A drop" among the decided events becomes "a
       counted drop".
     - ``+test=rx_drops_write``: the case above with each of the three
       values accepted, and ``RX_DROPS`` written at every ``reg_clk`` edge
       around a packet refused with ``rx_enable`` clear, read back as the
       written value exactly
   * - 6
     - Other documents and the bench still describe release 1.2. The
       integration notes give ``ID`` 0x5CC0_0102, tell the releases apart
       by 0x0102 alone and, in their reset table, discard packets "from the
       next header on" without saying that they are not counted. The
       specification cites a section Release 1.3 of the release document,
       which does not exist yet, and the README gives 0x5CC0_0102. The
       verification document expects 0x5CC0_0102 and counts a header that
       fails several checks by the first of them, ``rx_enable`` included.
       The bench model counts ``rx_enable`` refusals in ``RX_DROPS``, takes
       the new ``rx_enable`` at the write's response and judges it at the
       header's transfer, not at its sampling edge, and the bench expects
       0x5CC0_0102. The unit benches of the registers and the top level
       still expect 0x5CC0_0100 from release 1.0 (they are in no make
       target).
     - note
     - Change these with the RTL. The integration notes say that 0x0103 or
       higher means ``RX_DROPS`` leaves out ``rx_enable`` refusals, the
       release document has its Release 1.3 section before the
       specification cites it, the model counts nothing for an
       ``rx_enable`` refusal and accepts either outcome inside the window
       of finding 2, and the unit benches are brought to the current map.
     - ``+test=config`` (``ID`` read as 0x5CC0_0103),
       ``+test=inbound_errors`` (its packet with ``rx_enable`` clear
       leaves ``RX_DROPS`` alone), and a reading of the documents
   * - 7
     - In the netlist that was read, bit 0 of the read multiplexer in front
       of ``s_axil_rdata[0]`` has no term for ``ID``, because a constant
       zero folds away, so 0x0103 is not a tie change but a new decode of
       address 0x0004 into that bit, all in spare cells. The drop gate is
       small by comparison. ``ev_rx_drop``'s D input already holds
       ``drop_now`` with ``rst`` folded in, and ``header_rx_enable`` is a
       flip-flop with two loads, so one AND cell in front of
       ``ev_rx_drop`` gives the planned RTL.
     - note
     - Plan the spare cells for the decode, reusing the read multiplexer's
       address decode where it exists, time the ``reg_clk`` read path
       again, and prove the changed netlist equal to the release 1.3 RTL
       before sign-off.
     - the equivalence check of the changed netlist against the release
       1.3 RTL; ``+test=config`` (``ID``)

All seven findings were taken before the RTL was written. The interface's
Checks now give the window at the ports of finding 2 (a write accepted up
to the header's transfer edge t decides the packet, one accepted at u-1 or
later decides only later headers, either in between) and keep the exact
t+1 edge for a header after 64 idle edges without a playout request. They
list the reasons in the order in which the RTL counts them (finding 1),
and say that a packet sampled with ``rx_enable`` set is counted as usual
after a later ``CTRL`` write (finding 4). The Resets section names the
edge at which ``CTRL`` clears (finding 3), the ``RX_DROPS`` row reads as
finding 4 proposes, and Counter writes names the third outcome of
finding 5. The other documents, the model and the bench are brought to
map 1.3 with the RTL (finding 6); the unit benches in tests/unit, which no
make target runs, are left at map 1.0 and listed as not run. For finding
7 the layout netlist of release 1.2 already holds the decode of register
index 1 as one net, so the ``ID`` bit takes one spare multiplexer, as the
drop gate does (release 1.3 run record). The bench cases named in the
table are written under those names, and the verification document gives
their results.

Compact derivative C1.0
-----------------------

The derivative's floorplan plan (floorplan document, section Compact
derivative C1.0) was read before the first placement by a reader who had
no part in it, hunting failures between its parts. The reader had the plan,
the settings and the floorplan, pin, grid, placement and clock-tree
scripts as they stood, the RTL of the playout, BIST and reset units, the
macro, cell and technology LEFs, and the floorplan database after the
grid; rows, pins, macros and grid shapes were taken from it, and release
1.3's placement was read for comparison. Nothing was placed, routed or
timed for the review, so every timing and congestion figure in it was an
estimate from geometry. Found sound: the playout path (the last cycle's
wire from ``u_jtb_q2``'s farthest ``A_DOUT`` to the ``tdm_pl_data``
registers about 2,460 um, against 3,480 um in release 1.3), the pin plan
(346 north pins in x 2,423.5 to 2,769.1 um of a channel that ends at
2,869.9 um), the macro grid's VDD strap on every pin edge, the feed points
(every TopMetal2 row of the chip falls on the straps) and the band area
against release 1.3's placement.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 1
     - The clock-tree stage put a diode on every input net before the tree
       was built, ``clk`` and ``reg_clk`` included. The root search then
       finds two input pins on the port net and stops, and the tree
       builder may take the diode for a sink.
     - serious
     - The input diodes are placed after the tree, its roots and the
       ``reg_clk`` balance stages.
     - Run 032: both roots placed, 398 input diodes, the clock-net check
       passing on the final layout (671 nets, r25's layout).
   * - 2
     - The east strip was the only north-south passage between the bands
       west of x 2,383 um (Metal5 runs east-west over the macros), with
       about 1,200 vertical tracks beside the middle row for 600 to 1,100
       wires between the bands on top of the strip's own logic.
     - serious
     - Channels of 140 um between the middle row's columns, kept free of
       cells.
     - Run 031: overflow 12,383 tracks and setup -2.97 ns after global
       route without channels, 836 and +0.47 ns with them.
   * - 3
     - Placement and tree estimates use straight Steiner lengths, while a
       net between the bands routes round the middle row (the reset
       register's fan-out, the BIST stage, macro clock taps).
     - minor
     - The channels of finding 2 shorten the detours; the repairs after
       global route and the ECO round on extracted parasitics time the
       real routes.
     - Run 032 and r25: no setup or hold miss in sign-off on the final
       layout (setup +0.550 ns, hold +0.035 ns).
   * - 4
     - The gaps between the middle row's columns come out at 9.92 um
       after snapping, about 20 tracks a layer, and would overflow first.
     - minor
     - Replaced by the channels of finding 2; the document gives 9.92 um
       for the other rows.
     - Run 031, arrangement A's hot gcell in that gap.
   * - 5
     - The halos of ``u_jtb_q3`` and ``u_ivb_q3`` clip the rows under the
       ends of ``u_idx_near``'s pin edge, so its outermost capture
       registers sit 10 to 30 um from their pins.
     - note
     - None; the 512x64 read has room.
     - r25: no setup miss anywhere; the worst path, +0.550 ns, is
       ``u_jtb_q3``'s read.
   * - 6
     - The plan gave Metal5 over the macros as 5 % taken by the grid; it
       is a VDD and a VSS strap in every 40 um, 10 % of the metal and about
       13 % of the tracks. The row width quoted 10.08 um gaps, which are
       9.92 um once snapped.
     - note
     - Figures corrected in the floorplan document.
     - The floorplan document, section Compact derivative C1.0.
   * - 7
     - The BIST read path from ``u_jtb_q0``'s capture registers to the
       ``mbist_rdata`` register at the north pins is about 4,100 um,
       against 3,070 um in release 1.3.
     - note
     - None unless timing shows it.
     - r25: every setup path has at least +0.550 ns, the BIST read
       paths included.
   * - 8
     - The clock roots sit in the north-east, 3,930 um from the farthest
       sink against 3,120 um in release 1.3, so more of the tree is
       unshared.
     - note
     - None; watched.
     - Run 032: the advance of the macro clocks had to go; core skew
       0.401 ns and insertion delay 2.83 to 3.23 ns at slow on r25's
       parasitics.
   * - 9
     - Chains stitched by location cross a macro row once per slice, links
       of 1.5 to 5 mm.
     - note
     - None at 20 MHz shift.
     - Sign-off's shift modes.
   * - 10
     - 233 north input diodes of 1.44 um crowd the top row of a 446 um
       channel, and the ``clk`` and ``reg_clk`` diodes are asked for at
       overlapping places.
     - note
     - None; legalisation places them.
     - Run 032: 398 diodes placed, the floorplan check's halo item
       passing.

The plan of the derivative had also been read for the requirements and
the release as a whole. Those findings and what shows each:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Finding
     - Fix
     - Shown by
   * - The requirements' outline (1.7:1 at about 50 %) cannot hold in the
       slot: a 1.7:1 die 2,880 um wide is 1,694 um tall and 86 % full.
     - The derivative's outline is derived from the slot (largest die of
       whole sites and rows, release 1.3's margins); its floorplan stage
       and check bound utilization (60 % to 68 % at the start, 62 % to
       72 % placed) and the slot, with no aspect bound.
     - Run 032: floorplan check on the final layout (slot, die,
       utilization).
   * - Release 1.3 must stay buildable, while the head's settings, checks
       and grade serve the derivative.
     - Release 1.3 is built by ``make signoff`` at its release commit
       2efab96; the head no longer carries release 1.3's metal-change
       stages or its sign-off configuration.
     - Run 030 (r23, ``make signoff`` on a fresh clone of 2efab96).
   * - The derivative needs faults of its own, read from its own build
       and sign-off folders.
     - ``signoff/cording_scc_compact.faults.toml``, whose faults damage
       the derivative's layout and read its sign-off run.
     - The derivative's sign-off run, check ``faults`` (run 033).
   * - Macro orientation: turned by 90 degrees, a macro's Metal4 supply
       pins run along Metal5, so the grid's straps would cut every signal
       track over it, and its Metal2 pins would face east or west under
       the whole-macro Metal3 obstruction.
     - Only R0 and MX are used, and the floorplan check holds each macro
       to its planned orientation and its pin edge to a band.
     - Run 032: floorplan check items ``orient`` and ``pin edges``.
   * - The first record: ``runs/signoff.csv`` holds release 1.3's figures
       only, so the derivative's record check has nothing to compare.
     - A ``--record`` run on the derivative's layout renews the file
       before the release commit.
     - Run 033.

Release 1.4
-----------

The plan of release 1.4 (floorplan document, section Release 1.4) was read
before the first placement by a reader who had no part in it, hunting
failures between its parts. The reader had the plan, the per-block flow as
it stood (settings, floorplan, pin, grid, placement, tree, routing, ECO
and finish scripts), the Makefile with the start rule, the checks, the
sign-off configurations, release 1.3's commit and release 1.1's flow, and
wrote the pin stage's database as DEF to compare it with release 1.3's
``final.def``. Nothing was placed, routed or timed for the review. Found
sound: all 652 signal pins, the die and the ten macro positions equal to
release 1.3's, the west and east groups at least 166 um from any halo, the
north group 47.7 um from ``u_ivb_q1``'s halo and 161 um from
``u_ivb_q2``'s, and the feed points equal to release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 1
     - The macros clocked 0.3 ns ahead of their capture registers could
       take core skew past its 0.6 ns limit on the 3.8 mm tree, as the
       advance did on the derivative (0.66 ns), while the tree stage's
       estimate puts the registers within 0.1 ns of each other and
       nothing in the flow judges the routed skew.
     - serious
     - Both advances were built from one placement and judged on
       sign-off's extraction. The first chip keeps 0.3 ns, the derivative
       none, each in its block's settings.
     - Run 034: 0.3 ns gives setup +0.886 ns and core skew 0.516 ns, 0.0 ns
       gives setup +0.204 ns.
   * - 2
     - The chip was built to ``reg_clk`` within 0.23 ns of ``clk``, but
       sign-off takes the pins as aligned and no check bounds the window,
       so the new tree could shrink it unseen.
     - serious
     - From the tree on, the flow repairs hold across the two clocks to
       the window plus the constraints' 0.05 ns. The own check
       ``check-clock-window`` reads the worst cross-clock hold at each
       corner on sign-off's parasitics and fails under the window at
       fast; its damaged cases (a window over the slack, no fast
       parasitics, no crossing path) fail.
     - Run 034: 0.469 and 0.439 ns at fast on L1 (release 1.3: 0.234 and
       0.235 ns); run 035: the check on the release layout.
   * - 3
     - The flow selftest's slot cases would stop the first chip's
       floorplan stage on its aspect rather than on the slot, so the
       selftest would fail in CI on the first chip's block.
     - serious
     - The case list names its block on each line; the first chip has an
       outline off 1.7:1 and a die too small for its starting
       utilization, the derivative its two slot cases.
     - ``make flow-selftest`` for both blocks, eight cases each, every one
       stopping on its message.
   * - 4
     - CI placed one block only, so the derivative's floorplan would go
       unchecked although it shares the row alignment and north channel
       code.
     - minor
     - CI also places the derivative and runs its floorplan check.
     - CI at 926bd70 and later.
   * - 5
     - Pins and outline were compared with release 1.3's only at
       sign-off, and the feed-point check ran in ``make signoff`` but not
       ahead of a ``--release`` run.
     - minor
     - ``check-pins`` compares DIEAREA and the whole PINS section with a
       fixture generated from release 1.3's ``final.def``, in CI on the
       placed DEF and in ``make final`` on the final one; ``make final``
       runs the feed-point check too.
     - Run 034 (pins and feed points passing on L2); the check's damaged
       copies (a moved pin, two pins swapped, a strap removed, a wider
       die) fail.
   * - 6
     - The start rule needs the repository's history and leaves three
       layouts behind on a failure.
     - minor
     - The rule stops with a plain message where commit 2efab96 is
       missing and removes its build on a failure. Under ``make -j`` the
       start and the layout build side by side, each at its thread count.
     - Run 035: the start built in the working folder and in each clean
       checkout.
   * - 7
     - 77 inputs at the west end of the north channel need 111 um of
       diode row over 74 um of pins, 48 um from ``u_ivb_q1``'s halo, so
       legalization pushes diodes down and sideways.
     - minor
     - The tree stage reports the diode farthest from its pin.
     - Run 034: farthest 25.0 um (``s_axil_wdata[23]``); antenna check
       passing.
   * - 8
     - A new tree changes every port's latency in the hand-over timing
       models, with which the chip's top level was closed.
     - minor
     - The models of release 1.4 are compared with release 1.3's port by
       port and the differences go into the integration notes.
     - Integration notes, section Release 1.4.
   * - 9
     - The plan placed the roots below the north row's foot, described
       the spare lattice wrongly and the pin stage's comment named the
       derivative's channel; the floorplan stage printed a negative east
       strip for the first chip, and ``make feed-points`` could rewrite
       release 1.3's feed points.
     - note
     - Text and comment corrected; the east strip is printed only where
       it exists; ``make feed-points`` refuses the first chip.
     - Commit 926bd70 and the floorplan document.

Release 1.5 and C1.1, the overrun count
---------------------------------------

The change of the drain's busy flag (commit c0bae3f) was read after it was
written and before sign-off by a reader who had no part in it, with the
RTL before and after, the interface's Drain, Marker packet, Overrun and
Changes in mid-traffic sections and the unit benches, hunting cases where
an interval end with a word of the drain still to be sent is not counted,
where an old drain's word follows an interval end that did not count, or
where a word of no drain makes an interval end count. The reader searched
them with scratch benches at the block's ports (run 037) and found none.
Found sound: every place a drain's word can be is in the flag with no gap
between stages, the packer's own-word marks follow the load conditions of
the pins and the skid register and clear on a flush, the marker, closing
word and header keep their order, and the "fourth" bound of the
``E1_ENABLE`` rule holds (a rule taken to apply above the second counted
E1 failed 19 of 600 random runs).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - 1
     - The Drain section said that an E1's bit is read when its index
       load starts, and the table of changes in mid-traffic that a change
       applies to each E1 whose bit the drain has not yet read. The scan
       now stops once no bit ahead is set, so an E1 enabled after that
       waits for the next drain although its bit was never read.
     - minor
     - Both say that the scan takes an E1 whose bit is set when it
       reaches it and stops once no bit at or above its position is set.
     - Commit a702c7d; scratch case with E1 5 enabled after E1 0's match,
       sent in the next drain.
   * - 2
     - "A drain ends when its last word is transferred" can be judged
       only afterwards: a write that enables a higher E1 while the scan
       still runs makes that E1's packet the drain's last.
     - minor
     - Kept: the rule that the interface needs is that an E1 enabled
       after the last word sent is sent in the next drain, which holds,
       and the outcome of a change before it is free as stated.
     - Scratch case with E1 61 enabled two cycles after E1 0's last word,
       sent in the same drain.
   * - 3
     - A bit cleared at edge n+2 of the next strobe for the one E1 left
       ahead of the scan gives no overrun, and one cleared at n+3 gives
       one, since the flag reads the bits before edge n+3.
     - note
     - None: that E1's outcome is free, and the count follows it. A
       model of the block must accept either.
     - Argued from the RTL.
   * - 4
     - The overrun bench sweeps no backpressure, no change of
       ``E1_ENABLE`` during the scan and no second cut with a closing word
       in the skid register.
     - note
     - Listed as a limit of the bench (verification document, Unit
       benches); the scratch benches covered these cases once.
     - Run 037.
