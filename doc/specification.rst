Cording-SCC specification
=========================

Cording-SCC is the Abis subchannel compressor and reconstructor of the
hub-site backhaul gateway. It carries one channelized STM-1 (63 E1) as
pseudowires. Outbound, it drops the 16 kb/s subchannels that are idle or
silent for a whole 1 ms interval and packs the rest behind a bitmap.
Inbound, it rebuilds the dropped subchannels from reference sequences and
plays the E1s out through a jitter buffer.

The block is ``cording_scc``, one flat level on IHP SG13G2, closed at
86.016 MHz at the 15-year grade. Release 1.1 holds 52,524 standard cells as
placed, against at most 53,000 planned for it, and ten single-port SRAM
macros. Of these, 35,228 come from synthesis (24,228 logic cells, 8,610
registers and 1,051 latches, 1,339 shared tie cells), 10,840 from placement
repair, 669 from setup repair at the tree, 2,068 from the clock tree, 1,341
from the scan-enable tree and 2,374 from hold repair (runs 022 and 023).
Release 1.0 held 59,646, of which 6,544 hold buffers, most of them at the
SRAM inputs (run 015). The first plan of about 32,000 counted the
synthesized logic and registers only. The ports and registers, and everything that is
seen at them, are specified in the Cording-SCC interface document. This
document gives the structure, the memories, the clocking and the budgets.

Data path
---------

Outbound, ``scc_rx`` writes each mapper word into the interval buffer, four
1024x64 macros (one per quarter frame), at {half, E1, frame}. The buffer is
double: while one half fills, the drain reads the half completed at the
last interval end. ``scc_drain`` then takes the enabled E1s in ascending
order. For each E1 it loads the 128 near-end indices (eight reads of
``u_idx_near``), runs a match pass over the eight frame lines of the E1 to
find the active groups (``scc_match``), and then a pack pass over the same
eight frame lines, in which ``scc_compact`` moves the active groups of each
frame line to the low end and ``scc_pack`` appends them to the 64-bit
stream behind the header and bitmap. The index load and match pass of the
next E1 overlap the pack pass of the current one.

Inbound, ``scc_rebuild`` checks each packet's header, sequence number and
length and loads the far-end indices of its E1 from ``u_idx_far``.
``scc_unpack`` takes each frame's active groups from the stream,
``scc_expand`` spreads them to their group positions, and ``scc_fill``
puts the reference bits into every suppressed group. The frame line is
written to the jitter buffer, four 2048x64 macros, at {E1, slot, frame}.
``scc_jitter_ctrl`` keeps each E1's read slot, committed count and started
flag. ``scc_playout`` answers the mapper's requests in a fixed five-cycle
pipeline.

Configuration runs on ``reg_clk`` in ``scc_regs``. The event counters run on
``clk`` in ``scc_counters``. Index-table accesses from the configuration
port are carried out on ``clk`` by ``scc_idx_access``. ``scc_mbist``
registers the BIST port and returns BIST read data.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``cording_scc``
     - both
     - top level: units, ten SRAM wrappers, connections only
   * - ``scc_reset``
     - both
     - registers ``rst_n`` and ``reg_rst_n`` at their pins and distributes them
   * - ``scc_outbound``
     - ``clk``
     - outbound path: ``scc_rx`` and ``scc_drain``
   * - ``scc_rx``
     - ``clk``
     - receive registers, interval buffer writes, halves, word counts
   * - ``scc_drain``
     - ``clk``
     - E1 sequencing, index load, match and pack passes, overrun
   * - ``scc_match``
     - ``clk``
     - group match over eight frames, active bitmap
   * - ``scc_compact``
     - ``clk``
     - moves a frame line's active groups to the low end
   * - ``scc_pack``
     - ``clk``
     - header, bitmap and payload words onto ``m_axis_``
   * - ``scc_inbound``
     - ``clk``
     - inbound path: rebuild, jitter control and playout
   * - ``scc_rebuild``
     - ``clk``
     - ``s_axis_`` registers, header checks, sequence table, index load
   * - ``scc_unpack``
     - ``clk``
     - takes each frame's active groups from the stream
   * - ``scc_expand``
     - ``clk``
     - spreads packed groups to their group positions
   * - ``scc_fill``
     - ``clk``
     - reference bits for suppressed groups
   * - ``scc_jitter_ctrl``
     - ``clk``
     - read slot, count and started flag of each E1
   * - ``scc_playout``
     - ``clk``
     - five-cycle playout pipeline
   * - ``scc_regs``
     - ``reg_clk``
     - AXI4-Lite slave and registers
   * - ``scc_counters``
     - ``clk``
     - event counters
   * - ``scc_idx_access``
     - ``clk``
     - index-table accesses from the configuration port
   * - ``scc_mbist``
     - ``clk``
     - BIST port registers and read data
   * - ``scc_sram_1024x64``, ``scc_sram_2048x64``, ``scc_sram_512x64``
     - ``clk``
     - SRAM wrappers
   * - ``scc_clock_gate``
     - ``clk``
     - clock gate wrapper around ``sg13g2_slgcp_1``

SRAM wrappers
~~~~~~~~~~~~~

Each wrapper holds its macro as ``u_sram``, ties ``A_DLY`` high and joins
``A_CLK`` and ``A_BIST_CLK`` to ``clk``. It has two functional request
ports, A and B, each with request, write, address, write data and bit mask.
Port A always wins. Port B is granted in any cycle in which A does not
request. The wrapper registers the winning request at edge n, the macro
takes it at edge n+1, and read data appears on the wrapper's output
register after edge n+2. The same output register returns BIST reads.

A hold latch (``sg13g2_dllrq_1``, open while ``clk`` is low, ``RESET_B``
tied high) stands between each input register and its macro pin. It opens
at the falling edge after edge n and closes at edge n+1, so the macro's
inputs change half a period after the edge at which the macro samples
them. The latches change no value that the macro samples, only the time at
which its inputs change (see the clock tree document, section Macro
inputs).

.. list-table::
   :header-rows: 1

   * - Macros
     - Port A
     - Port B
   * - ``u_ivb_q0`` to ``u_ivb_q3``
     - receive writes
     - drain reads
   * - ``u_jtb_q0`` to ``u_jtb_q3``
     - playout reads
     - rebuild writes
   * - ``u_idx_near``
     - drain reads
     - configuration accesses
   * - ``u_idx_far``
     - rebuild reads
     - configuration accesses

The BIST inputs are registered a second time, once for the whole block in
``scc_mbist``, and held by latches as above. Write, read, address, write
data and mask from these latches drive the BIST pins of all ten macros.
Each wrapper keeps its own registered and latched ``A_BIST_MEN`` (the
macro's select, with the guard below) and ``A_BIST_EN``. The wrapper's
select register takes the select decoded from the pin registers of
``scc_mbist``, and the shared stage takes those same pin registers, so both
reach the macro in the same cycle and every macro pin carries at each
sampling edge the value that a register stage in each wrapper gave in
release 1.0. ``A_BIST_EN`` of every macro follows the registered
``mbist_en`` alone. For the cycle before and the cycle after ``A_BIST_EN``
changes, the wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low, as the macro
allows no access then.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Address
     - Words used
   * - ``u_ivb_q0`` to ``u_ivb_q3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - {half, e1[5:0], frame[2:0]}
     - 1008 of 1024
   * - ``u_jtb_q0`` to ``u_jtb_q3``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - {e1[5:0], slot[1:0], frame[2:0]}
     - 2016 of 2048
   * - ``u_idx_near``, ``u_idx_far``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - {e1[5:0], word[2:0]}
     - 504 of 512

Reading the four quarter macros of a buffer at one address gives a
256-bit frame line.

Compaction width
----------------

The parameter ``COMPACT_GROUPS`` sets how many groups ``scc_compact`` and
``scc_expand`` move in one cycle: 128 (one frame line a cycle) or 64 (two
cycles a frame line). The drain is bound by the output stream at either
value: a fully active E1 needs 35 output cycles against 8 or 16 compaction
cycles. The first synthesis was made at both values, and the one with the
smaller placed cell count, 64, is kept (run 005).

Budgets
-------

Drain. With all 63 E1 fully active and ``tready`` always high, the drain
sends 63 x 35 = 2,205 words. About 30 cycles go to starting the first E1,
and receive writes take at most one drain read cycle in 42, about 60
cycles in all. The drain therefore ends about 2,300 cycles after the
interval end, against the limit of 3,440 (the 40 us pseudowire budget).
In loopback the rebuild's index load holds ``s_axis_tready`` low for up to
8 cycles a packet, which lengthens the drain to about 63 x 43 = 2,709
cycles.

Playout. A request sampled at edge 0 is answered at edge 5:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - request registered at the west pins
   * - 1
     - read slot looked up, address registered by the wrapper
   * - 2
     - macro takes the address (the address crosses the macro field in cycle 1 to 2)
   * - 3
     - ``A_DOUT`` captured in the wrapper's output register beside the macro pins
   * - 4
     - quarter selected, word registered at the west pins

SRAM read. At the slow corner clock to ``A_DOUT`` is 9.0 ns for the
2048x64, 7.3 ns for the 1024x64 and 6.4 ns for the 512x64. With 5% OCV and
the 6% aging derate (late factor 1.05 x 1.06 = 1.113) the 2048x64 takes
about 10.0 ns of the 11.625 ns period. Uncertainty takes 0.35 ns and setup
about 0.25 ns, which leaves about 0.9 ns for skew and wire. ``A_DOUT``
therefore goes straight into a register beside the pins. Logic elsewhere is
cut at about 8 ns of derated delay at slow.

SRAM input hold. ``A_DIN`` and ``A_BM`` need about 1.05 ns of hold at slow
and 0.41 ns at fast, ``A_ADDR`` 0.85 and 0.34 ns. Since release 1.1 the hold
latches in front of the pins meet it with about half a period to spare, and
no delay cell stands at a macro input. The macro clocks are still set about
0.25 ns early within the 0.6 ns skew budget, for the read path into the
capture registers, and that advance comes off the half period from a latch
to its pin.

Interval ends and changes in traffic
------------------------------------

The rules that these give at the ports are in the Cording-SCC interface
document, under Drain, Overrun, Registers and Changes in mid-traffic.

Overrun. The strobe passes the receive pin register and two registers of
``scc_rx`` before it reaches ``scc_drain`` as the interval end, three
cycles in all. At that edge the drain's front, match and compaction are
cleared, and ``scc_pack`` drops the word in its output skid register,
which was never presented. The word at the pins stays, and the closing
word follows it when the last word loaded at the pins did not end its
packet. The drain counts an overrun when it is still busy at that edge
with words of its own: an enabled E1 at or above the front's scan
position, an E1 in its index load, match, result or pack stages, or its
own word in the packer, the skid register or at the pins, which includes a
last word that is presented but not yet transferred. ``scc_pack`` marks
each word at the pins and in the skid register as the drain's own or not,
so the marker, a closing word and a word held after a cut make no overrun.
The front stops as soon as no enabled E1 lies at or above its scan
position, and a drain with no enabled E1 is never busy.

``E1_ENABLE``. The front reads an E1's enable bit as it scans that E1, just
before the E1's index load, and the bit is not read again in that drain.
The front also stops once no bit at or above its scan position is set.
Behind the front, one E1 waits in the packer, one in the result register
and one in the finished match, so the front can be four enabled E1s past
the one whose header was last transferred (the packer's header may still
sit in the skid register). An E1 that is skipped is skipped whole, and one
that is scanned is sent whole, so a change near the drain never cuts or
reorders a packet.

Index words. A near or far index load reads its eight words on port A of
``u_idx_near`` or ``u_idx_far`` in eight consecutive cycles. Port A always
wins, so a configuration write that meets a load waits for its end, and
each load in fact uses the table as it stood when the load began. The
interface allows a mix of old and new words, which leaves room for a load
that shares its cycles.

``REF_k``. ``scc_match`` takes the reference column of each frame into a
register as that frame's line is read, so a write splits a match between
frames, never within one. ``scc_fill`` reads the references in each cycle
in which it writes a part of a frame line, which with ``COMPACT_GROUPS`` of
64 is one half (groups 0 to 63, then 64 to 127). A write can therefore
split a rebuilt frame line between its halves, but never a 64-bit word.

Counters. ``scc_counters`` holds eight plain 32-bit adders, each stepping
by one (``LOST`` by up to 255) and wrapping modulo 2^32. The events are
registered once (``event_step``, ``lost_step``) before they are added.

The rebuild registers its drop event with the header's ``rx_enable``
(``header_rx_enable``, taken with the header word) as a gate: a drop
counts only if the packet's header was sampled with ``rx_enable`` set.
Every state after the check is reached only through a packet that was
taken, whose ``header_rx_enable`` is set, so the gate acts on the check's
refusals alone and a refused packet still leaves one drop or none. This
is the change of release 1.3, which also sets ``ID`` to 0x5CC0_0103; it
is made on the release 1.2 layout with spare cells and new metal only
(Cording-SCC releases, Release 1.3).

Since release 1.2 a counter can be written (Cording-SCC interface,
Counter writes). ``scc_regs`` decodes a write to 0x0040 to 0x005C in
its acceptance state, a ``reg_clk`` register that lasts one ``reg_clk``
cycle, and hands the counter index, the strobes and the data, all
``reg_clk`` registers held through that state, to ``scc_counters``.
There eight ``clk`` registers, ``write_armed``, one per counter, take the
decoded write at the first ``clk`` edge that sees it (the middle edge of
the acceptance cycle), unless one of them is already set, so the counter
loads at the next edge, the one that coincides with the ``reg_clk`` edge
of acceptance, and never twice; the armed register then clears itself.
The load thus comes straight from a register, and the address decode
lies before ``write_armed``, not in front of the counter's add.
``write_armed`` has no reset: the decoded write comes from the ``reg_clk``
state machine, which ``reg_rst`` clears, a set register clears itself at
the next edge, and a reset by ``rst`` would lose a write whose middle edge
falls in the last cycle of ``rst``. ``reg_rst`` is folded into the arming,
which is the same as blocking the load, since ``reg_rst`` changes only at
``reg_clk`` edges; it never blocks the step. At the write's edge the
counter loads its own value with the strobed bytes replaced, plus that
edge's step; ``rst`` clears the counter instead. Each counter's clock gate
opens for the write too.

The write path runs from ``write_armed`` and from the ``reg_clk`` data
and strobe registers into all 256 counter bits, within one ``clk`` period
(``reg_clk`` and ``clk`` are related, rising edges aligned), although the
write data is stable for two. It adds a byte select in front of each
counter's add. The add is written as the low byte's sum whose carry
selects the upper three bytes or their increment; synthesis maps it as it
sees fit (release 1.2 run record of the change).

Clocking
--------

``clk`` and ``reg_clk`` enter at the north edge. Their roots sit at the
south end of the north channel, and their trunks run on Metal4 and Metal5 at
twice the minimum width and spacing (0.4 um wide, 0.42 um apart), down the
channel and east-west along both bands, tapped by local trees. Clock nets
above the leaves have their wires on Metal4 and Metal5 only; the via stacks
and landing pads at buffer pins are allowed. The leaves are sized for
150 ps of slew at every register clock pin at the typical corner (about
0.23 ns at slow), and every clock-tree pin stays under 0.4 ns at every
corner. Skew is within 0.6 ns over all ``clk`` sinks, macro clock pins
included. ``reg_clk`` is balanced to ``clk`` at the crossing registers.

Clock gates (``scc_clock_gate``) switch the drain, compaction, packing and
expansion pipelines, which idle for most of each interval. Since release
1.1 they also hold the per-E1 tables that load at a packet's commit or an
interval end (expected sequence numbers, jitter slots and counts), the
per-E1 word counts, which load with each received word of their group of
eight E1s and close at the interval end, the event counters and a few wide
registers that load rarely (see the clock tree document, section Clock
gating). Every register of these release 1.1 groups that has a reset has
``rst`` in its gate's enable. The test enable of every gate is
``scan_en``.

Scan
----

Every flip-flop is scanned. Eight chains of equal length (within 5%) are
stitched by placement after global placement. Each chain runs through the
``reg_clk`` flip-flops first and passes to ``clk`` through a lockup latch.

Grade
-----

The 15-year grade tightens the kit and the constraints at build time:

- a 6% late derate on cell and net delays for end-of-life aging, on top of
  the 5% OCV (late 1.113, early 0.95) in the aged modes;
- a maximum transition of 1.0 ns on data nets and 0.4 ns on clock nets;
- clock nets above the leaves on Metal4 or Metal5 only, at twice the
  minimum width and spacing.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Derates
   * - ``func``
     - ``clk`` 11.625 ns, ``reg_clk`` 23.25 ns
     - OCV 5% and aging 6%
   * - ``func_unaged``
     - the same
     - OCV 5%
   * - ``shift``
     - both pins 50 ns, ``scan_en`` high
     - OCV 5% and aging 6%
   * - ``shift_unaged``
     - the same
     - OCV 5%

Setup is checked at the slow corner (1.08 V, 125 C), hold at the slow and
fast corners, with 350 ps setup and 50 ps hold uncertainty.

Protocol models
---------------

The ordering and replay rules of the inbound path were model-checked in
Murphi before the RTL was written (``make model``, outside CI; both models
finish in under a second). Each model is also run in a known-bad variant,
which must fail. The bench's ``slips`` run has a directed case for each
counterexample: the freed slot taken at once for the pipeline model's first,
the repetition at count 1 for ``bad_advance`` and the commit against an
advance at count 2 for ``bad_count``.

``model/pw_messages.m`` treats one E1 at the level of packets. The sender
numbers its intervals, and the network loses, repeats and reorders packets
while no packet is older than the four-interval window. The receiver keeps
the sequence window, the four jitter slots and the playout rules of the
interface document. It checks that a packet is never written into the slot
being played, that playout never goes back to an older interval, and that a
started E1 always holds its playing slot. The sequence field is 3 bits wide
in the model (8 bits in the block), so it wraps within the run.

``model/jitter_pipeline.m`` treats one E1 cycle by cycle: header, frame
writes and commit of the rebuild, and the five-cycle playout with its
table update at edge 1 and its macro read at edge 2. It checks that the
count always equals the number of committed slots when a commit and an
advance fall in the same cycle, that a playout read only sees a whole
committed packet, and that a frame write never hits the slot being played.
Packets have two frames in the model, not eight.

Decisions that the models forced:

- the count has one update a cycle, count + commit - advance, and the
  advance is decided on the count before the update;
- a slot freed by an advance can be allocated in the next cycle, because its
  first frame write reaches the macro at least two edges later, after the
  last read of the old interval (the first counterexample of the pipeline
  model came from retiring the slot before that read);
- with delays bounded by the window, packets are played in order. After an
  outage of 252 to 255 intervals (modulo 256) up to four further packets
  are dropped as late before the sequence is taken up again.

The models leave out several E1s at once (their state is separate apart
from the macro port, whose priority is modelled), the far-end index tables,
the packet contents and the register interface.
