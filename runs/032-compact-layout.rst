Run 032: layout of the compact derivative C1.0
==============================================

The whole flow on release 1.3's RTL with the derivative's floorplan
(arrangement D of run 031), from synthesis to GDS, in about ten minutes a
build at eight threads. Each layout below was judged by the flow's own
extracted timing (the ECO round's, sign-off's extraction rules and corner
scales, the cell Liberty that sign-off reads) and by the own checks; the
first was also signed off in full (c1), the others only by the checks
named. Each change went into the flow as a commit of its own.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - Setup, slow / hold, fast (flow, ns)
     - What it showed
   * - L1 (``final.def`` 7e693aef)
     - f706cc5
     - +0.398 / +0.061
     - sign-off c1: 28 checks passed; ``antenna`` failed on one net, and
       the faults ``clock_wire_on_metal3`` and ``late_clock_branch`` could
       not run because their checks failed on the clean layout (two
       narrowed clock wires, core skew 0.807 ns); setup +0.409 ns, hold
       +0.054 ns in sign-off
   * - L2 (9a6c4b04)
     - 59138f0
     - +0.398 / +0.060
     - the ECO round's antenna diodes: worst net from 100.3 % to 89.9 %
       of its limit in the open extractor's count
   * - L3 (e86e956a)
     - 9c21e76
     - +0.593 / +0.062
     - macros aimed at their own capture registers, and a tap that
       cannot climb goes back to its leaf; core skew 0.658 ns, one
       narrowed clock wire
   * - L4 (1b45dbf1)
     - 9fc4dc3
     - +0.593 / +0.064
     - clock-net check passing (673 nets)
   * - L5
     - 2d5d837
     - +0.543 / +0.066
     - core skew 0.401 ns; clock-net check passing (671 nets)

Antenna
-------

Sign-off's antenna check failed on one net of L1, ``net25533`` into
``u_jtb_q0``'s ``A_BIST_ADDR[8]``, at a cumulative ratio of 200.51 on
Metal4 against 200. The router's own check, run after routing and again
after fill, had passed the layout; on that net it reads 124.34, because
it leaves out the 86.33 of a long Metal2 wire at the macro pin. The open
extractor's check (OpenROAD's ``check_antennas``, which sign-off runs)
gave exactly sign-off's figure, and found 81 gate pins at 90 % of their
limit or more, most of them on standard cells::

  antenna_pins: 52959 nets, 81 gate pins at 90% of the limit or more, worst 100.3%

The ECO round now puts a diode beside each gate pin of that list (taken
from the finished layout's DEF) and routes its net again; the flow fails
if a net of the final layout reaches its limit. On L2, 81 diodes and 106
nets routed again left ``0 gate pins at 90% ... worst 89.9%`` with setup
and hold unchanged.

Setup and the macro clocks
--------------------------

c1's worst setup path was ``u_jtb_q3``'s read into its capture register
(+0.409 ns, against +0.925 ns for release 1.3's worst, a read of
``u_jtb_q1``). The macro's clock reached ``A_CLK`` at 3.630 ns, after
five stages below the branch it shared with its capture registers, which
sit behind a clock gate of their own and were clocked at about 3.51 ns
(late): the macro came 0.12 ns after its capture registers, where release
1.3 had it 0.05 ns ahead. The tree stage had aimed every macro 0.3 ns
ahead of the mean of all registers. For ``u_jtb_q3`` the tap could climb
no higher than its own leaf (one level up, the wire from the upper buffer
across the middle row made it later), so the tap buffer only added its
delay (3.010 ns before, 3.140 ns after, in the stage's estimate). L3 aims
each macro at its own capture registers and puts a macro whose tap cannot
climb back on its leaf: setup +0.593 ns in the flow, the worst path still
``u_jtb_q3``'s read, now without the tap.

Core skew
---------

The own clock-tree check on L1 (in c1's fault run) and on L3 found the
core skew over its 0.6 ns limit: 0.807 and 0.658 ns at the slow corner,
between a macro clocked early (``u_jtb_q2``, 2.753 ns on L3) and the
latest registers (``u_idx_far``'s write registers and hold latches,
3.410 ns). The registers alone spread from 2.865 to 3.410 ns on L3; the
tree builder's estimate had put them within 0.06 ns of their mean. With
the root in the north-east corner of the block the tree is deeper than
release 1.3's: 18 buffers from ``clk`` to ``u_jtb_q3``'s clock pin on L1, against 15 to the clock pin of release 1.3's worst read (r20), and the
routed tree's spread left no room for macros ahead of the registers. L5
clocks each macro with its own capture registers (advance 0): skew
0.401 ns at slow, the earliest sink a register of the packer and the
latest ``u_idx_near``'s clock pin, with the slowest read at +0.543 ns.
The tree builder's skew target, lowered from 0.25 to 0.1 ns in a trial
beside it, gave the same layout.

Clock wires
-----------

The clock-net check failed on L1 and L2 on two pieces and on L3 on one:
Metal4 pieces of 0.24 to 1.89 um at 0.08 or 0.2 um wide, away from any
pin. The one on L3 was a stub between a Via4 and the wide wire, where a
Metal5 trunk ran 0.38 um above ``u_ivb_q3``'s pin edge and the rule's
wire could not reach the via without coming within 0.42 um of the macro's
Metal4 obstruction. Rerouting the net left the same stub three times.
The flow now counts such pieces with the jogs that it routes again, and
routes a net that keeps one once more with the spot blocked on Metal4 and
Metal5; L4 and L5 pass the check.

Not checked on these layouts: only L1 had a full sign-off run; L2 to L5
were judged by the flow's timing and by the clock-net and clock-tree
checks. The trial of the tree builder's skew target was not kept.
