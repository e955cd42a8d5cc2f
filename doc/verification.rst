Cording-SCC verification
========================

The block is verified by one self-checking testbench, ``tb_cording_scc``,
around the whole of ``cording_scc``. It drives every port the way the mapper,
the far end, the configuration host and the BIST controller would, and it
compares every output with a transaction-level reference model,
``scc_model``. The model was written from the interface document alone,
before the RTL existed, and the bench does not look inside the design.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/scc_model.sv``
     - package ``scc_model_pkg``: the reference model as a class
   * - ``tb/tb_cording_scc.sv``
     - module ``tb_cording_scc``: clocks, drivers, monitors and the runs

The bench needs the kit's SRAM model (``RM_IHPSG13_1P_*_c2_bm_bist.v`` with
``RM_IHPSG13_1P_core_behavioral_bm_bist.v``, built with ``FUNCTIONAL``
defined) and a model of the clock gate cell ``sg13g2_slgcp_1``. Both come
from the PDK at build time and are never copied into the repository.

Each run is selected by ``+test=NAME``, with ``+seed=N`` for the random
stimulus and ``+period_ns=P`` for the ``clk`` period (11.625 ns when
absent). The tests added for overruns, counters, writes in mid-drain and
counter writes may also be given as a comma list (``+test=A,B``), which runs
them in turn, each from both resets and with a fresh model. ``+trace`` prints strobes, packet headers, inbound results and
playout traffic. The last line of a run is ``BENCH PASS`` when no check
failed, and ``BENCH FAIL`` otherwise, after a line for each failed check.

Clocks and timing
~~~~~~~~~~~~~~~~~

``reg_clk`` has twice the ``clk`` period, and its rising edges coincide with
every second rising edge of ``clk``. Inputs of the ``clk`` domain change at
the falling edge of ``clk``. AXI4-Lite inputs change at the falling edge of
``clk`` that follows a rising edge of ``reg_clk``. Outputs are sampled at the
rising edge of their clock.

Every run starts with both resets low together for their minimum length
(16 ``clk`` cycles and 8 ``reg_clk`` cycles) from whatever state the design
powered up in. No output is judged before that reset has acted.

Model
~~~~~

The model receives the mapper words and interval strobes and predicts each
outbound packet word for word (order, header, bitmap, payload, ``tkeep``,
``tlast``, ``tuser`` and the marker). It consumes the inbound packets seen on
``s_axis_``, applies the header and length checks, rebuilds each committed
interval from the far index table and the references, and keeps the
sequence table, the jitter slots, the read slot, count and started flag of
each E1. It answers each playout request with the expected word and keeps
the expected value of every event counter.

In loopback the model also keeps each sent interval by its sequence number
and checks that every rebuilt interval equals the one received, so the
played stream of an E1 is the received stream delayed by the jitter buffer.

Checks made in every run
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - outbound words
     - every word taken on ``m_axis_`` equals the model's next word, all
       fields compared
   * - outbound stability
     - a word presented and not taken stays, unchanged, until it is taken
   * - playout
     - each response comes exactly 5 cycles after its request, with the
       model's word, and there is no response without a request
   * - reset and BIST
     - ``m_axis_tvalid``, ``s_axis_tready`` and ``tdm_pl_valid`` are low from
       the fourth cycle of ``rst_n`` to the third cycle after it, and while
       ``mbist_en`` is high. The AXI4-Lite ready and valid outputs are low in
       ``reg_rst_n`` likewise.
   * - unknown outputs
     - the three control outputs above are never unknown after reset
   * - BIST read data
     - each BIST read returns the bits written to its word so far, and while
       ``mbist_en`` is high ``mbist_rdata`` changes only when a read returns
   * - AXI4-Lite
     - every response is OKAY, ``awready`` and ``wready`` come together, no
       response comes before its request is accepted, and each access
       completes within 4,000 ``reg_clk`` cycles
   * - counters
     - at the end of a run the eight counters equal the model's counts
   * - watchdog
     - a run that is still going after its cycle budget fails

Runs
----

Twenty-eight tests in twelve runs make up the bench: nine runs of one
test each, the second seed of ``random``, and two runs of a comma list.
The six counter-write tests of release 1.2 and the eight tests of release
1.3 are described in their own sections. Sign-off
allows twelve runs at most. All of them run under sign-off, each with
``+period_ns=11.625`` added.

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Content
   * - ``workload``
     - ``+test=workload``
     - Six intervals run at the mapper's rate, one word every 42.67 cycles
       and a strobe every 86,016 cycles. All 63 E1 are enabled and fully
       active, ``m_axis_`` is looped straight into ``s_axis_`` with equal
       near and far tables, and playout requests for all 63 E1 come at the
       same rate, each word 31 near the end of the interval. The set-up over
       AXI4-Lite is done within the first interval. The run prints ``FIGURE
       drain_cycles`` (strobe to last packet word, worst interval) and
       ``FIGURE playout_cycles`` (worst request to response) and holds them
       to 3,440 and 5. It checks that the first played interval of each E1
       is the first one received, and it compares the counters.
   * - ``random``
     - ``+test=random +seed=1`` and ``+test=random +seed=2``
     - Twelve shortened intervals run in loopback through a queue, with
       random ``m_axis_tready`` and random gaps in ``s_axis_tvalid``.
       Enables, references and indices are random, and groups are suppressed
       by matching references, so packets carry 0 to 128 active groups. Some
       intervals are short by a missing or a repeated word, E1 63 gets words
       and playout requests, some word-31 requests are skipped (slips by
       deletion follow) and short packets are lost (slips by repetition
       follow). Enables change between drains.
   * - ``outbound``
     - ``+test=outbound``
     - The marker is sent with ``CTRL`` clear. Packets of 0 to 4, 125 and
       128 active groups give every ``tkeep`` pattern. A word comes in the
       strobe's cycle, intervals are short by a missing word, a word twice
       and an overwritten word, and an E1 gets 64 and then 96 words. E1 63
       gets words, and one interval is not sent because ``tx_enable`` is
       clear. Three overruns come with ``tready`` held low, in a packet, at
       a packet boundary and before the first word. The run ends with the
       strobe as the first access after ``rst_n``.
   * - ``inbound_errors``
     - ``+test=inbound_errors``
     - Packets come from a modelled far end. Each header and packet check
       is failed once (E1 63, E1 200, count and bitmap apart, early
       ``tlast``, missing ``tlast``, ``tuser`` on the header, on a payload
       word and on the last word, a one-word packet), and a good packet
       follows. One-word packets dropped at their header come back to back
       with good ones. Packets come reordered, repeated and lost, after a
       jump of 150 intervals and from a far end restarted at 0. A packet cut
       by a sender reset is followed by the marker and a short packet. A
       packet comes with ``rx_enable`` clear.
   * - ``slips``
     - ``+test=slips``
     - Packets are committed early and word 31 is requested late, then the
       interval is repeated at count 1. Five packets come back to back into
       an empty buffer, and the fifth is a slip by deletion. A commit and a
       word-31 request of one E1 are brought together at 21 offsets, the
       request 10 to 30 cycles after the packet's third word, and three
       intervals are played after each. The same 21 offsets are run again
       with the E1 at count 2, and two intervals are played after each.
       Nine E1s at count 4 then take their next header 0 to 8 cycles after
       the word-31 request that frees the played slot. Each checks the
       word-31 response, the packet's fate by ``RX_PACKETS`` and
       ``SLIP_DELETE``, and the next four intervals, every word.
   * - ``config``
     - ``+test=config``
     - Every register is read at its reset value. Each read-write register
       is written with random byte strobes, read-only and unmapped addresses
       are written and read, and address bits 1:0 are set. Index words 0, 1,
       250, 503 and 511 of both tables are written with strobes. Each
       register's address is then taken with one bit of 2 to 15 inverted,
       wherever that lands in unmapped space, and the alias is written with
       the complement of the register and read as zero; every register is
       read back after each bit. Four index words are written likewise
       through aliases at 0x3000 and above, and read back. A write and
       a read are presented together, and responses are held. Then, in
       loopback traffic, ``tx_enable`` is cleared during a drain,
       ``rx_enable`` between packets and ``E1_ENABLE`` bits during a drain.
       References are changed with all E1 disabled, index words between
       drains, and the idle word one half at a time.
   * - ``bist``
     - ``+test=bist``
     - BIST is entered and left inside ``rst_n``. A word written before BIST
       is read through it. The first, last and two other words of all ten
       macros are written with full and partial masks and read. Accesses in
       consecutive cycles cross every change of ``mbist_sel``, and selects 10
       to 15 reach nothing. A read of each macro is followed, 0 to 3 cycles
       behind it, by a write of the complement to the same word and writes
       to the other nine macros; the read returns the old word and
       ``mbist_rdata`` holds it until the next read. Receive words, strobes, playout requests,
       inbound words and an index-table write presented during BIST are not
       taken, and the write completes after the exit. The tables are then
       written again and five intervals run in loopback.
   * - ``overrun_ready``
     - ``+test=overrun_ready,counter_carry,counter_write_idle,``
       ``counter_write_event,counter_write_partial``
     - Five E1s give a drain of 81 words (packets of 35, 3, 4, 4 and 35
       words). With ``tready`` held high, the next strobe comes after each
       count of words from 0 to 81 of the drain, from before the first word
       to after the last, and with ``tready`` at random (50%) after 24
       random counts. The words up to the strobe's edge plus three, the
       closing word, the new drain's packets and ``OVERRUN`` are checked
       against the interface's rule, edge by edge.
   * - ``counter_carry``
     - (second test of the same run)
     - A modelled far end sends four fully active packets to each of the
       63 E1s, each sequence number 5 below the one before, so every
       commit after an E1's first adds 250 to ``LOST``. Three word-31
       requests to each E1 start it and free two slots, and two more
       packets each follow. ``LOST`` ends at 78,750, past bit 16.
   * - ``enable_near_drain``
     - ``+test=enable_near_drain,index_during_load,ref_change,``
       ``counter_write_reset,counter_clear,counter_wrap``
     - Twelve E1s at random activity run in loopback with playout. In 24
       drains one ``E1_ENABLE`` bit, of one of the eight pool E1s after a
       chosen header, is inverted 0 to 29 cycles after that header. The
       model takes the write at the edge that accepts it and holds each E1
       above the fourth enabled after the last header to the new bit.
   * - ``index_during_load``
     - (second test of the same run)
     - In 16 drains one half of an index word of one of the three E1s
       after a chosen header is written in both tables with the same
       random value. The far write comes first in about half of them, as
       the header of its own E1 is transferred, to meet the rebuild's load.
   * - ``ref_change``
     - (third test of the same run)
     - In 20 drains one ``REF_k`` register is written with a random value 0
       to 44 cycles after a chosen header, with every pool E1 enabled.
   * - ``reset_alone``
     - ``+test=reset_alone``
     - In loopback traffic, ``rst_n`` alone falls in mid-drain. A counter is
       read while it is low, and the strobe, a playout request and a receive
       word come in the first cycle after it. ``reg_rst_n`` alone falls in
       mid-interval, a register is read in the first cycle after it, and the
       set-up is done again without writing the index tables. Both resets
       then fall together at their minimum length in mid-drain.
   * - ``reset_transfer``
     - ``+test=reset_transfer``
     - An index-table write and an index-table read meet ``rst_n`` alone,
       ``reg_rst_n`` alone and both, landing at each cycle from the
       presentation of the access to past its response. Each is followed by
       a read-back and by a check that no access nobody issued wrote the
       sentinel words. Each reset also falls between two accesses, the
       second presented in the first cycle after it.

Accesses after a reset
~~~~~~~~~~~~~~~~~~~~~~

An access is presented two cycles after its reset rises, which is the cycle
the interface promises. If edge L is the last edge at which ``rst_n`` is
sampled low, the first ``clk`` access is sampled at edge L+3. The interface
has inputs sampled at edges L+1 and L+2 ignored (Resets). The bench
presents no strobe there and does not judge whether a playout request
there is answered. The same holds for ``reg_rst_n`` and ``reg_clk``.

Where the interface leaves a choice
-----------------------------------

The bench takes these readings and holds the design to them:

- A commit takes effect some cycles after its ``tlast``, because a short
  packet's frame lines are written after its index load. A commit and a
  word-31 request of one E1 within 48 cycles of each other may take effect
  in either order. The model follows both orders until the played words
  show which one the design took, and any other outcome fails. A commit
  never comes before an advance from count 4, since the count cannot pass 4.
- A header of a full E1 taken 0 to 5 cycles after that E1's word-31
  request, which advances the read slot, may find the count before or after
  the advance: the packet is either committed into the freed slot or
  dropped as a slip by deletion. The bench reads ``RX_PACKETS`` and
  ``SLIP_DELETE`` to learn which, and fails on any other result. From
  6 cycles on, once the request has been answered, the packet must be
  committed.
- At an overrun the model takes the interface's rule as it stands: old
  words transferred up to the strobe's edge plus three, and a word still
  presented at that edge, then the closing word where the last of them did
  not end its packet. ``OVERRUN`` counts exactly when a word of the old
  drain is left at that edge.
- ``TX_PACKETS`` and ``SHORT`` count a packet at its last word, or at the
  closing word of a cut packet, so a cut packet counts and a dropped one
  does not. The interface fixes the counting edge two edges after that
  word, and the model counts when the word is transferred. Up to release
  1.1 the model counted at the header, with the same totals.
- A counter other than ``TX_PACKETS`` and ``SHORT``, written near its own
  event, may take the event on either side of the write. The bench then
  accepts the value with the event counted before the write and replaced,
  or the value with the event added on top, and nothing else.
- The words discarded after ``rst_n`` up to the first ``tlast`` are not
  counted in ``RX_DROPS``.
- When a header fails more than one check, it is counted by the first in
  the interface's order (``rx_enable``, E1, late, full, ``tlast`` or
  ``tuser`` on the header). From release 1.3 a refusal for ``rx_enable``
  counts nowhere, and ``rx_enable`` is judged at the header's sampling
  edge, either way inside the interface's window.
- An ``E1_ENABLE`` change is taken by the model at the edge that accepts
  the write. For the E1s up to the fourth enabled after the last header
  transferred, the model accepts the packet or its absence, and it checks
  that a packet which comes is whole and in E1 order. Every other E1 must
  follow the rule.
- An index word written in mid-drain gives each packet of its E1 not yet
  begun two outcomes, the old word or the new one, and the model follows
  the one the packet's words show. A far word gives the next packet of its
  E1 two rebuilt intervals, and every played word of it must equal the
  word of one or the other. A packet that spans a write in one table is
  not held to the received interval.
- A ``REF_k`` write in mid-drain gives each packet not yet begun every mix
  of old and new values by frame (up to 256, kept where their bitmaps
  differ), and the model follows the one the bitmap shows. Slots committed
  within 48 cycles before the write, and packets committed up to 96 cycles
  after it, have a second rebuilt interval from the other values, and each
  played word must equal one of the two. The packets of the drain in
  progress are not held to the received interval.
- Bits 31:2 of ``CTRL`` are not checked.
- Index words 504 to 511 are read and written as storage.

Review findings
---------------

The numbers are those of the design review.

.. list-table::
   :header-rows: 1

   * - Finding
     - Shown by
   * - first round 1, jitter slot off by one
     - ``workload`` (first played interval of each E1 equals the first
       received, every played word checked), ``random``
   * - first round 2, commit and advance in one cycle
     - ``slips`` (21 offsets of a commit against a word-31 request at
       count 1 and at count 2, with intervals played after each to show
       the count)
   * - first round 3, handshake across resets
     - ``reset_transfer``, ``reset_alone``
   * - first round 4, BIST entry and exit
     - ``bist`` (see the limits below)
   * - first round 5 (clock slew) and 6 (size)
     - not shown by the testbench (sign-off clock checks and the trial
       synthesis)
   * - first round 10, counters on ``clk``
     - ``workload`` and every other run (counters compared at the end)
   * - first round 11, length of the sustained run
     - ``workload``
   * - first round 13, stale first interval after ``rst_n``
     - ``reset_alone``, ``outbound``
   * - first round 14, order and reset of inbound packets
     - ``inbound_errors``, ``reset_alone``
   * - second round 1, outage and far-end restart
     - ``inbound_errors``
   * - second round 2, BIST across a change of ``mbist_sel``
     - ``bist``
   * - second round 3, ``rst_n`` during an index-table access
     - ``reset_transfer``
   * - second round 4, sender reset in mid-packet
     - ``inbound_errors``
   * - second round 5, playout from word 0 of the first interval
     - ``slips``

Protocol model counterexamples
------------------------------

Each counterexample of the protocol models (``make model``) is a directed
case of ``slips``. The edges are those of the ``slips`` run of the bench at
be7f437 on the RTL of 3370714.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Case
     - Shown
   * - ``jitter_pipeline``, first: a slot freed by a word-31 advance is
       allocated while the read of the old interval's word 31 is in flight
     - freed slot, E1 41 to 49: four packets held, and the next header
       presented 0 to 8 cycles after the word-31 request
     - each header was taken as presented, 0 to 8 cycles after the request,
       and committed into the freed slot; each word-31 response was the old
       interval's, and the next four intervals played in order
   * - ``bad_advance``: an advance at count 1
     - repetition at count 1: E1 1 after its early commits, E1 6 after its
       slip by deletion, and the 17 advance-first pairs of the count-1 sweep
     - E1 1's word-31 requests at edges 7661 and 7702 came at count 1 and
       left the read slot: the interval requested from edge 7671 began with
       85c62e100a1e45a0 again, as the one from 7630 did
   * - ``bad_count``: an advance overwrites a commit of the same cycle
     - commit against advance at count 2, E1 20 to 40, at the offsets of
       the count-1 sweep
     - not by the count-1 sweep; see below

The count-1 sweep cannot show ``bad_count``: at count 1 a word-31 request
takes no advance, so a commit of its cycle meets no second writer. Up to
0b334e9 its offsets, 0 to 20, also all ended before the commit took effect:
on the RTL of 3370714 every pair took the advance first, read by the played
words, while the run's line, which counted the orders as they came at the
ports, gave 1 commit first and 20 advance first. From be700ee the offsets
are 10 to 30, and the pairs take the advance first up to offset 26 and the
commit first from 27. A commit and an advance of one
cycle read as advance first at count 1, so the request at offset 26 meets
the commit's cycle if that cycle does not move with the offset. The count-2
sweep repeats the offsets; either order leaves the count at 2 there, and an
advance that overwrote the commit would leave 1 and repeat the next
interval.

Results
-------

The runs below were made by the sign-off bench, coverage and mutant checks,
run together on the testbench at commit 0b334e9 and the RTL of d06d2cc
(``COMPACT_GROUPS`` of 64), with the kit's SRAM model and the kit's cell
model of ``sg13g2_slgcp_1``. Cycles are the ``clk`` edges that sign-off
counts to the end of a run. CPU time is that of the two-state simulator
(one thread, C++ at -O1), taken while the three checks ran side by side.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - CPU (s)
     - Result
   * - ``workload``
     - 519,120
     - 5.55
     - pass
   * - ``random +seed=1``
     - 16,890
     - 0.18
     - pass
   * - ``random +seed=2``
     - 17,242
     - 0.19
     - pass
   * - ``outbound``
     - 12,838
     - 0.15
     - pass
   * - ``inbound_errors``
     - 4,472
     - 0.05
     - pass
   * - ``slips``
     - 15,202
     - 0.13
     - pass
   * - ``config``
     - 33,934
     - 0.37
     - pass
   * - ``bist``
     - 7,424
     - 0.08
     - pass
   * - ``reset_alone``
     - 13,002
     - 0.15
     - pass
   * - ``reset_transfer``
     - 16,724
     - 0.20
     - pass

The ten runs take 7.0 s of CPU together, and 5.6 s when the bench check
runs alone on the same commit. The alias accesses added 7,286 cycles to
``config`` and the BIST writes behind a read 1,090 to ``bist``.

The ``workload`` run printed ``FIGURE drain_cycles 2849`` and ``FIGURE
playout_cycles 5``, against limits of 3,440 and 5. Five of its six drains
ended 2,849 cycles after their strobe and the last one 2,806. Its set-up
over AXI4-Lite took 32,365 cycles of the first interval, and its counters
ended at 379 packets sent (the marker and six drains of 63) and 378
committed, with every other counter at zero. The ``slips`` run's count of
commit and advance pairs, 1 commit first and 20 advance first, counted the
orders as they came at the ports, not as the design took them. The same
bench on the RTL of 3370714 printed the same count, and its played words
show all 21 taking the advance first (see Protocol model counterexamples).

Bench at be7f437
~~~~~~~~~~~~~~~~

The sign-off bench check alone (``--only bench``, two cores) on the bench at
be7f437 and the RTL of 3370714 passed all ten runs, and took 85 s with the
build. CPU time is that of the two-state simulator, taken with other
checks running on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - CPU (s)
     - Result
   * - ``workload``
     - 519,120
     - 2.99
     - pass
   * - ``random +seed=1``
     - 16,890
     - 0.17
     - pass
   * - ``random +seed=2``
     - 17,242
     - 0.12
     - pass
   * - ``outbound``
     - 12,838
     - 0.12
     - pass
   * - ``inbound_errors``
     - 4,472
     - 0.04
     - pass
   * - ``slips``
     - 25,898
     - 0.23
     - pass
   * - ``config``
     - 33,934
     - 0.22
     - pass
   * - ``bist``
     - 7,424
     - 0.07
     - pass
   * - ``reset_alone``
     - 13,002
     - 0.08
     - pass
   * - ``reset_transfer``
     - 16,724
     - 0.14
     - pass

The ten runs took 4.2 s of CPU together. ``slips`` grew by 10,696 cycles
with the count-2 sweep, the freed-slot case and the later offsets of the
count-1 sweep. It printed 4 commit-first pairs,
from offset 27, and 17 advance-first. The figures were ``FIGURE
drain_cycles 2849`` and ``FIGURE playout_cycles 5``, as before.

The same sign-off run reached 98.7% of the RTL's lines (982 of 995) and
97.5% of its branches (430 of 441).

Bench at c5e13af
~~~~~~~~~~~~~~~~

The sign-off bench, coverage and mutant checks, run together (four
threads) on the bench at c5e13af and the RTL of 3370714, passed all twelve
runs. CPU time is that of the two-state simulator while the three checks
ran side by side.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - CPU (s)
     - Result
   * - ``workload``
     - 519,120
     - 5.06
     - pass
   * - ``random +seed=1``
     - 16,890
     - 0.18
     - pass
   * - ``random +seed=2``
     - 17,242
     - 0.19
     - pass
   * - ``outbound``
     - 12,838
     - 0.11
     - pass
   * - ``inbound_errors``
     - 4,472
     - 0.05
     - pass
   * - ``slips``
     - 25,898
     - 0.27
     - pass
   * - ``config``
     - 33,934
     - 0.38
     - pass
   * - ``bist``
     - 7,424
     - 0.07
     - pass
   * - ``reset_alone``
     - 13,002
     - 0.15
     - pass
   * - ``reset_transfer``
     - 16,724
     - 0.14
     - pass
   * - ``overrun_ready,counter_carry``
     - 88,516
     - 0.94
     - pass
   * - ``enable_near_drain,index_during_load,ref_change``
     - 87,982
     - 1.27
     - pass

The twelve runs took 8.8 s of CPU together, against the limit of 40 s.
The two new runs printed:

.. list-table::
   :header-rows: 1

   * - Test
     - Printed
   * - ``overrun_ready``
     - 78 overruns and 68 closing words with ``tready`` high (strobes after
       0 to 81 words of an 81-word drain, the last four not overruns), then
       24 overruns and 24 closing words with ``tready`` at random
   * - ``counter_carry``
     - ``LOST`` 78,750, no slip by deletion
   * - ``enable_near_drain``
     - 4 changes beyond the fourth enabled E1 after the last header. At
       places 1 to 4 the new bit was taken 0, 3, 4 and 6 times and the old
       one 6, 1, 0 and 0 times
   * - ``index_during_load``
     - 3 packets took the old near word, and 16 played words the old far
       word
   * - ``ref_change``
     - 22 packets took the old values, none of them a mix by frame, and
       59 played words the old values

The same run reached 98.9% of the RTL's lines (984 of 995) and 97.7% of
its branches (431 of 441). The lines and branches left are the default
arms of the packer's and the rebuild's state machines, two ``space`` waits
of the packer and the rebuild's header checks of a one-word packet and of
``tuser``.

Outside the bench, the simulator ran the new tests alone at other seeds
(``build/tb_cases``). ``ref_change`` at seeds 1 and 2 took 2 and 1
packets that only a mix by frame explains, and ``enable_near_drain`` at
seed 2 took the old bit once at place 3. No run showed the old bit at
place 4.

Mutant check
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant check
     - Caught, all modules
     - Caught, control logic
     - Survivors
   * - bench at d06d2cc
     - 28 of 30
     - 20 of 20
     - 2
   * - bench at 0b334e9, alone
     - 29 of 30
     - 20 of 20
     - 1
   * - bench at 0b334e9, with bench and coverage
     - 29 of 30
     - 20 of 20
     - 1
   * - bench at c5e13af, with bench and coverage
     - 29 of 30
     - 20 of 20
     - 1

In each, one more mutant of the draw was proved to change no output and was
replaced. The mutant check took 144 s alone and 211 s beside the other two
checks, whose run took 212 s of wall time in all. At c5e13af it took 320 s
beside the other two, and its survivor was again
``u_jtb_q0.bist_mem_read`` stuck at 1. The bars are 26 of 30 and 14 of
20.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - ``rtl/scc_regs.sv:199``
     - ``write_index[6]`` stuck at 0 in ``write_index == 8 + k``, so a write
       to an address 0x100 away from ``REF_k`` reaches it
     - caught by ``config`` since 944546e: after the aliases of address
       bit 8 (0x0100 to 0x013C) were written, ``REF_0`` read back
       2647be7d where d947be7d was held (edge 4891)
   * - ``rtl/scc_sram_2048x64.sv:91``
     - ``u_jtb_q0.bist_mem_read`` stuck at 1
     - not caught, and no output shows it; see below

With the kit's macro model, a read enable held high during a BIST write
makes the macro's data output take the written word (a write-through
read), and does nothing while the macro is not enabled. No output shows
that word. Besides the ten runs, a copy of ``bist`` was run with and
without the mutant, at seeds 1 to 4: 20,000 cycles of BIST accesses with
select, enables, mask and data at random and addresses 0 to 3, then 60
entries and exits of BIST inside ``rst_n`` with the random accesses going
on throughout and 40 random playout requests after each exit. Every output
of the mutant equalled the design's at every edge of all four runs. The
check's proof of the mutant did not finish within its limit. The writes
behind a read in ``bist`` stay: they hold the design to the interface's
rule for ``mbist_rdata`` at four distances, which no run did before.

Earlier commits
~~~~~~~~~~~~~~~

On the RTL at 68aafdb, the ten runs passed in both the two-state and the
four-state simulator, which drew the same stimulus and gave the same trace
in every run, from a random start and from all ones. The sign-off mutant
check could not start on that RTL. Its first pass, with no mutant on and
the RTL as the check's own synthesis front end reads it, failed in eight of
the ten runs. There the ``REF_k`` registers read back zero (``config``,
register 0x0034 expected ec000a00, seen 0), so no group matched its
reference. Only ``workload`` and ``reset_transfer``, which do not depend on
the references, passed. d06d2cc removed the cause.

On the RTL before 68aafdb, ``outbound`` failed in each of its three
overruns: the word held at the strobe was followed by one more word of the
old packet before the closing word (at edge 8142, word 11 of E1 0, data
8c4a68e24b9d46e5, where the closing word was expected).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check of the bench was seen to fail once, by a copy of the bench with
one expectation made wrong, run in the four-state simulator on the RTL at
9c18944. The checks so shown are the outbound word, outbound stability,
playout latency, the played word, the idle word, outputs low in reset, the
AXI4-Lite response, a register read, a counter, an inbound result, BIST
read data, BIST read data held, the watchdog, the loopback rebuild, the slip
and lost counts, the read-back after a reset in an access, the drain limit
and the first played interval. Each of those runs ended in ``BENCH FAIL``
on its first check.

The checks added at 944546e and 0b334e9 were shown the same way in the
two-state simulator on the RTL at d06d2cc:

.. list-table::
   :header-rows: 1

   * - Check
     - Wrong expectation
     - First failure
   * - alias read
     - the alias reads as its register
     - ``config``, edge 2301
   * - register after alias writes
     - the alias write reaches its register
     - ``config``, edge 2351, register 0010
   * - index word after alias writes
     - the alias write reaches its index word
     - ``config``, edge 8429, register 1008
   * - BIST read with a write behind it
     - the read returns the word written after it
     - ``bist``, edge 233
   * - BIST word held after those writes
     - the held word becomes the one written
     - ``bist``, edge 245

The checks added at be7f437, and the reading of ``bad_advance``, were shown
the same way on the RTL of 3370714, and each copy ended in ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Check
     - Wrong expectation
     - First failure
   * - freed slot, packet's fate
     - every header is a slip by deletion
     - ``slips``, edge 23295, E1 41, header 0 cycles after word 31;
       edge 25029 for E1 47, 6 cycles after
   * - freed slot, word-31 response
     - the response is the new packet's word 31
     - ``slips``, edge 23295, E1 41
   * - freed slot, intervals in order
     - the first interval after is the second held
     - ``slips``, edge 23295, E1 41
   * - count-2 sweep
     - the advance overwrites the commit (a copy of the model)
     - ``slips``, edge 18233, E1 20, second interval after the sweep
   * - repetition at count 1 (``bad_advance``)
     - the advance is taken at count 1 (a copy of the model)
     - ``slips``, edge 7671, E1 1

The checks added at c5e13af were shown the same way, each by a copy of the
model with one rule made wrong, in the two-state simulator on the RTL of
3370714, each test run alone at seed 1 unless named:

.. list-table::
   :header-rows: 1

   * - Check
     - Wrong expectation
     - First failure
   * - overrun cut
     - old words only up to the strobe's edge plus two
     - ``overrun_ready``, edge 4536, word 3 of E1 0 where the closing
       word was expected
   * - overrun count
     - old words up to the strobe's edge plus four
     - ``overrun_ready``, edge 71087, ``OVERRUN`` 102 where 101 was
       expected
   * - enable bit read ahead
     - only the first enabled E1 after the last header is free
     - ``enable_near_drain``, edge 18742, a packet of E1 62 not expected
   * - near index word
     - the packet always uses the new word
     - ``index_during_load``, edge 9346, header of E1 43
   * - far index word
     - the rebuild always uses the new word
     - ``index_during_load`` at seed 2, edge 11942, played word of E1 27
   * - reference mix by frame
     - the packet uses all old or all new values
     - ``ref_change``, edge 10284, header of E1 38
   * - rebuilt words across a reference write
     - the rebuild always uses the new values
     - ``ref_change``, edge 10874, played word of E1 43
   * - ``LOST`` past bit 15
     - the counter wraps at 2^16
     - ``counter_carry``, edge 17389, ``LOST`` 78,750 where 13,214 was
       expected

A copy that held only the first two places free to an ``E1_ENABLE``
change passed ``enable_near_drain`` at seed 1.

Release 1.1
-----------

The testbench files are those of release 1.0, locked beside the limits,
and no bench file was added. The release 1.1 RTL (hold latches at the SRAM
inputs, one BIST stage for all macros, 93 more clock gates) was run as
follows.

- All twelve runs passed on the RTL in the simulator after each of the two
  RTL changes, and in sign-off's bench, coverage, mutant and gate-level
  checks of the release runs (runs 024).
- The equivalence checker proved the synthesized netlist with the clock
  gates equal to the RTL without them (hold latches in both), with
  ``scan_en`` held at 0 and registers matched freely (run 021).
- An equivalence proof from the release 1.0 RTL to the release 1.1 netlist
  failed at ``u_ivb_q0.u_sram.A_DIN[62]``, since the checker compares the
  macro pins per cycle and the latches move every change into the low
  phase. It is listed as not shown, and the claim that the macros sample
  the same values rests on the bench runs, which read every word back
  through the ports, and on the specification's derivation.
- The mutant draw of release 1.1 holds no mutant of the removed BIST
  registers, so the former survivor (``u_jtb_q0.bist_mem_read``) is gone,
  not caught.

Release 1.2
-----------

Release 1.2 makes the eight event counters writable under byte strobes and
sets ``ID`` to 0x5CC0_0102 (Cording-SCC interface, Counter writes). The
bench was written from the interface text after the review of the change,
and run on the release 1.2 RTL of dc70cf3.

Changes to the release 1.1 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 checks stay as they were, except for these:

- ``ID`` is expected to read 0x5CC0_0102.
- ``config`` writes 0x1234_5678 to ``TX_PACKETS`` and ``LOST`` as before,
  and now expects both to load it: the read-back of every register and the
  counters at the end of the run take the loaded values.
- The model counts ``TX_PACKETS`` and ``SHORT`` at a packet's last word
  (see Where the interface leaves a choice), where it counted at the
  header. Every run's totals are the same.
- The sink can hold a packet's last word until a chosen edge, or the next
  header, and the source can hold its next packet. Only the new tests use
  them.
- ``reset_alone`` gains two cases of the review (findings 4 and 6 below).
  Before ``reg_rst_n`` alone, the eight counters are written with distinct
  values and read back unchanged after it. At the end of the run, ``LOST``
  is preset and then read once in each of 20 pulses of ``rst_n``, accepted
  at each edge from j to m+4 (``rst_n`` first and last sampled low at j and
  m = j+15). Reads up to j+2 must return the preset, and from j+3 on zero.

Placing events around a write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access presented after a ``reg_clk`` edge on an idle port is accepted
6 edges later, for writes and reads alike. The bench measures that delay at
the start of each test and fails any timed access that is accepted at
another edge. It then sets the port edge of three kinds of event:

- the last word of an outbound packet, held at the sink and released at a
  chosen edge n. ``TX_PACKETS`` counts it at n+2 by the interface;
- a word-31 request of an E1 started at count 1 (E1 62), which repeats the
  interval and counts ``SLIP_REPEAT``;
- the header of a fully active inbound packet of 35 words whose sequence
  number skips, which commits and counts ``RX_PACKETS`` and ``LOST``.

For each, reads are handshaken at a chosen distance after the port edge,
first in steps of 8 edges and then edge by edge, and the first distance at
which the read holds the event gives the counting edge, since a read
accepted at edge R holds what was counted up to R-1. ``TX_PACKETS`` must
show the interface's n+2 there, which checks the read rule. The interface
fixes no port edge for the other counters, so the measured edges only
place their events. A write near such an event may take it on either side,
and the bench accepts either value, counts which side was taken and prints
any outcome on the other side from the measured edge.

New tests
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Content
   * - ``counter_write_idle``
     - With no event, each counter is written with random data under each
       of the 16 strobe patterns, and all eight are read back after every
       write. The other registers are set to random values first and read
       back at the end.
   * - ``counter_write_event``
     - ``TX_PACKETS`` holds 5 and is written with 0 under all strobes at
       each edge from n-2 to n+6 around a last word at edge n: it must read
       1 for a write's edge up to n+2 and 0 from n+3. ``LOST`` is written
       with 0 around a commit that adds 250, its counting edge from 4
       before the write's edge to 4 after, and ``SLIP_REPEAT`` and
       ``RX_PACKETS`` around theirs from 2 before to 1 after. A write to
       ``SHORT`` while ``TX_PACKETS`` counts, to ``TX_PACKETS`` while
       ``SLIP_REPEAT`` counts and to ``RX_DROPS`` while a commit counts,
       at the middle edge and at the write's edge, must leave the counting
       counter one step up.
   * - ``counter_write_partial``
     - ``TX_PACKETS`` holds 0x0000_00FF and is written with 0 under strobe
       0001, with the event at the edge before the middle edge, at the
       middle edge, at the write's edge and after it (0x0000_0100 twice,
       then 0x0000_0001 twice). Then, at the same four edges, writes
       under 1000 with a carry out of the kept bytes (0x00FF_FFFF), under
       0001 with 0xFF written into a low byte that the step carries out of,
       and under 0110, on ``TX_PACKETS`` (exact), ``SLIP_REPEAT``,
       ``LOST`` (steps of 251, 200 and 1) and ``RX_PACKETS``.
   * - ``counter_write_reset``
     - A write to a counter with its edge at each edge from m-6 to m+5,
       where m is the last edge at which ``rst_n`` is sampled low. The
       response must come, and the counter must read zero up to m+2 and
       the written value from m+3. Then a write accepted one ``reg_clk``
       edge before ``reg_rst_n`` is first sampled low (edge p) and at p,
       p+2, p+4 and p+6: the first three are taken, the one at p+4, where
       the reset takes effect, is discarded, and none is accepted at p+6.
       Last, ``TX_PACKETS`` holds 7 and is written with 0 at p+4 with a
       last word at p+2: the write has no response and the counter reads 8.
   * - ``counter_clear``
     - Twelve E1s in loopback with short intervals and skipped word-31
       requests. In three drains the sink holds the next header and the
       source the next inbound packet until no word has moved for 32 edges
       and no inbound word for 80. The eight counters are cleared there
       (the second time preset with random data under random strobes),
       read back, and the traffic goes on for two more intervals each. The
       counters at the end must equal the model's counts since the last
       write.
   * - ``counter_wrap``
     - Every counter is preset to 0xFFFF_FFF0 or 0xFFFF_FFFF, and 37
       packets (two short), an overrun, 19 commits, a slip by deletion, a
       drop and 17 repeated intervals take all eight across zero. ``LOST``
       is read after steps of 251 from 0xFFFF_FFF0 (0x0000_00EB) and from
       0xFFFF_FF05 (0), and of 1 from 0xFFFF_FFFF (0).

Review findings of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design review names a bench case for each finding. The tests carry
its names, apart from the items noted.

.. list-table::
   :header-rows: 1

   * - Finding
     - Case named
     - Shown by
   * - 1, no port edge for a counted event
     - ``counter_write_event``
     - ``counter_write_event`` as named. ``LOST`` around its commit is
       accepted on either side, as the interface now allows, and the side
       taken is reported
   * - 2, the middle edge
     - ``counter_write_partial``
     - ``counter_write_partial``, first four writes
   * - 3, the read-back value
     - ``counter_write_partial``, ``counter_write_reset``
     - a read after every write of both tests, and after each write lost
       in ``rst_n``
   * - 4, ``reg_rst_n`` and the counters
     - ``reset_alone``
     - ``reset_alone``, and ``counter_write_reset`` (the written counter
       read after each of five pulses of ``reg_rst_n``)
   * - 5, ``write_seen``'s reset and ``reg_rst``'s scope
     - ``counter_write_reset``
     - ``counter_write_reset``: edges m+1 (lost) and m+3 (taken), and the
       write at the edge of ``reg_rst_n``'s effect with an event there
   * - 6, the reset window in edges
     - ``reset_alone``
     - ``reset_alone``, reads at each edge from j to m+4
   * - 7, ``ID``
     - ``config``
     - ``config`` and every new test
   * - 8, other documents
     - ``counter_write_idle``
     - ``counter_write_idle``. The equivalence of the gated netlist is not
       a bench case and was not run here

Runs of release 1.2
~~~~~~~~~~~~~~~~~~~

Before the release 1.2 RTL was committed, each new test was run alone in
the four-state simulator on the release 1.1 RTL (that of 4d32475), and
each failed there, which shows that it can fail:

.. list-table::
   :header-rows: 1

   * - Test
     - First failures on the release 1.1 RTL
   * - ``counter_write_idle``
     - edge 263, ``TX_PACKETS`` d3 expected after a write under 0001,
       1 seen
   * - ``counter_write_event``
     - edge 6769, ``ID`` 5cc00100; edge 14821, ``TX_PACKETS`` written with
       0 four edges before its count, 1 expected, 7 seen
   * - ``counter_write_partial``
     - edge 14821, ``TX_PACKETS`` 100 expected, 7 seen
   * - ``counter_write_reset``
     - edge 673, ``RX_PACKETS`` written at edge m+3, 1f727dc1 expected,
       0 seen
   * - ``counter_clear``
     - edge 9259, ``TX_PACKETS`` cleared in traffic, 0 expected, 1c seen
   * - ``counter_wrap``
     - edge 53, ``TX_PACKETS`` preset to fffffff0, 1 seen
   * - ``reset_alone`` (new cases)
     - edge 7731, ``TX_PACKETS`` preset before ``reg_rst_n``, 11111111
       expected, 19 seen
   * - ``config``
     - edge 41, ``ID``; edge 901, ``TX_PACKETS`` 12345678 expected, 1 seen

On a state of the release 1.2 RTL in the working tree before dc70cf3, the
write at edge m+3 of ``counter_write_reset`` was lost (edge 673,
``RX_PACKETS`` written at edge 657 with ``rst_n`` last sampled low at 654,
1f727dc1 expected, 0 seen), the case of review finding 5. dc70cf3 passes
it.

The sign-off bench, coverage and mutant checks were run together (four
threads) on the bench at 33835de and the RTL of dc70cf3
(``build/signoff_bench12``), and passed. CPU time is that of the two-state
simulator while the three checks ran side by side.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - CPU (s)
     - Result
   * - ``workload``
     - 519,120
     - 114.8
     - pass
   * - ``random +seed=1``
     - 16,890
     - 4.2
     - pass
   * - ``random +seed=2``
     - 17,242
     - 4.2
     - pass
   * - ``outbound``
     - 12,838
     - 3.6
     - pass
   * - ``inbound_errors``
     - 4,472
     - 1.0
     - pass
   * - ``slips``
     - 25,898
     - 5.9
     - pass
   * - ``config``
     - 33,934
     - 8.3
     - pass
   * - ``bist``
     - 7,424
     - 2.0
     - pass
   * - ``reset_alone``
     - 14,434
     - 3.4
     - pass
   * - ``reset_transfer``
     - 16,724
     - 3.4
     - pass
   * - ``overrun_ready`` to ``counter_write_partial``
     - 149,938
     - 35.2
     - pass
   * - ``enable_near_drain`` to ``counter_wrap``
     - 120,532
     - 29.8
     - pass

The runs took 216 s of CPU together, against the limit of 40 s, which is
not met. It was not met before this change either: the release 1.1
sign-off record (``build/signoff_record``, the 1.1 bench on the 1.1 RTL)
took 176 s, 104.7 s of it in ``workload``, where the runs of c5e13af took
8.8 s. The simulator's speed fell about twentyfold with the release 1.1
RTL (hold latches and clock gates), not with the bench. The counter-write
tests add about 95,000 cycles and 40 s.

Every test read the same delays and counting edges: accesses accepted 6
edges after their presentation, ``TX_PACKETS`` counted 2 edges after the
last word (the interface's edge), ``SLIP_REPEAT`` 3 edges after the
request, and ``RX_PACKETS`` and ``LOST`` 47 edges after the header of a
35-word packet. Of the 37 trials whose event has no port edge, all took
the side of the measured counting edge. With the event at the middle edge,
``TX_PACKETS`` at 0x0000_00FF written with 0 under 0001 read 0x0000_0100,
and with it at the write's edge 0x0000_0001. ``LOST`` written with 0 at its
commit's edge read 0xFA. Around ``reg_rst_n``, writes accepted 2 edges
before p, at p and at p+2 were taken, the one at p+4 was discarded, and
none was accepted at p+6. The write of 0 to ``TX_PACKETS`` at p+4 had no
response and left 8.

The coverage check reached 98.9% of the RTL's lines (966 of 977) and 97.7%
of its branches (423 of 433). Every line and branch of ``scc_counters`` and
``scc_regs`` was reached. The lines and branches left are those of
release 1.1 (the packer's and the rebuild's default arms, two ``space``
waits and the rebuild's one-word and ``tuser`` header checks).

The mutant check caught 30 of 30 mutants drawn over all modules and 20 of
20 in control logic, four of them by a hang, with no survivor. The draw
held one mutant of ``scc_counters`` (``load`` stuck at 1 in the byte
select of ``SLIP_REPEAT``, caught by ``random +seed=1``) and three of
``scc_regs``. It took 651 s.

A first sign-off run on the bench at 79a3f45 was stopped: its bench build
spent over 20 minutes on one function, since all the new tests were
compiled into the process of the comma list. 33835de gives them processes
of their own.

Release 1.3
-----------

Release 1.3 leaves out of ``RX_DROPS`` the inbound packets refused because
``CTRL.rx_enable`` was clear at the header's sampling edge, and sets ``ID``
to 0x5CC0_0103 (Cording-SCC interface, Checks, Registers and Counter
writes). The bench was brought to register map 1.3 from the interface text
and from the design review's section "Release 1.3, rx_enable and
RX_DROPS", and run on the release 1.3 RTL of e8d318c.

Changes to the release 1.2 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.2 checks stay as they were, except for these:

- ``ID`` is expected to read 0x5CC0_0103.
- The model counts nothing for a packet refused with ``rx_enable`` clear.
  ``inbound_errors`` (its packet sent with ``rx_enable`` clear) and
  ``config`` (the drain looped back with ``rx_enable`` clear) now expect
  ``RX_DROPS`` without those packets.
- The model changes ``rx_enable`` at the ``reg_clk`` edge that accepts a
  ``CTRL`` write with ``wstrb`` bit 0 set, which the monitor sees in the
  handshake. It changed at the write's response before. ``reg_rst_n``
  clears it at the second ``reg_clk`` edge after ``reg_rst_n`` is first
  sampled low, and a ``CTRL`` write accepted at that edge is discarded.
- A header is judged with ``rx_enable`` as it stood after its transfer
  edge t. For a header transferred after 64 or more edges with no inbound
  word and no playout request, that judgement is final. For any other
  header, a ``CTRL`` write that changes ``rx_enable`` and is accepted from
  t+1 to u-2 (u being the transfer of the second word after the header)
  leaves the packet undecided. The counter that the packet counts in with
  ``rx_enable`` set, ``RX_DROPS`` or ``SLIP_DELETE``, then holds one event
  that may or may not have come. The counters at the end of a run are
  accepted in that range, and the new tests settle each such event by a
  read. A packet that would pass its header checks must not lie in such a
  window, and the model reports one as a fault of the stimulus.
- ``tuser`` on a header word refuses the packet at its header, where the
  model found it at the ``tlast`` before. The count is the same.
- The gated sink can keep holding the old drain's word after a strobe, and
  the bench records the edge of each inbound word. Only the new tests use
  them.

The 20 tests of the release 1.2 bench, with ``random`` at both seeds, were
also run one by one in the simulator with a copy of the bench that printed
the model's count of headers found in a window. No header of them lay in
one, so their counter checks are as exact as before.

Placing a write around a header
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new tests take the edges t and u from the inbound words recorded in
each trial and hold the outcome to the interface's rule. A write accepted
at or before t decides the header. One accepted at u-1 or later, or at t+1
or later after 64 idle edges, decides only later headers. One in between
may do either, and the test accepts both and counts which came. The
headers are of E1 63, which count in ``RX_DROPS`` with ``rx_enable`` set
and nowhere with it clear. A first trial, whose ``CTRL`` write keeps the
value, places the header behind each backlog, and the later trials present
the packets so that the write falls at the planned distance from t.

New tests
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Content
   * - ``rx_enable_edges``
     - On an idle queue, after 70 edges with no inbound word and no playout
       request, an E1 63 header is transferred at t and ``rx_enable`` is
       cleared, or set, by a write accepted at each edge from t-2 to t+3,
       so that t falls at both ``reg_clk`` phases. The exact rule holds.
       The same writes then come behind a one-word packet of a full E1
       (which counts in ``SLIP_DELETE`` with ``rx_enable`` set), and from
       t-2 to t+5 behind a fully active packet and such a one-word packet
       with playout requests for a started E1 on every second edge. Where
       the write sets ``rx_enable`` there, a write after the second word of
       the good packet has cleared it, so that the good packet is taken.
   * - ``rx_drops_write``
     - With ``rx_enable`` clear, ``RX_DROPS`` is written with a random value
       at each edge from t-6 to t+12 around a refused packet (E1 63, E1 200,
       late, full buffer, ``tuser`` on the header, one word, good), and must
       read back exactly that value. Then ``RX_DROPS`` holds 0x0000_00FF and
       is written with 0 under strobe 0001, 10 edges after a write that
       clears ``rx_enable`` at each edge from t-1 to t+14, and 10 edges
       before one at each edge from t+2 to t+25, with the E1 63 header
       behind a fully active packet and a one-word packet of a full E1.
       0x0000_0100, 0x0000_0001 and 0 are each held to the window.
   * - ``refuse_two_reasons``
     - At a full E1 with a known expected number, with ``rx_enable`` set, a
       header with ``tuser``, a one-word packet, a packet whose count and
       bitmap differ, a packet with ``tuser`` on a payload word and a header
       with ``tlast`` and ``tuser`` each count in ``SLIP_DELETE``, and a late
       packet in ``RX_DROPS``. The six come again with ``rx_enable`` clear
       and count nowhere. E1 63, E1 200, a late packet, ``tuser`` on a
       header, a one-word packet and a good packet at another E1 are refused
       with ``rx_enable`` clear, and the first three counted with it set.
       Both counters are read after every packet.
   * - ``rx_enable_reset``
     - With ``rx_enable`` set, ``reg_rst_n`` alone is first sampled low at
       edge c, and an E1 63 header on an idle queue is sampled at each edge
       from c to c+6 (one pulse each). Headers sampled up to c+4 count in
       ``RX_DROPS`` and later ones do not. A fully active packet with
       ``tuser`` on its last word, and a good one, are sampled before the
       pulse and end after it: the first counts in ``RX_DROPS`` and the
       second commits. The next packet, with ``CTRL`` still clear, is
       refused.
   * - ``rx_enable_in_flight``
     - A packet of E1 8 with count 8 is held after its third word, and
       ``CTRL`` is cleared and ``RX_DROPS`` written with 0. The packet then
       ends: with ``tuser`` on its last word it counts in ``RX_DROPS``,
       and two good packets commit, the second adding 3 to ``LOST``. The
       next header is refused, and the same sequence number then commits
       with nothing lost.
   * - ``counter_write_short``
     - One E1 with short intervals at the gated sink. ``SHORT`` at 5 is
       written with 0 at each edge from n-2 to n+6 around a short packet's
       last word at edge n, and must read 1 for a write's edge up to n+2 and
       0 from n+3. At 0x0000_00FF under strobe 0001 it reads 0x0000_0100 or
       0x0000_0001 by the same rule, and ``TX_PACKETS`` written while
       ``SHORT`` counts keeps that step.
   * - ``counter_write_drop``
     - ``RX_DROPS`` around the header of an E1 63 packet on an idle queue and
       ``SLIP_DELETE`` around the header of a full E1's packet, each with
       its counting edge from 4 before the write's edge to 4 after, written
       with 0, and from 2 before to 1 after under strobes 0001 (at
       0x0000_00FF) and 1000 (at 0x00FF_FFFF). Either side is accepted, and
       every other counter is read after each write.
   * - ``counter_write_overrun``
     - The gated sink holds a drain's last word, and the next strobe comes
       at a chosen edge n with the word released to go at n+3, which makes
       an overrun. ``OVERRUN`` is written around it as ``RX_DROPS`` is in
       ``counter_write_drop``.

Counting edges seen
~~~~~~~~~~~~~~~~~~~

Each was read by the calibration of the counter-write tests (reads handshaken
edge by edge after the port edge) or from the outcomes of a sweep, in the
sign-off run below.

.. list-table::
   :header-rows: 1

   * - Event
     - Port edge
     - Counted at
   * - short packet
     - last word transferred at n
     - n+2, the interface's edge
   * - E1 63 header on an idle queue
     - header transferred at n
     - n+4
   * - header of a full E1 on an idle queue
     - header transferred at n
     - n+4
   * - overrun, last word held to n+3
     - strobe at n
     - n+5
   * - E1 63 header behind a fully active and a one-word packet
     - header transferred at t
     - t+7 (``RX_DROPS`` written at t+7 read 0x0000_0001, at t+8
       0x0000_0100)

Behind a one-word packet, the second word after the E1 63 header came at
t+3, so its window was t+1 alone. Behind the fully active and the one-word
packet it came at t+5, and the window was t+1 to t+3. Every write inside a
window decided the header (2 of 2 and 6 of 6 trials), so the design sampled
those headers at u-1. Writes at u-1 and u decided only later headers, and
on an idle queue writes at t decided the header and those at t+1 did not.
Of the 40 trials of ``rx_drops_write`` near a drop, 19 read 0x0000_0100
(counted before the write), 14 read 0x0000_0001 (after) and 7 read 0 (no
drop). The five with the write inside the window all read 0.

Review findings of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Finding
     - Case named
     - Shown by
   * - 1, the order of several reasons
     - ``refuse_two_reasons``
     - ``refuse_two_reasons`` as named, with two more full-buffer packets
       (``tuser`` on a payload word, ``tlast`` and ``tuser`` on the header)
   * - 2, the window at the ports
     - ``rx_enable_edges``
     - ``rx_enable_edges``. Behind the fully active packet a one-word
       packet was added, since without it the header was sampled at t+1 and
       the window was empty
   * - 3, the ``reg_rst_n`` edge
     - ``rx_enable_reset``
     - ``rx_enable_reset``, sampled at every edge from c to c+6, and a good
       packet across the reset besides
   * - 4, the ``RX_DROPS`` row
     - ``rx_enable_in_flight``
     - ``rx_enable_in_flight`` as named, with ``LOST`` after the write
   * - 5, the third outcome
     - ``rx_drops_write``
     - ``rx_drops_write``
   * - 6, documents and bench at 1.2
     - ``config``, ``inbound_errors``
     - ``config`` (``ID``) and ``inbound_errors``. The other documents and
       the unit benches in tests/unit are not part of this work
   * - 7, the ``ID`` decode
     - equivalence check, ``config``
     - ``config`` and every counter-write test read ``ID``. The equivalence
       check is outside the bench and was not run here

Runs of release 1.3
~~~~~~~~~~~~~~~~~~~

Before the results below, each new test was run alone in the simulator on
the release 1.2 RTL of d0c10da. Each failed there on ``ID`` at its first
read, and the five ``rx_enable`` tests also failed on ``RX_DROPS``. The
same tests were run on a copy of that RTL with only ``ID`` changed to
0x5CC0_0103, which gave the first failures below. The three counter-write
tests passed on that copy, as they must, since the 1.2 RTL counts those
events in the same way.

.. list-table::
   :header-rows: 1

   * - Test
     - First failure on the release 1.2 RTL with ``ID`` 0x5CC0_0103
   * - ``rx_enable_edges``
     - edge 637, idle queue, ``CTRL`` cleared at t-2: ``RX_DROPS`` 0
       expected, 1 seen
   * - ``rx_drops_write``
     - edge 633, ``RX_DROPS`` written at t-6 around a refused E1 63 packet:
       64d5bf6b expected, 64d5bf6c seen
   * - ``refuse_two_reasons``
     - edge 1147, header with ``tuser`` at a full E1 with ``rx_enable``
       clear: ``RX_DROPS`` 1 expected, 2 seen
   * - ``rx_enable_reset``
     - edge 1005, E1 63 header sampled at c+5: ``RX_DROPS`` 5 expected, 6
       seen
   * - ``rx_enable_in_flight``
     - edge 1345, the packet refused after the write: ``RX_DROPS`` 0
       expected, 1 seen
   * - ``counter_write_short``, ``counter_write_drop``,
       ``counter_write_overrun``
     - none (pass)

Where a test or a part of it passes on both RTLs, a fault was put into a
scratch copy of the release 1.3 RTL, and each such copy failed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - First failure
   * - the drop event gated by ``rx_enable`` as it stands at the drop, not
       at the header
     - ``rx_enable_in_flight``
     - edge 877, ``tuser`` on the last word after ``rx_enable`` was
       cleared: ``RX_DROPS`` 1 expected, 0 seen
   * - the header takes ``rx_enable`` through one more register
     - ``rx_enable_edges``
     - edge 833, idle queue, ``CTRL`` cleared at t: ``RX_DROPS`` 0
       expected, 1 seen
   * - ``tlast`` or ``tuser`` on the header counted in ``RX_DROPS``
       ahead of a full buffer
     - ``refuse_two_reasons``
     - edge 599, header with ``tuser`` at a full E1: ``RX_DROPS`` 0
       expected, 1 seen
   * - a write at the counting edge of ``RX_DROPS`` drops that edge's
       event
     - ``counter_write_drop``, ``rx_drops_write``
     - edge 9785, ``RX_DROPS`` at 0xFF written under 0001 with its event at
       the write's edge: 100 or 1 expected, 0 seen; edge 9763, the write at
       t+7 near a windowed drop: 100 or 1 expected, 0 seen
   * - the same for ``SLIP_DELETE``
     - ``counter_write_drop``
     - edge 10053, ab000000 or ac000000 expected, abffffff seen
   * - the same for ``OVERRUN``
     - ``counter_write_overrun``
     - edge 5893, 100 or 1 expected, 0 seen
   * - the same for ``SHORT``
     - ``counter_write_short``
     - edge 4271, ``SHORT`` written at its counting edge: 1 expected, 0
       seen
   * - ``SHORT`` counted one edge late
     - ``counter_write_short``
     - edge 2727, counting edge after the last word: 2 expected, 3 seen

The model's new rules were shown the same way, each by a copy of the bench
with one rule made wrong, on the release 1.3 RTL:

.. list-table::
   :header-rows: 1

   * - Wrong rule
     - First failure
   * - a write at u-1 lies inside the window
     - ``rx_enable_edges``, edge 2427, behind a one-word packet, write at
       t+2 with u at t+3: the model has an undecided drop
   * - ``reg_rst_n`` clears ``rx_enable`` where it is first sampled low
     - ``rx_enable_reset``, edge 679, ``RX_DROPS`` 1 expected by the model,
       2 seen
   * - no exact rule after 64 idle edges
     - ``rx_enable_edges``, edge 735, idle queue, write at t-1: the model
       has an undecided drop

The sign-off bench check was run twice on the bench and RTL of 92f7c73,
four threads, and all twelve runs passed both times. The first run
(``build/tb13/signoff_bench_head``) read a clean export of that commit.
The second (``build/tb13/signoff_bench``) read the working tree, which
also held an uncommitted change to ``rtl/scc_hold_latch.sv`` that is not
part of this release's bench (a simulation view of the hold latches). Cycles
are the ``clk`` edges to the end of a run, the same in both. CPU time is
that of the two-state simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - CPU (s), committed RTL
     - CPU (s), working tree
   * - ``workload``
     - 519,120
     - 126.6
     - 9.06
   * - ``random +seed=1``
     - 16,890
     - 3.74
     - 0.42
   * - ``random +seed=2``
     - 17,242
     - 4.10
     - 0.42
   * - ``outbound``
     - 12,838
     - 3.45
     - 0.29
   * - ``inbound_errors``
     - 4,472
     - 1.10
     - 0.11
   * - ``slips``
     - 25,898
     - 6.50
     - 0.59
   * - ``config``
     - 33,934
     - 8.46
     - 0.80
   * - ``bist``
     - 7,424
     - 1.85
     - 0.17
   * - ``reset_alone``
     - 14,434
     - 3.65
     - 0.36
   * - ``reset_transfer``
     - 16,724
     - 4.19
     - 0.38
   * - ``overrun_ready`` to ``counter_write_overrun``
     - 176,016
     - 44.5
     - 4.20
   * - ``enable_near_drain`` to ``rx_enable_in_flight``
     - 144,366
     - 35.6
     - 4.18
   * - all twelve
     - 989,358
     - 243.7
     - 21.0

The three counter-write tests add 26,078 cycles to the first comma list
(149,938 in release 1.2) and the five ``rx_enable`` tests 23,834 to the
second (120,532). Run alone in the simulator, they take 9,036 (``counter_write_short``),
10,778 (``counter_write_drop``), 6,362 (``counter_write_overrun``), 6,680
(``rx_enable_edges``), 11,600 (``rx_drops_write``), 2,568
(``refuse_two_reasons``), 1,662 (``rx_enable_reset``) and 1,414
(``rx_enable_in_flight``) cycles, each with its own start-up. On the
committed RTL the runs take 244 s together against the limit of 40 s, as
in release 1.2 (216 s), and the two comma lists grew from 35.2 s and 29.8
s. The limit is not met (section Bench run time below); the working-tree
column shows the simulation view that was tried there and not kept.

The coverage and mutant checks were run after them on the same working
tree, one at a time with four threads. Coverage (``build/tb13/signoff_coverage``)
reached 98.9% of the RTL's lines (969 of 980) and 97.7% of its branches
(425 of 435). The lines and branches left are those of release 1.2, among
them the rebuild's drops at a bitmap word with ``tlast`` or ``tuser``. The
mutant check (``build/tb13/signoff_mutants``) caught 30 of 30 mutants drawn
over all modules and 20 of 20 in control logic, six of them by a hang, in
560 s. No mutant of that draw was first caught by a run that holds a new
test.

Not shown by the bench
~~~~~~~~~~~~~~~~~~~~~~

- Every write inside a window decided the header, so the bench never saw
  the design take the other outcome that the interface allows there.
- A header with no second word after it has no u, and the interface then
  bounds its window only by the 64 idle edges. The model keeps such a
  window open, so a later ``CTRL`` write would leave its packet undecided.
  The new tests send the words that close every window they open, or place
  the header after 64 idle edges.
- No full-buffer packet lay inside a window, so an undecided
  ``SLIP_DELETE`` was never settled.
- A packet that would pass its header checks is never placed inside a
  window (the model refuses that stimulus).
- No ``CTRL`` write near a header also changes ``tx_enable``, and no
  ``rst_n`` falls while a refused packet is in flight, although the review
  worked both cases through.
- The ``RX_DROPS`` write near a windowed drop can come 10 edges before or
  after the ``CTRL`` write at the nearest, since one port takes one access
  at a time. The write at the drop's own counting edge, which the planted
  fault needed, came with the ``CTRL`` write at t+17, outside the window.
- ``OVERRUN`` is written only around an overrun made by a held last word at
  n+3, and ``SHORT`` only around short intervals with one word missing.
- The unit benches in tests/unit still expected ``ID`` 0x5CC0_0100 and
  were not run in release 1.3 (brought to map 1.3 in the section Compact
  derivative C1.0).

Bench run time
~~~~~~~~~~~~~~

The bench runs have been far over the 40 s limit since release 1.1
because of the simulation model of the hold latch cell. Sign-off compiles
the bench with its own model of each kit cell that the RTL places, and its
model of ``sg13g2_dllrq_1`` is an event process for each bit, woken by any
change of D, GATE_N or RESET_B. The 1,051 hold latches at the macro inputs
each add such a process and trigger, and the simulator evaluates every
trigger several times in each time step. The clock gates, modelled as a
level-sensitive latch and an AND gate, cost little beside them. A profile
of ``inbound_errors`` counted 1.62 G instructions with the cell model and
0.36 G with the view below, in about as many scheduling passes.

On the bench of that time, 772dbb2, which added the hold latches, took the
runs from 6.9 s (its parent 007609b) to 184.9 s of CPU. A simulation view
of ``scc_hold_latch`` that latches the whole word in one process brought
that commit back to 10.1 s. In sign-off's bench check on 074a81e it cut the
runs from 227.9 s (``build/benchspeed/signoff_bench_head``) to 20.5 s
(``build/benchspeed/signoff_bench_view``). Every run passed in both and
printed the same lines, and synthesis gave byte-identical netlists with and
without it, since synthesis does not read the view.

The view is not in the RTL, after three attempts. Under a define that only
simulation sets, sign-off's design check refuses it (``rtl/tool_switches``),
since simulation would read other code than synthesis. A plain latch
written in the RTL, with no switch, is refused by synthesis at these
inputs, and would rename the 1,051 cells that the metal-only change keeps.
The simulator's options in sign-off's bench check are sign-off's own.
Gate-level and mutant runs simulate the cell in either case, so the view
would not have shortened them. The limit is not met, and the project's
pending list holds it with this figure and cause.

.. list-table::
   :header-rows: 1

   * - Run
     - CPU (s), cell model
     - CPU (s), simulation view
   * - ``workload``
     - 118.1
     - 9.4
   * - ``random +seed=1``
     - 4.0
     - 0.4
   * - ``random +seed=2``
     - 4.4
     - 0.4
   * - ``outbound``
     - 3.0
     - 0.3
   * - ``inbound_errors``
     - 1.2
     - 0.1
   * - ``slips``
     - 5.7
     - 0.6
   * - ``config``
     - 8.4
     - 0.8
   * - ``bist``
     - 1.6
     - 0.2
   * - ``reset_alone``
     - 3.3
     - 0.4
   * - ``reset_transfer``
     - 4.0
     - 0.4
   * - ``overrun_ready`` to ``counter_write_overrun``
     - 40.4
     - 4.0
   * - ``enable_near_drain`` to ``rx_enable_in_flight``
     - 33.9
     - 3.6
   * - Total
     - 227.9
     - 20.5

Compact derivative C1.0
-----------------------

Release C1.0 has release 1.3's RTL, testbench and model unchanged, so the
bench, coverage and mutant figures are sign-off's on the same sources.

Unit benches
~~~~~~~~~~~~

Beside the block testbench, tests/unit holds thirteen unit benches, each a
self-checking module with its own file list, for the inbound path, the
outbound path and the infrastructure units. Each bench is compiled from the
RTL as it stands, with the kit's SRAM and cell models. ``make unit`` runs
each bench that takes ``COMPACT_GROUPS`` at both 64 and 128, and the
outbound bench also with random activity and backpressure, which makes 23
runs. A run passes only when the simulator ends cleanly and the bench's
last line reads ``NAME: PASS``. A compile error, a missing file, a run
longer than 120 s or a bench file with no run fails the target.

The benches expect register map 1.3 (Cording-SCC interface, Registers).
``ID`` reads 0x5CC0_0103, a counter write is handed from ``scc_regs`` to
``scc_counters`` in its acceptance cycle and loads at the write's edge with
that edge's step on top (Counter writes), and a packet refused with
``rx_enable`` clear is counted in no counter (Checks). The compaction,
packing and outbound benches now use the RTL's clock gate with the kit's
cell model instead of a model of their own.

Every bench was seen to fail on a damaged copy of the RTL or a corrupted
stimulus, in a scratch copy of the project:

.. list-table::
   :header-rows: 1

   * - Damage
     - Runs that failed
   * - ``BLOCK_ID`` 0x5CC0_0102
     - ``scc_regs`` (read of 0x0004), both smoke runs
   * - counter arming without ``~reg_rst``
     - ``scc_counters``
   * - index request without ``~mbist_active``
     - ``scc_idx_access``, both smoke runs
   * - the 2048x64 wrapper grants port B under a port A request
     - ``scc_sram``
   * - the release 1.3 drop gate taken out (``ev_rx_drop <= drop_now``)
     - both ``scc_inbound`` runs
   * - ``+corrupt`` on the stimulus
     - ``scc_expand``, ``scc_unpack``, ``scc_jitter_ctrl``, ``scc_inbound``
       (seven runs)
   * - ``ev_short`` without ``out_short``
     - both ``pack`` runs, four outbound runs, both smoke runs
   * - the prefix add of ``scc_compact`` made an OR
     - both ``compact`` runs, both random outbound runs
   * - the E1 enable ignored by the drain
     - both random outbound runs, both smoke runs
   * - the hold latch's source file removed, a syntax error in a bench, a
       time-out of 3 s, a bench file with no run, the simulator command
       removed
     - the runs concerned, each without a result line or with the target's
       own failure message

The overrun bench (``overrun_tb``) drives the whole block at its ports and
holds it to the interface's Overrun and Drain rules where the block
testbench does not go: a drain whose last word is transferred by edge n+2
of the next strobe's edge n (E1 0 alone with 5 active groups, the next
strobe from 2 cycles before the last word to 25 after it, and E1 62 alone),
a drain with no enabled E1 followed by a strobe 4 to 60 cycles later, a
marker held at the pins through the first drain's interval end, and a
header held after its drain was cut by a ``tx_enable`` clear. None of these
may count an overrun, and strobes 3 and 4 cycles before the last word must.
It also checks that an E1 enabled after a drain's last word is sent in the
next drain only, and that in a drain with no enabled E1 a write of
``E1_ENABLE`` accepted up to 3 cycles after the strobe counts for that
drain and one accepted 4 or more cycles after it does not. On the RTL
before the drain's busy flag was narrowed to its own words, both runs
failed on E1 0's drain, the drain with no enabled E1, the held marker, the
held header and the late enable of E1 62, and passed on E1 62's drain. On
the current RTL every case of both runs passes. The bench has one E1 per
drain with ``tready`` high in its first case. It sweeps no backpressure,
changes no ``E1_ENABLE`` bit while the scan heads for a higher E1, and cuts
no drain a second time while a closing word waits in the skid register.
Those cases were searched once with scratch benches at the block's ports, a
sweep of the cutting strobe against an uncut reference run over 14
scenarios (3,669 runs at width 64, 3,657 at 128) and 600 random runs of the
``E1_ENABLE`` rule at each width, with no miss on the current RTL and
misses in 5 scenarios on the RTL before the change (run 037); these benches
are not in the repository.

One damage survived: the SRAM wrapper capturing read data on every BIST
access rather than on reads only. The kit's behavioural SRAM model keeps
its output on a write without read enable, so no unit bench can see it.
It is listed here as a weakness of the unit benches.

``make unit`` is a CI step after the block testbench. It took 45.6 s of
wall time at ``TOOL_THREADS`` of 4 (``make ci-unit`` on the tree that added
the target).

Limits of the bench
-------------------

- The macro rule around ``A_BIST_EN`` (first round 4) can only be seen at
  the macro pins, which the bench does not reach. The bench shows that BIST
  accesses next to the edges are not needed and that functional traffic
  before and after BIST is correct.
- A receive word presented while ``rst_n`` is low cannot be seen at the
  ports, since the first interval after a reset is not sent.
- The interface lets the drain read an enable bit up to four enabled E1s
  past the last header transferred. The old bit was seen up to the second
  place in the bench and the third at another seed, never at the fourth,
  so the bench does not show that the fourth place is needed. A model
  that held only the first two places free passed the test alone at
  seed 1.
- Which words of an index load a write reached cannot be told at the
  ports, since one write changes one word. The bench checks that each
  packet used the old or the new word, not that a load met the write.
- The rebuild side of an index or reference write is checked word by word
  in the played words, so a rebuilt interval that took old values in one
  word and new in another of the same frame (or of the same far word)
  would pass.
- No run shows a packet decided with a mix of old and new references by
  frame. ``ref_change`` saw such packets only when run alone.
- The counters are compared at the end of each run, and read while they
  change only in the counter-write tests. A counter wraps only from a
  preset (``counter_wrap``), and ``counter_carry`` still takes ``LOST``
  from zero past bit 16 and no further. A ``LOST`` step of 252 to 255
  cannot be sent, because a packet 1 to 4 behind the expected sequence
  number is dropped as late, so 251 is the largest step run.
- Up to release 1.2 the events of ``RX_DROPS``, ``SLIP_DELETE``,
  ``OVERRUN`` and ``SHORT`` were never placed at a write's edge. The tests
  of release 1.3 place them there (``SHORT`` at its exact edge, the others
  on either side), but ``OVERRUN`` only after a held last word and
  ``SHORT`` only with one word missing (section Release 1.3).
- The counting edges of ``SLIP_REPEAT`` and of a commit were measured only
  in quiet conditions (one request or one 35-word packet, no other
  traffic). The interface gives them no port edge, so a write near them
  is held only to one of the two values, and the side is reported, not
  judged.
- ``counter_clear`` does not meet an event at its writes' edges. Its
  quiet window (32 edges after the last outbound word, 80 after the last
  inbound word) is longer than every counting delay measured after a
  word (2 for ``TX_PACKETS`` and, for a commit, 47 from the header of a
  35-word packet), and a longer delay in traffic would fail the test
  rather than pass it.
- The equivalence of the gated netlist of release 1.2 (review finding 8)
  is outside the bench and was not run here.
- An overrun while the drain is busy with nothing to send (the front
  scanning disabled E1s) is not run.
- Whether a request of the count-2 sweep meets the commit in its very cycle
  cannot be seen at the ports; offset 26 does if the commit's cycle does
  not move with the offset.
- No header of a full E1 is taken before that E1's word-31 request, and
  the design took no header of the freed-slot case as a slip by deletion,
  so that outcome was never seen.
- A BIST write that also reads its macro cannot be told at the ports from
  one that does not (the survivor above).
- Scan is not exercised.
- The hold latches are transparent in the simulator's cell model, but no
  run looks at the macro pins in the low phase; the values sampled at the
  rising edge are judged through the ports only.

After the RTL of dc70cf3 the counters' single ``write_seen`` register
became eight ``write_armed`` registers (eb43793), with the same behaviour
at the ports. Sign-off run r15 (``--record``, on the release 1.2 change
layout) ran the bench on that RTL: all twelve runs passed, coverage 98.9%
of lines and 97.7% of branches, mutants 30 of 30 and 20 of 20 of the
control logic, and gate-level simulation of the final netlist passed.

