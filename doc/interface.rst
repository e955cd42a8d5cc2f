Cording-SCC interface
=====================

This is the behaviour of ``cording_scc`` as seen at its ports and registers.
It is complete enough to verify the block from. Numbers that a testbench
needs are stated here once. Clocks and resets come first, then each port
group in the order of the data flow, then the registers.

Conventions
-----------

An edge is a rising edge of ``clk`` unless ``reg_clk`` is named. "Sampled
at edge n" means the input is registered at its pin at edge n. Every input
is registered at its pin and every output is driven by a register at its
pin, so no combinational path crosses the block.

An E1 is one of 63 tributaries, numbered 0 to 62. An interval is 1 ms and
holds 8 frames. A frame of one E1 is 256 bits, carried as four 64-bit
words (quarters 0 to 3). A group is one 16 kb/s subchannel: 2 bits of each
frame, 16 bits of each interval. Group g (0 to 127) lies in quarter g/32,
at bits 2(g mod 32)+1 to 2(g mod 32) of that quarter's word. Written as a
256-bit frame line {quarter 3, quarter 2, quarter 1, quarter 0}, group g
is at bits 2g+1:2g.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Relation
   * - ``clk``
     - 86.016 MHz
     - 11.625 ns
     - core clock, 42 times the E1 rate
   * - ``reg_clk``
     - 43.008 MHz
     - 23.25 ns
     - synchronous to ``clk``, its rising edge on every second ``clk`` rising edge

There is no asynchronous input. Every crossing between ``clk`` and
``reg_clk`` is a timed single-cycle path, and the block has no
synchronizer. In scan shift both clock pins carry the same 20 MHz clock
in phase.

The duty cycle of ``clk`` at the pin must lie between 45% and 55%. Since
release 1.1 the latches in front of the SRAM inputs launch at the falling
edge of ``clk``, and the constraints time those paths against the shortest
low phase.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low and synchronous to their own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Kept
   * - ``rst_n``
     - 16 ``clk`` cycles
     - receive halves and word counts, drain and packer, rebuild and its
       sequence table, jitter pointers and started flags, playout pipeline,
       event counters, the ``clk`` side of the index-table handshake
     - SRAM contents (index tables, interval and jitter buffers), all
       registers of the ``reg_clk`` domain
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (16 ``clk`` cycles)
     - every configuration register to its reset value (the counters
       keep theirs), the AXI4-Lite slave, a pending index-table access not
       yet handed to the ``clk`` side, any index-table response; an access
       already handed over may still be carried out (see the table below)
     - everything in the ``clk`` domain

Each reset is registered at its pin and once more for distribution, so it
acts two edges after it is sampled. Let j be the first ``clk`` edge at which
``rst_n`` is sampled low and r the first at which it is sampled high again.
The ``clk`` domain is held in reset at edges j+2 to r+1, and whatever is
under way there at j+2 is dropped. For ``reg_rst_n``, j' and r' are the
same ``reg_clk`` edges, and the ``reg_clk`` domain is held in reset at
``reg_clk`` edges j'+2 to r'+1. The edges below were measured at the
block's ports (run 036).

.. list-table:: Ports at ``rst_n``
   :header-rows: 1

   * - Ports
     - Entry
     - Exit
   * - ``m_axis_``
     - ``tvalid`` as usual up to edge j+2, so a word can still be
       transferred at j+1 or j+2; low from j+3, with no closing word
     - the marker presented from edge r+3 at the earliest
   * - ``s_axis_``
     - ``tready`` as usual up to edge j+2 and low from j+3. A word
       transferred at j+2 or earlier is lost with its packet unless the
       packet was committed.
     - ``tready`` high from edge r+3
   * - ``tdm_rx_``
     - a word sampled at edge j or earlier is written to the interval
       buffer; words sampled at j+1 to r+1 and strobes sampled at j to r+1
       are ignored
     - words and strobes sampled at r+2 or later taken
   * - ``tdm_pl_``
     - requests sampled at j-3 or earlier answered, the last at edge j+2;
       requests sampled at j-2 to r+1 not answered
     - requests sampled at r+2 or later answered, the first at edge r+7
   * - Event counters
     - cleared at edges j+2 to r+1; a read accepted at edge j+3 or later
       returns zero until an event is counted
     - a counter write takes effect from edge r+2; the marker counts at
       edge r+5 at the earliest
   * - Index tables
     - AXI4-Lite accesses to them wait from edge j+2; other accesses
       proceed
     - a waiting access reaches its table at edge r+3 at the earliest

``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``
and ``s_axil_rvalid`` are as usual up to ``reg_clk`` edge j'+2, so a
response presented at j'+1 or j'+2 completes if ``bready`` or ``rready`` is
high there, and they are low from j'+3 to r'+2. An access is accepted two
``reg_clk`` edges after its valids are first sampled, and its fate at
``reg_rst_n`` follows from the edge at which that happens.

.. list-table:: Accesses at ``reg_rst_n``
   :header-rows: 1

   * - Valids first sampled at
     - Outcome
   * - j'-3 or j'-2
     - an index-table access is carried out after the reset has taken
       effect, with no response
   * - j'-1
     - accepted at j'+1, response presented at j'+2. A register write
       takes effect at j'+1 and is set back to its reset value at j'+2, so
       the ``clk`` domain sees it at two ``clk`` edges. A counter write
       takes effect and is kept. An index-table access is not started and
       has no response.
   * - j'
     - accepted at j'+2, with no effect and no response
   * - j'+1 to r'
     - ignored
   * - r'+1 or later
     - accepted as usual, at r'+3 at the earliest, also when the valids
       are held through the reset

A write whose valids were sampled at the ``reg_clk`` edges before
``reg_rst_n`` is first sampled low may therefore still be carried out, even
if the master withdraws it in reset, as AXI4 requires, and no handshake
follows. While the ``reg_clk`` domain is in reset, the ``clk`` domain sees
every register at its reset value. Because ``CTRL`` then reads zero,
``reg_rst_n`` alone stops the drain from the next interval end and discards
inbound packets without counting them (see ``CTRL`` and Checks). ``CTRL``
clears at the edge at which the ``reg_clk`` domain's reset takes effect,
two ``reg_clk`` edges after ``reg_rst_n`` is first sampled low at the pin.
A header sampled after that edge is discarded uncounted, and one sampled at
or before it is judged and counted as usual.

A testbench can rely on an access presented two ``clk`` cycles after
``rst_n`` rises (two ``reg_clk`` cycles after ``reg_rst_n`` rises) being
accepted.

After ``rst_n``:

- the first ``tdm_rx_ivl`` only swaps the interval halves and starts no
  drain, because the half before it was only partly written;
- the packer sends one marker packet before any other (see Outbound
  packets);
- inbound words are discarded up to and including the first word with
  ``s_axis_tlast`` set;
- every E1's expected sequence number is unknown, its jitter count is 0,
  its read slot 0 and its started flag clear.

Receive port (``tdm_rx_``)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``tdm_rx_valid``
     - 1
     - in
     - a word is present
   * - ``tdm_rx_e1``
     - 6
     - in
     - E1 number of the word
   * - ``tdm_rx_widx``
     - 5
     - in
     - word index {frame[2:0], quarter[1:0]}
   * - ``tdm_rx_data``
     - 64
     - in
     - the word: eight timeslots of one quarter frame
   * - ``tdm_rx_ivl``
     - 1
     - in
     - interval end strobe, one cycle

There is no backpressure. A word is taken in every cycle that
``tdm_rx_valid`` is high. It is written to the interval buffer of the
current write half, at E1 ``tdm_rx_e1``, frame ``widx[4:2]`` and quarter
``widx[1:0]``. A word for E1 63 is ignored. A later word for the same E1
and index overwrites the earlier one. Words are ignored while ``mbist_en``
is high and around ``rst_n`` as given in Resets.

A word presented in the same cycle as ``tdm_rx_ivl`` belongs to the
interval that ends. At ``tdm_rx_ivl`` the halves swap and, except for the
first strobe after ``rst_n``, the completed half is handed to the drain.
The strobe comes once per interval, nominally every 86,016 cycles. Strobes
fewer than 4 cycles apart are forbidden.

The block counts the words of each E1 in each interval. An E1 whose count
is not exactly 32 at the interval end has a short interval: its packet is
still sent, with ``tuser`` set, and the ``SHORT`` counter counts it. The
mapper delivers one word every 42.67 cycles on average (63 E1 x 32 words
per 86,016 cycles).

Outbound packets (``m_axis_``)
------------------------------

``m_axis_`` is an AXI4-Stream master with ``tvalid``, ``tready``,
``tdata[63:0]``, ``tkeep[7:0]``, ``tlast`` and ``tuser`` (one bit). A word
is transferred at an edge where ``tvalid`` and ``tready`` are both high.
Once ``tvalid`` is high it stays high, with the word unchanged, until the
word is transferred, except that ``rst_n`` drops it (see Resets).

Drain
~~~~~

At each interval end (other than the first after ``rst_n``), if
``CTRL.tx_enable`` is set, the drain takes the completed half and sends one
packet for each enabled E1, in ascending E1 order. ``CTRL.tx_enable`` is
read at the interval end only.

The drain scans the E1s in ascending order and takes an E1 whose enable
bit is set when the scan reaches it, just before that E1's index load. The
scan stops as soon as no bit at or above its position is set. The index
load and match pass run ahead of the output, so the scan may reach an E1
while the packets of up to four enabled E1s before it are still to be
sent. For a change of ``E1_ENABLE``
accepted during a drain, let p be the E1 whose header was last transferred
and count the E1s above p whose bits have stayed set from the start of the
drain to the change:

- the change applies to every E1 above the fourth of them;
- it does not apply to p or to any E1 below p in this drain;
- for the E1s above p up to the fourth of them, or for every E1 above p
  when fewer than four are counted, the outcome is free. Each such E1 is
  either sent, with its whole packet in its place in E1 order, or not sent
  at all. The other packets of the drain are not affected.

A drain ends when its last word is transferred. A drain that finds no E1
enabled sends nothing and ends at once. With the strobe sampled at edge n,
it reads the bits as they stand after edge n+3, so a write accepted at n+3
or earlier counts for it and a later one does not (run 037). A change of
``E1_ENABLE`` accepted after the drain has ended applies to the next drain
only, so an E1 above p that is enabled after the drain's last word has been
transferred is sent in the next drain. The next drain follows the new bits
for every E1.

For each E1 the drain reads its 128 near-end indices from the near index
table (``IDX_NEAR`` words {e1, 0} to {e1, 7}) and decides each group:
group g is suppressed when, for all frames f = 0 to 7, its 2 bits in frame
f equal bits 2f+1:2f of reference sequence ``REF[idx[g]]``. Otherwise the
group is active.

Packet format
~~~~~~~~~~~~~

A packet has a header word, two bitmap words and ``ceil(count/4)`` payload
words, where count is the number of active groups (0 to 128). A fully
active E1 gives 35 words, a fully suppressed one 3.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - E1 number (0 to 62; 63 in the marker packet)
   * - 15:8
     - count, the number of active groups
   * - 31:16
     - interval sequence number
   * - 63:32
     - zero

The bitmap words carry bit g set for active group g: groups 0 to 63 in the
first word and 64 to 127 in the second, group 64k+b at bit b of word k.

The payload carries 2 bits of each active group of each frame: frame 0's
active groups in ascending group order, then frame 1's, and so on to frame
7. Bits are packed from bit 0 of the first payload word upwards, so the
value of the r-th active group (r from 0) in frame f is at payload bit
offset 2(f x count + r). The payload holds 16 x count bits.

``tkeep`` is 0xFF on every word except the last payload word, where it
marks the bytes that hold payload bits: 2 x (count mod 4) bytes from byte
0, or all 8 when count is a multiple of 4. ``tlast`` is set on the last
word (the second bitmap word when count is 0).

``tuser`` is set on every word of a short interval's packet, on the
closing word of a cut packet, and on the marker packet. It is clear
otherwise.

The sequence number counts intervals: the interval ended by the k-th
``tdm_rx_ivl`` after ``rst_n`` (k of 2 or more) has number k-2, modulo
65,536. Every E1 of one interval carries the same number, and intervals
that are not sent (``tx_enable`` clear) still use their number.

Marker packet
~~~~~~~~~~~~~

After every ``rst_n``, the first word sent is a one-word packet: header
with E1 field 63, count 0, sequence 0, ``tkeep`` 0xFF, ``tlast`` and
``tuser`` set. It is sent regardless of ``CTRL``. A receiver that was not
reset takes it as the end of any packet cut by the reset and discards it
as bad, so a cut packet can never be joined to the next one.

Overrun
~~~~~~~

If the drain has not sent its last word when the next interval ends, the
``OVERRUN`` counter counts one, the rest of the old interval is dropped,
and the new drain starts. The interval end reaches the drain three cycles
after the strobe. For a strobe sampled at edge n:

- words of the old drain are still transferred, as ``tready`` allows, up
  to edge n+3;
- a word still presented at edge n+3 stays until it is transferred, as
  AXI4-Stream requires;
- no other word of the old drain is sent. If the last word sent does not
  end its packet, it is followed by a closing word (``tdata`` zero,
  ``tkeep`` 0xFF, ``tlast`` and ``tuser`` set). No closing word is sent
  when the old drain stops between two packets or with the last word of a
  packet;
- the interval end counts as an overrun when the last word of the old
  drain is transferred at edge n+3 or later, or never. A drain whose last
  word is transferred by edge n+2 is complete, and nothing is counted. A
  drain with no enabled E1 is complete at once (see Drain).

The marker packet and a closing word belong to no drain, and neither does
a word of a drain already cut that is still held at the pins. None of them
makes an interval end count.

With ``tready`` held low from the strobe on, the word presented at the
strobe is therefore the only one taken before the closing word. With all
63 E1 fully active and ``tready`` always high, the drain ends within 3,440
cycles of the interval end, so overruns come only from backpressure.

Inbound packets (``s_axis_``)
-----------------------------

``s_axis_`` is an AXI4-Stream slave with the same signals as ``m_axis_``.
``s_axis_tready`` is low while ``mbist_en`` is high and around ``rst_n`` as
given in Resets. It also falls after the second bitmap word while the
previous packet's last frame lines are written and the far-end indices of
the new one are loaded, and in every cycle in which a playout request holds
the jitter buffer. With no playout request that stall lasts at most 37
cycles (35 at a compaction width of 128), the longest after a packet with
four active groups, one in each quarter (run 036). A fully active packet of
35 words takes about 45 cycles.

Checks
~~~~~~

At the header word (the first word after a ``tlast``) the block reads the
E1 and sequence number. The packet is discarded through its ``tlast`` when:

- ``CTRL.rx_enable`` is clear at the header's sampling edge (see below).
  Such a packet is counted in no counter;
- the E1 field (bits 7:0) is 63 or more (``RX_DROPS``);
- the E1 has a known expected sequence number e, and (e - s) mod 256 is
  1 to 4, where s is bits 23:16 of the header: the packet is late or
  repeated (``RX_DROPS``);
- the E1's jitter count is 4: the buffer is full, and the packet is a slip
  by deletion (``SLIP_DELETE``).

The header's sampling edge is the edge at which the block takes the header
word from its inbound queue, and the packet is judged with
``CTRL.rx_enable`` as it stood before that edge. At the ports this gives a
window. Let t be the edge at which the header is transferred, and u the
edge at which the second word after the header (of whichever packet) is
transferred. A ``CTRL`` write accepted at a ``reg_clk`` edge up to and
including t decides the packet. A write accepted at u-1 or later decides
only later headers, because ``s_axis_tready`` admits that word only once
the header has left the queue. A write accepted between t+1 and u-2 may
decide either. After 64 or more edges with no word transferred and no
playout request, the queue is empty and the block waits for a header, so
a header transferred at t is sampled at t+1: a write accepted at t decides
the packet and one accepted at t+1 decides only later headers.

A packet refused for several reasons at once is counted once at most, by
the first of these that applies:

- ``rx_enable`` clear at the header's sampling edge: no counter, whatever
  else is wrong with the packet;
- an E1 of 63 or more, or a late or repeated sequence number:
  ``RX_DROPS``;
- a full jitter buffer: ``SLIP_DELETE``, whatever the header's ``tlast``
  and ``tuser`` and the words after it;
- ``tlast`` or ``tuser`` on the header word: ``RX_DROPS``.

A packet whose header was sampled with ``rx_enable`` set is checked,
committed and counted as usual to its ``tlast``, even if ``rx_enable`` is
cleared before then, so it can still count in ``RX_DROPS``,
``RX_PACKETS`` and ``LOST`` after that write. Release 1.2 and earlier
counted packets refused with ``rx_enable`` clear in ``RX_DROPS``.

Any other sequence number is accepted. A packet that passes these is
written to jitter slot (read slot + count) mod 4 of its E1 as it arrives.
It is committed at its ``tlast`` only if all of these hold; otherwise it is
bad, counted in ``RX_DROPS``, and its slot stays uncommitted:

- the count field equals the number of bits set in the bitmap;
- ``tlast`` comes on word 3 + ceil(count/4) - 1 (from word 0), and not
  before;
- no word of the packet has ``tuser`` set.

When ``tlast`` is missing at the expected word, the rest of the packet up to
its ``tlast`` is discarded. ``tkeep`` and header bits 63:32 are not checked.

At a commit, the E1's jitter count goes up by one, ``RX_PACKETS`` counts
one, and the expected sequence number becomes s+1. If the E1 had an
expected number e and s is not e, ``LOST`` grows by (s - e) mod 256. With
no playout request, a packet is committed at most 64 edges (54 at a
compaction width of 128) after the edge at which its ``tlast`` is
transferred, the longest for a packet with no active group that follows one
with four active groups, one in each quarter (run 036). ``RX_PACKETS`` and
``LOST`` step two edges after the commit, so a read accepted 67 (57) or
more ``clk`` edges after the ``tlast`` edge returns them.

Rebuild
~~~~~~~

For each frame f, every active group takes its 2 bits from the payload
and every suppressed group g takes bits 2f+1:2f of ``REF[idx_far[g]]``,
where ``idx_far`` is the E1's entry in the far index table ``IDX_FAR``.
The frame line is written to jitter slot s, frame f of the E1. With equal
near and far tables and references at both ends, the rebuilt interval
equals the received one.

Jitter buffer and playout (``tdm_pl_``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``tdm_pl_req``
     - 1
     - in
     - request one word
   * - ``tdm_pl_e1``
     - 6
     - in
     - E1 of the request
   * - ``tdm_pl_widx``
     - 5
     - in
     - word index {frame, quarter}
   * - ``tdm_pl_valid``
     - 1
     - out
     - response present
   * - ``tdm_pl_data``
     - 64
     - out
     - response word

A request sampled at edge n is answered at edge n+5: ``tdm_pl_valid`` is
high, with the word, in the cycle after edge n+4, and only then. Requests
may come in every cycle. Requests are ignored while ``mbist_en`` is high,
and around ``rst_n`` as given in Resets.

Each E1 has a read slot (0 to 3), a count of committed slots (0 to 4,
including the one being played) and a started flag. The response to a
request is:

- the word at {read slot, frame, quarter} of the E1's jitter buffer if the
  E1 is started;
- the idle word (``IDLE_HI``, ``IDLE_LO``) if it is not started, or if
  ``tdm_pl_e1`` is 63.

A request with ``widx`` 31 ends the E1's interval, after its own word is
read:

- not started, count at least 2: the E1 starts, and its next request plays
  word 0 of the read slot. The read slot does not move.
- started, count at least 2: the read slot advances by one and count falls
  by one.
- started, count below 2: the read slot stays, and the interval is played
  again (slip by repetition, counted in ``SLIP_REPEAT``).

The count has one update a cycle, count + commit - advance, so a commit and
an advance of the same E1 in the same cycle are both kept. Playout reads
have priority over rebuild writes on the jitter buffer. A new packet is
always written to a slot other than the one being played.

Configuration port (``s_axil_``)
--------------------------------

``s_axil_`` is an AXI4-Lite slave on ``reg_clk`` with 16-bit byte
addresses, 32-bit data and byte strobes, and no protection signals. It
takes one transaction at a time:

- a write is accepted when ``awvalid`` and ``wvalid`` are both high,
  ``awready`` and ``wready`` then being high together for one cycle;
- a read is accepted when ``arvalid`` is high, ``arready`` being high for
  one cycle;
- when a write and a read are both waiting, the write is taken first;
- the response (``bvalid`` or ``rvalid``) is held until ``bready`` or
  ``rready``, and no new transaction is accepted before that.

Every response is OKAY. Address bits 1:0 are ignored. Reads of unmapped
addresses return zero, and writes to them or to read-only registers are
ignored. ``wstrb`` masks bytes of every writable register and of the index
tables.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``tx_enable``, bit 1 ``rx_enable``; bits 31:2 read zero
   * - 0x0004
     - ``ID``
     - RO
     - 0x5CC0_0103
     - block identity in bits 31:16 (0x5CC0), major version in bits 15:8,
       minor version in bits 7:0
   * - 0x0008
     - ``E1_ENABLE_LO``
     - RW
     - 0
     - enable of E1 0 to 31, bit n for E1 n
   * - 0x000C
     - ``E1_ENABLE_HI``
     - RW
     - 0
     - enable of E1 32 to 62 in bits 30:0; bit 31 reads zero
   * - 0x0010
     - ``IDLE_LO``
     - RW
     - 0xFFFF_FFFF
     - idle word bits 31:0
   * - 0x0014
     - ``IDLE_HI``
     - RW
     - 0xFFFF_FFFF
     - idle word bits 63:32
   * - 0x0020 + 4k (k = 0 to 7)
     - ``REF_k``
     - RW
     - 0
     - ``REF[2k]`` in bits 15:0, ``REF[2k+1]`` in bits 31:16
   * - 0x0040
     - ``TX_PACKETS``
     - RW
     - 0
     - packets sent, marker packets included; a cut packet counts at its
       closing word
   * - 0x0044
     - ``RX_PACKETS``
     - RW
     - 0
     - inbound packets committed
   * - 0x0048
     - ``RX_DROPS``
     - RW
     - 0
     - inbound packets refused or found bad whose header was sampled with
       ``rx_enable`` set (see Checks)
   * - 0x004C
     - ``SLIP_DELETE``
     - RW
     - 0
     - inbound packets dropped because the jitter buffer was full (see
       Checks)
   * - 0x0050
     - ``SLIP_REPEAT``
     - RW
     - 0
     - intervals played again
   * - 0x0054
     - ``OVERRUN``
     - RW
     - 0
     - drains cut short by the next interval end
   * - 0x0058
     - ``SHORT``
     - RW
     - 0
     - packets sent for short intervals; a cut packet counts at its
       closing word
   * - 0x005C
     - ``LOST``
     - RW
     - 0
     - intervals missing between committed packets
   * - 0x1000 to 0x1FFF
     - ``IDX_NEAR``
     - RW
     - kept
     - near index table, 512 words of 64 bits
   * - 0x2000 to 0x2FFF
     - ``IDX_FAR``
     - RW
     - kept
     - far index table, 512 words of 64 bits

The version fields of ``ID`` number the register map, not the release:
releases 1.0 and 1.1 read 0x5CC0_0100 (map 1.0), release 1.2 reads
0x5CC0_0102 (map 1.2) and release 1.3 reads 0x5CC0_0103 (map 1.3). A map
of 1.2 or higher means that the counters can be written, and a map of 1.3
or higher that ``RX_DROPS`` leaves out packets refused with ``rx_enable``
clear.

The counters are 32 bits wide. They count in the ``clk`` domain, so no
event is lost, and only ``rst_n`` clears them. A read returns the value that
the counter held at the ``reg_clk`` edge at which the read was accepted.

Every counter counts modulo 2^32: after 0xFFFF_FFFF it goes on from zero,
with nothing flagged, and ``LOST`` adds its (s - e) mod 256 modulo 2^32
as well.

Counter writes
~~~~~~~~~~~~~~

From release 1.2 on, software can write the counters, to clear them
(write 0 with all four strobes) or to preset them. A write replaces the
bytes that ``wstrb`` selects and keeps the others. Only ``rst_n`` clears
the counters; ``reg_rst_n`` leaves them as they are.

- The write takes effect at one ``clk`` edge only, the write's edge: the
  one that coincides with the ``reg_clk`` edge at which the write is
  accepted (``awready`` and ``wready`` high). The acceptance cycle spans
  two ``clk`` cycles. The ``clk`` edge in its middle does not take the
  write, and counts like every other edge.
- At the write's edge the counter takes the value it held before the edge,
  with the selected bytes replaced, plus what the counter counts at that
  edge. The sum is a 32-bit add modulo 2^32, so its carry crosses into the
  kept bytes. An event counted at the write's edge therefore lands on top
  of the written value: writing 0 at the edge of one ``TX_PACKETS`` event
  leaves 1, and ``LOST`` keeps that edge's (s - e) mod 256.
- Every event is counted once: events counted at earlier edges go into
  the value before the write (and are replaced with the bytes that the
  write selects), events at the write's edge and after it into the value
  after it. A write changes no other counter and no other register.
- ``TX_PACKETS`` and ``SHORT`` count a packet at edge n+2, where n is the
  edge at which its last word is transferred (``m_axis_tvalid``,
  ``m_axis_tready`` and ``m_axis_tlast`` high). The other counters count
  two edges after the block decides the event (a commit, a counted drop, an
  interval end), which follows the port edge that caused it by a number
  of edges that depends on the traffic, so the interface fixes no port
  edge for them. Software or a bench that writes one of these while its
  events may come must take either outcome for such an event: counted
  before the write and replaced, or counted after it. A packet whose
  header falls in the ``rx_enable`` window of Checks may give no drop at
  all, and a write of ``RX_DROPS`` near it then has a third outcome, the
  written value with no event.
- With ``rst_n`` first and last sampled low at the pin at edges j and m,
  the counters are cleared at edges j+2 to m+2. A write whose edge lies
  in that range is lost, although its response still comes; reads
  accepted at ``reg_clk`` edges j+3 to m+3 return zero. A write whose
  edge is m+3 or later takes effect.
- A write accepted at the edge at which the ``reg_clk`` domain's reset
  takes effect (``reg_rst_n`` sampled low at the pin two ``reg_clk`` edges
  before) is discarded, as a write to any other register is at that edge.
  An event at that edge is still counted.
- A read accepted after the write's response returns the value that the
  counter took at the write's edge plus the steps of the later edges. After
  a write lost in reset it returns what was counted since the reset.

A counter preset to 0xFFFF_FFF0 wraps after 16 events; ``LOST`` wraps on
its (s - e) mod 256 step with the modulo add above.

Reference sequence i (0 to 15) gives frame f the value of its bits
2f+1:2f.

Index tables
~~~~~~~~~~~~

Word w (0 to 511) of an index table holds the indices of E1 w/8, groups
16(w mod 8) to 16(w mod 8)+15. The index of group g is at bits
4(g mod 16)+3:4(g mod 16). Words 504 to 511 are unused. Bits 31:0 of word
w are at table base + 8w and bits 63:32 at table base + 8w + 4.

A register or counter access has its response (``bvalid`` or ``rvalid``)
raised at the edge that accepts it. An index-table access crosses to the
``clk`` domain with a four-phase handshake and waits for a free cycle of
its SRAM. The drain's and the rebuild's reads have priority, but each holds
a table for at most 8 consecutive ``clk`` cycles, so for an access accepted
at ``reg_clk`` edge a, ``bvalid`` rises at ``reg_clk`` edge a+3 to a+7 for
a write and ``rvalid`` at a+4 to a+8 for a read, whatever the traffic (run
036). A write changes only the bytes that ``wstrb`` selects.

- ``rst_n`` alone during an access: the access waits, and is carried out
  after ``rst_n`` rises. A write whose response had not yet reached the
  ``reg_clk`` side may be carried out twice, with the same result. No
  access is lost.
- ``reg_rst_n`` alone during an access: the response is discarded. An
  access handed to the ``clk`` side before the reset took effect may still
  be carried out (see Resets). ``reg_rst_n`` never starts an access.
- While ``mbist_en`` is high, index-table accesses wait.

Changes in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Takes effect
   * - ``CTRL.tx_enable``
     - at the next interval end
   * - ``CTRL.rx_enable``
     - at the next header sampling edge (see Checks)
   * - ``E1_ENABLE``
     - for each E1 that the drain's scan has not yet reached, while it
       scans (see Drain)
   * - ``REF_k``
     - at once (see below)
   * - ``IDX_NEAR`` word
     - at the next index load of its E1 (see below)
   * - ``IDX_FAR`` word
     - at the next far index load of its E1 (see below)
   * - ``IDLE_LO``, ``IDLE_HI``
     - at once; a response between the two writes can carry one new and
       one old half

An index word written during traffic is taken by the first load of its
E1 that starts after the write has been carried out, which is before the
write's response. The drain loads an E1's eight near words before that
E1's match pass, and the rebuild loads a packet's eight far words after its
second bitmap word. A load that meets the write may read each of the
eight words before or after it, so one packet may use a mix of old and new
words. What the ports show is free only in that way:

- an outbound packet is a well-formed packet of the drained interval whose
  bitmap, count and payload follow the near table with each word old or
  new. A packet whose header was transferred before the write was
  accepted uses the old word, and a drain that starts after the response
  uses the new one;
- a rebuilt interval takes each suppressed group from ``REF[idx_far[g]]``
  with each far word old or new. A packet whose ``tlast`` was taken before
  the write was accepted uses the old word, and one whose header comes
  after the response uses the new one. The packet's checks, commit and
  counters are not affected.

A ``REF_k`` write takes effect at the edge that accepts it. The match pass
compares each frame of an E1 with the reference bits of that frame as they
stand when the frame is matched, so a packet whose match spans the write
may be decided with old values for some frames and new for others. Its
bitmap may then follow neither the old nor the new references alone, but
the packet stays well formed (count, bitmap, payload and ``tkeep``
agree). A packet whose header was transferred before the write was
accepted uses the old values only, and a drain that starts after it the
new ones. Each 64-bit word of a rebuilt frame line likewise takes its
reference bits from either the old or the new values, including the lines
of a packet still being written after its ``tlast``. In loopback a packet
matched with one set and rebuilt with the other no longer equals the
received interval, so change references with the E1s disabled at both
ends where that matters.

Macro BIST port (``mbist_``)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``mbist_en``
     - 1
     - in
     - BIST mode
   * - ``mbist_sel``
     - 4
     - in
     - macro select (below)
   * - ``mbist_addr``
     - 11
     - in
     - word address; the low 10, 11 or 9 bits are used
   * - ``mbist_wdata``
     - 64
     - in
     - write data
   * - ``mbist_bm``
     - 64
     - in
     - bit write mask, 1 writes the bit
   * - ``mbist_men``, ``mbist_wen``, ``mbist_ren``
     - 1
     - in
     - memory enable, write, read
   * - ``mbist_rdata``
     - 64
     - out
     - read data

.. list-table:: Macro select
   :header-rows: 1

   * - ``mbist_sel``
     - Macro
   * - 0 to 3
     - interval buffer quarters 0 to 3 (``u_ivb_q0`` to ``u_ivb_q3``)
   * - 4 to 7
     - jitter buffer quarters 0 to 3 (``u_jtb_q0`` to ``u_jtb_q3``)
   * - 8
     - near index table (``u_idx_near``)
   * - 9
     - far index table (``u_idx_far``)
   * - 10 to 15
     - none

``mbist_en`` may change only while ``rst_n`` is low, at least 4 cycles
after ``rst_n`` falls and at least 4 cycles before it rises. The BIST
inputs are registered at the north pins and again beside each macro, so a
BIST access sampled at edge n reaches the macro at edge n+2. The BIST enable
of all ten macros follows ``mbist_en`` alone, never ``mbist_sel``, so
``mbist_sel`` may change in any cycle. Each macro ignores accesses in the
cycle before and the cycle after its BIST enable changes.

A BIST read sampled at edge n (``mbist_en``, ``mbist_men`` and ``mbist_ren``
high, ``mbist_sel`` naming a macro) returns its word on ``mbist_rdata`` in
the cycle after edge n+4, through the same capture registers as functional
reads. ``mbist_rdata`` holds that word until the next BIST read returns.

While ``mbist_en`` is high, no functional port accepts a transfer. SRAM
contents after BIST are undefined, so the index tables must be written
again before traffic.

Scan (``scan_``)
----------------

``scan_en`` selects shift. ``scan_in[i]`` and ``scan_out[i]`` are the ends
of chain i (eight chains). Every flip-flop is on a chain. Chains start with
the ``reg_clk`` flip-flops and pass into the ``clk`` flip-flops through a
lockup latch. ``scan_en`` must be low in functional operation. In scan it
may change only in the first 20 ns after a rising edge of ``clk``, so that
it is stable from then through the next rising edge, be that the capture
edge or a shift edge. It has thus settled while ``clk`` is low, as it must,
because it also opens every clock gate in shift. Shift is timed at 20 MHz
only, and no launch-off-shift at speed is planned.
