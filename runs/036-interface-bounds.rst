Run 036: interface bounds and reset edges
=========================================

The interface gave a false inbound stall figure ("10 to 25 cycles"), no
bound on an index-table access's response ("typically 6 to 10 cycles") or
on the delay from an inbound packet's ``tlast`` to its commit, and gave the
resets' edges as "while low" and "the first cycle after ... plus one cycle".
Each figure now in the interface was derived from the RTL at head c0bae3f
and then searched for in simulation at both compaction widths (64 and 128)
on scratch testbenches at the block's ports or around ``scc_inbound`` with
``scc_counters``. The scratch benches are not in the repository; what they
ran is listed below. No layout is involved.

Inbound stall
-------------

Let c be the edge at which packet X passes its check. The far-index load
runs for cycles c to c+7 and its last word is captured at c+11. The unpack
takes one step per non-empty quarter of each unit (at least one), S steps
in all, of which the first unit's S1 can run before the far words are in.
The last step ends at f = c+10+S-S1, the commit follows at f+2 and the next
header passes its check at f+4. The inbound queue holds at most two words,
so the next packet's second bitmap word is taken no earlier than two edges
after X's last word left the queue, at p. The stall after that word is
then at most f-p+3 cycles. It is longest for a packet X with four active
groups, one in each quarter, whose single payload word leaves at its first
step (p = c+6):

.. list-table::
   :header-rows: 1

   * - Width
     - S
     - S1
     - Bound (cycles)
     - Longest seen
   * - 64
     - 32
     - 2
     - 4 + 30 + 3 = 37
     - 37
   * - 128
     - 32
     - 4
     - 4 + 28 + 3 = 35
     - 35

Simulated: every packet shape with quarter counts in {0, 1, 2, 3, 4, 5, 8,
16, 31, 32}, each followed by an empty packet, by itself and by a full
packet (60,000 packets per width); random mixes of 0 to 8 active groups
with packets of none, with tvalid gaps of 0, 10 and 40 % and two seeds
(36,000 packets per run); the same with a quarter of bad packets. None
stalled longer than the bound. A burst of packets with one group in each
quarter stalls 37 (35) cycles after every second bitmap word but the first.

Commit delay
------------

A packet with no active group has its ``tlast`` on its second bitmap word,
which can be taken while its header still waits behind the packet before
it. Its commit then comes at most (f-p) + 14 + S edges after its ``tlast``:
64 at width 64 and 54 at width 128. Packets with payload come within 41
(39). ``RX_PACKETS`` and ``LOST`` step two edges after the commit, and a
read accepted at ``reg_clk`` edge E returns the count as it stood after
E-1. Simulated: the runs above (worst 64 and 54, the count step always two
edges after the commit, a deliberately wrong expected distance failing the
bench's check) and 240 packets at the block's ports alternating one group
in each quarter with no active group, ``RX_PACKETS`` read back to back:
``tlast`` to count step 66 (64) and 56 (128), every read equal to the count
after the edge before its acceptance.

Index-table response
--------------------

For an access accepted at ``reg_clk`` edge a, the ``clk`` side requests at
``clk`` edge a+3 and is granted at a+4+d, where d counts the cycles in
which the table's first port is busy. The near table is busy only in the
drain's index load (8 cycles per E1, then at least one free cycle) and the
far table only in the rebuild's far load (8 cycles per packet, the next at
least 4 cycles later), so d is at most 8. ``bvalid`` then rises at
``reg_clk`` edge a+3 to a+7 for a write and ``rvalid`` at a+4 to a+8 for a
read. Simulated at the block's ports with all 63 E1s drained and looped
back: 20,000 random register, counter and index accesses, three seeds per
width, about 4,560 near and 4,560 far loads a run. The grant wait took
every value from 0 to 8 and never more. A register or counter access has
its response raised at the accepting edge.

Reset edges
-----------

The two-register reset path (``scc_reset``) holds the ``clk`` domain in
reset at edges j+2 to r+1, j being the first edge at which ``rst_n`` is
sampled low and r the first at which it is high again, and likewise the
``reg_clk`` domain. A scratch bench at the block's ports (60 checks, both
widths passing, 12 failing when every expected edge is moved by one) gave
the edges in the interface's section Resets, among them:

.. list-table::
   :header-rows: 1

   * - Item
     - Edge seen
   * - ``m_axis_tvalid`` and ``s_axis_tready`` low
     - from j+3; a transfer at j+2 still happens
   * - receive word written at entry
     - sampled at j or earlier (the interval buffer keeps it)
   * - playout requests answered at entry
     - sampled at j-3 or earlier; j-2 to r+1 not answered
   * - first input taken at exit
     - r+2 (receive words, strobes, playout requests)
   * - ``s_axis_tready`` and the marker at exit
     - r+3
   * - first playout answer at exit
     - r+7
   * - first access after ``reg_rst_n``
     - valids sampled at r'+1, accepted at r'+3
   * - write with valids at j'-1
     - accepted at j'+1; a register write is undone at j'+2, a counter
       write kept, an index write not started
   * - index write with valids at j'-3 or j'-2
     - carried out after the reset has taken effect, no response

Not covered: playout requests, which hold the rebuild for a cycle each and
lengthen the inbound and commit figures; ``mbist_en``; interval ends that
cut a near index load; reset lengths other than 16 to 25 cycles; a packet
half-way through either stream port at j. No bound was proved formally.
