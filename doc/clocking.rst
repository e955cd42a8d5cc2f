Cording-SCC clock tree
======================

This document describes the clock trees of ``cording_scc`` as the flow
builds them (``flow/cts.tcl``), and gives their figures for the release 1.1
layout (runs 022 and 023; earlier figures were those of run 013). The
budgets that the trees serve are those of the specification's clocking and
budget sections.

Structure
---------

``clk`` and ``reg_clk`` enter side by side at the north edge on Metal4.
Each feeds one ``sg13g2_buf_16`` root, which the flow moves after the tree is
built to the south end of the north channel, two rows above the lower edge
of the interval macros and under its own pin. From the roots the trees run
south into the outbound band and on round the index macros into the inbound
band. Tree buffers stand at most 300 um apart (600 um up to release 1.0,
which let a gated leaf hang 580 um from its parent and come 0.3 ns later
routed than estimated, run 023), eight sites are kept free either side of
each tree buffer, and the nets above the
leaves take the clock rule.

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Buffers from pin to register
     - Buffers
     - Leaf buffers
     - Clock gates
   * - ``clk``
     - 9,376 registers, 10 macros (20 pins)
     - 11 to 13
     - 1,666, with 10 macro taps and 5 stages behind them
     - 1,293
     - 47
   * - ``reg_clk``
     - 495 registers, 8 scan lockup latches
     - 18
     - 110, with 5 balance stages
     - 76
     - none

The roots are ``clkbuf_0_clk`` at (1905.12, 1904.70) um and
``clkbuf_0_reg_clk`` at (1906.08, 1904.70) um. In the ``clk`` tree the root
drives two further stages down the channel before the first branch. The
``reg_clk`` tree is much smaller, and the tree builder holds it back behind
a chain of eight ``sg13g2_buf_16``, so that paths from it into ``clk``
registers keep their hold. Leaves drive eight pins at most, since the kit's
Liberty limits fanout to eight on clock nets too, and are sized for 176 ps
of slew at the slow corner at their registers, within the 150 ps at typical
that sign-off allows.

Release 1.2 keeps release 1.1's tree. Its change adds eight sinks, the
counters' ``write_armed`` registers, each on the ``clk`` leaf with room
under the fanout limit whose sinks lie nearest it (``clknet_leaf_84_clk``
and ``clknet_leaf_434_clk`` take two each, ``clknet_leaf_79_clk``,
``_87_``, ``_89_`` and ``_329_`` one), and moves each register beside
that leaf's sinks: registers left where their logic pulled them, up to
250 um from their leaves, had slowed those leaves' edges to 274 ps at
typical, against the 150 ps that sign-off allows at register clock pins
(run 026). The spare flip-flops have their clock pins tied low and are no
sinks. The own skew check reads 0.524 ns at slow on the release 1.2
layout (``make checks`` after r15 and in r16; 0.522 ns in release 1.1,
after r11).

Clock rule
----------

The grade's rule ``scc_clock`` (``build/grade/clock_rule.tcl``) doubles the
width and spacing on Metal4 and Metal5, to 0.40 um wide and 0.42 um apart,
and the global route keeps the nets that it covers on those two layers. The
tree builder is run without rules of its own, and the flow gives
``scc_clock`` to every net that drives a tree buffer, inverter or clock gate,
from the port nets down to the nets into the leaf buffers. The leaf nets
keep the default rule. The rule is given again after each repair that may
change the tree.

.. list-table::
   :header-rows: 1

   * - Nets above the leaves (run 014)
     - Value
   * - Nets
     - 470
   * - Wire on Metal4
     - 56.3 mm
   * - Wire on Metal5
     - 73.0 mm
   * - Wire on Metal2 and Metal3, landing pads included
     - 2.4 mm

Nets whose pins lie within a few microns of each other get no Metal4 or
Metal5 guide from the global route. The router's own per-net layer range
holds every net above the leaves to the rule's layers instead. It is a
command of the router, so it stands in a hook under ``tools/`` that the
flow sources before global route and in the ECO round
(``FLOW_ROUTE_HOOKS``).

The router narrows a net with a non-default rule to the default width near
its pins (the ``TAPER`` pieces of the DEF). On Metal4 these ran up to
2.31 um from a pin, past the 1.5 um that the clock-net check takes as a
landing pad. After detailed route, and again after the ECO round, the flow
decodes the wire of each net above the leaves and gives every narrowed path
on Metal4 or Metal5 that holds no via the rule's width again. The router
then mends what the wider wire breaks. A net that still has a jog below
Metal4 longer than a landing pad (1.5 um) loses its wire, together with
every clock net whose wire on Metal4 or Metal5 passes within 1.5 um of the
jog, and the router wires them again, for at most three rounds. The
router narrows some wire again while it mends, but only within a landing
pad of a pin.

Macro clocks
------------

After the tree is built, each macro's ``A_CLK`` and ``A_BIST_CLK`` are moved
to a tap buffer of their own (``sg13g2_buf_4``) beside the macro's pin edge.
The tap's input is then moved up the tree one net at a time, passing over
nets already at the fanout limit, to the net whose arrival comes nearest to
the target at the slow corner: 0.3 ns before the mean of the registers, but
no earlier than 0.5 ns before the latest register, so that the skew stays
within the 0.6 ns budget (the second term did not bind in release 1.1,
where the estimate saw the latest register 0.054 ns after the mean). A
macro that lands more than 0.05 ns too early gets up to three buffer
stages behind its tap. Since release 1.1 the advance serves the read into
the capture registers alone, and it comes off the half period of the hold
latches' paths into the macro. The worst setup paths of the block are
these two kinds, and 0.3 ns balanced them (run 023).

The compact derivative C1.0 aims each macro at the mean arrival of its
own capture registers, which sit behind clock gates of their own, with no
advance, and a tap that cannot climb above the leaf it left goes back to
that leaf. With its roots in the block's north-east corner the routed
tree spreads the registers by about 0.55 ns at slow, and macros 0.3 ns
early took the core skew to 0.66 ns. Without the advance the skew is
0.401 ns and the slowest read, ``u_jtb_q3``'s, keeps +0.54 ns (run 032).

.. list-table::
   :header-rows: 1

   * - Macro
     - Arrival before the tap (ns)
     - Arrival after (ns)
     - Stages behind the tap
   * - ``u_idx_far``, ``u_idx_near``
     - 2.675, 2.700
     - 2.455, 2.455
     - 0, 0
   * - ``u_ivb_q0``, ``u_ivb_q1``, ``u_ivb_q2``, ``u_ivb_q3``
     - 2.740, 2.720, 2.660, 2.720
     - 2.550, 2.600, 2.435, 2.495
     - 1, 0, 0, 0
   * - ``u_jtb_q0``, ``u_jtb_q1``, ``u_jtb_q2``, ``u_jtb_q3``
     - 2.720, 2.760, 2.680, 2.685
     - 2.475, 2.475, 2.425, 2.540
     - 0, 0, 0, 1

The arrivals are the flow's for the release 1.1 layout (commit 43ebe14), at
the slow corner on placement estimates, midway between early and late; the
registers' mean was 2.771 ns and the target 2.471 ns.

Release 1.4 aims each macro 0.3 ns ahead of the mean arrival of its own
capture registers, with the 0.5 ns floor below the latest register. The
roots stand in the north channel at mid-width as in release 1.1, and the
routed tree spreads the registers less than the derivative's: the core
skew is 0.516 ns with the advance (run 034, r30). Without it the reads
bind and setup falls to +0.204 ns, so the first chip keeps the advance and
the derivative does not; each block's settings hold its choice. On the
release 1.4 layout the macros came out between 2.420 and 2.530 ns on the
tree stage's estimate, against capture registers at 2.745 to 2.770 ns.

Macro inputs
------------

The macros sample their inputs late and hold them long. At the slow corner
``A_DIN`` and ``A_BM`` need 0.40 to 1.05 ns of hold and have a negative
setup time (-0.40 to -0.94 ns), ``A_ADDR`` 0.31 to 0.85 ns of
hold, and ``A_MEN`` and ``A_WEN`` 0.36 ns of hold with 0.31 to 0.85 ns of
setup, by input slew. At the fast corner the hold times are about 0.4 ns. A
register that drives a pin through no logic changes its output about
0.35 ns after its own clock edge, and the macro clock cannot come earlier
than the registers by more than the 0.6 ns skew budget allows. In release
1.0 every input pin therefore took delay cells (4,420 hold buffers at the
functional and BIST pins, run 015).

Since release 1.1, a latch open while ``clk`` is low (``sg13g2_dllrq_1``)
follows each input register. The latch opens at the falling edge and passes
the register's value to the pin, and closes at the next rising edge, at
which the macro samples it. Launched from the falling edge, each pin has
half a period less its hold time, about 4.7 ns at slow, as hold slack.
The register-to-pin path still has exactly one period. Whatever the data
needs to reach the latch after it opens comes out of the half period from
the falling edge to the pin, which must also cover the latch's
gate-to-output delay (about 0.6 to 0.75 ns at slow), the pin's setup time,
the early macro clock (about 0.25 ns planned, up to 0.55 ns measured) and
the duty cycle below. The flow has no placement rule for the latches. The
latch's own hold at its closing edge is that of a register pair, and hold
repair pads it where the latch's clock arrives after the register's.

The shared BIST latches of ``u_bist_hold`` drive the pins of all ten
macros, up to about 3 mm away, through repeaters. Their paths from the
falling edge are the longest of the latches (the figures are in the
release 1.1 run records). Latches at each macro or each row of macros
would shorten them, and were tried at placement (run 022). Both took
about 1,500 more cells, mostly repeaters on the separate nets, so the one
shared set was kept.

The duty cycle of ``clk`` may lie between 45% and 55% at the pin (interface
document, section Clocks). The constraints take the worst case by adding
5% of the period to the setup uncertainty of paths from the falling to the
rising edge of ``clk``.

``A_BIST_EN`` has no timing arc in any of the macros' Liberty views, as in
release 1.0. It is driven from a latch like the other pins, and the
wrappers keep every access off the cycles either side of its change. A data
check against ``A_CLK`` was tried, but synthesis paired it with the wrong
clock edge, so the path from the latch to ``A_BIST_EN`` stays untimed.

No other timing exception is needed. The analysis times the latches as it
finds them: a setup check at the latch's closing edge, with time borrowing
where data arrives after it opens, and paths launched at its opening edge
into the macros.

Clock gating
------------

Release 1.0 has 47 clock gates (``scc_clock_gate``, one ``sg13g2_slgcp_1``
each), all on ``clk``. The flow puts one ``sg13g2_buf_16`` behind each gate
and builds a subtree from it. The gates hold back 4,233 registers, and 5,638
registers run on the free clocks. In the workload of the sign-off record of
release 1.0 (run 016 layout, typical corner) the free registers take
18.1 mW of the 27.3 mW, and the leaf buffers that drive them take 4.4 mW,
although the outputs of most of them change in fewer than one cycle in a
hundred. The SRAM
wrappers and ``scc_mbist`` hold 2,568 of the free registers and are
outside this plan.

Release 1.1 adds 93 gates in front of 1,822 registers, all on ``clk``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Gates
     - Gate enable
     - Loads per cycle (workload)
     - Saving (mW)
   * - ``scc_rebuild`` ``expected``
     - 504
     - 63, one per E1
     - ``commit & (packet_e1 == e)``
     - 0.0007 over all E1s
     - 2.0
   * - ``scc_jitter_ctrl`` ``slot``, ``count``, ``running``
     - 378
     - 8, one per eight E1s
     - ``rst``, an interval end (``request_valid & request_last``) or a commit of the eight
     - 0.0002
     - 1.5
   * - ``scc_rx`` ``word_count``
     - 378
     - 8, one per eight E1s
     - ``rst | count_close``, or ``take`` of the eight
     - 0.003
     - 1.4
   * - ``scc_counters`` ``counters``
     - 256
     - 8, one per counter
     - ``rst``, a step of the counter, or (since release 1.2) a write to it
     - 0.0007 for two counters, none for six
     - 1.1
   * - ``scc_rebuild`` ``held``
     - 132
     - 2, one per word
     - the push or shift into the word
     - below 0.026
     - 0.5
   * - ``scc_rebuild`` ``expected_valid``
     - 63
     - 1
     - ``rst | commit``
     - 0.0008
     - 0.25
   * - ``scc_rx`` ``short_interval``
     - 63
     - 1
     - ``count_close``
     - 0.00001
     - 0.25
   * - ``scc_idx_access`` ``idx_rdata``
     - 32
     - 1
     - ``state == READ_DATA``
     - none
     - 0.14
   * - ``scc_drain`` ``sequence_number``
     - 16
     - 1
     - ``rst | interval_end``
     - 0.00001
     - 0.06

The savings add up to about 7 mW at typical. Each is the power of the
registers in the sign-off record, plus their share of the leaf buffers
(0.82 uW a register), scaled by the share of cycles in which the gate stays
closed, less 1.3 uW for each gate (what each of the 47 gates draws). The load rates come from the workload
activity of the enable's source registers. No layout was run with the
gates, so these are estimates.

An enable is either exactly the load condition of the group or a superset
of it built from registers. Where it is exact, the register takes its new
value directly and its hold multiplexer goes away (``expected``,
``short_interval``, ``idx_rdata``, ``sequence_number``, the second ``held``
word, and the hold term of the first ``held`` word).
The synthesized netlist has about 1,350 such cells, 1,010 of them in
``expected``. Where the enable is a superset, as for a group of
eight E1s, two conditions keep the values of the ungated design. In a cycle
with the gate closed, no register of the group would have changed. In a
cycle with the gate open for another E1 of the group, each register's own
hold term keeps its value. The equivalence checker proves the gated netlist
equal to the ungated RTL (run 021), which covers both.

Reset
~~~~~

``rst`` is synchronous and comes from a register in ``scc_reset``. Every gated group with a reset has it in its enable, since a
closed gate would otherwise skip the reset edge. ``expected``,
``short_interval``, ``held`` and the read data registers have no reset.

Enable timing
~~~~~~~~~~~~~

``sg13g2_slgcp_1`` is a ``latch_posedge_precontrol`` gate. Its latch is open
while ``CLK`` is low and closes at the rising edge, so the Liberty times
``GATE`` against the rising edge (``setup_rising``, 0.04 to 0.37 ns at the
slow corner for slews up to 0.5 ns, and a hold time under 0.03 ns). The enable has the whole cycle, less
the time by which the gate's clock comes ahead of its registers (the gate
and its ``sg13g2_buf_16``). In run 016 the 47 gates have at least 5.11 ns
of setup slack and 0.82 ns of hold slack at ``GATE`` at the slow corner.
The new enables are a few gates from registers, with two exceptions.
Those of ``held`` come from the pop logic, and ``rst``, a term of every
gate whose group has a reset, comes from one register in ``scc_reset``
through its buffer tree of about 850 loads. A gate's clock arrives ahead of
its registers by the gate and its ``sg13g2_buf_16``, so its enable has that
much less time than the registers' data, and at the fast corner its hold
is the tighter check. The release 1.1 run records give both. The ``held`` data inputs have
2.905 ns of setup slack at the slow corner in run 016, and the enable is
part of that path.

Scan
~~~~

``SCE`` takes ``scan_en``, and the latch passes ``GATE | SCE``, so every
gated register shifts. ``scan_en`` must therefore settle while ``clk`` is
low before the first shift edge and before the capture edge (interface
document, section Scan); no mode times it at the gates. In capture, with ``scan_en`` low, a gated register
captures only where its enable is true. The enables come from scanned
registers, so the pattern generator controls them. ``scan_en`` gains 93
loads.

Clock trees
~~~~~~~~~~~

Each gated branch is one gate deeper than its neighbours, and the tree
builder must start it earlier to keep the 0.6 ns skew budget, macro clock
pins included. The macro taps are placed from the mean register arrival,
which moves with the new branches. The event counters and ``idx_rdata``
are read by ``scc_regs`` on ``reg_clk``, so their gated branches also sit
on a ``clk`` to ``reg_clk`` crossing. The own skew check and sign-off's
timing judge these as they judge every other branch.

Not gated
~~~~~~~~~

The pin registers (``in_word``, ``data_q``, ``tdm_pl_data``,
``m_axis_tdata`` and ``skid_data``) load from the ports or on
``m_axis_tready``, and their enable would depend on a port's input delay. The
registers on ``reg_clk`` are left free (about 1 mW at the workload): their
tree is balanced to ``clk`` with buffer stages at the registers where the
two clocks meet, and gated branches there would move that balance. The
AXI4-Lite pin registers in ``scc_regs`` load while the interface is idle,
which is most of the time. ``half_count`` and ``quarter_count`` in
``scc_rebuild`` and the counts in ``scc_expand`` are computed again every
cycle from registers that seldom change. Gating them needs a delayed load
strobe, and it would give them a different value from the RTL before the
first packet. Single control registers are too narrow to pay for a gate.

Balance of the two clocks
-------------------------

``reg_clk`` is ``clk`` divided by two outside the block, with aligned edges,
so the registers where the two meet must see both at the same time. The
flow inserts ``sg13g2_buf_8`` stages behind the ``reg_clk`` root, about
0.1 ns each, until its mean arrival is within 0.08 ns of ``clk``'s. In
release 1.0 its tree came out earlier (1.84 ns against 2.41 ns at slow, on
placement estimates) and took five stages. In release 1.1, with hops of at
most 300 um, the ``clk`` tree is deeper than before but the ``reg_clk``
tree deeper still: its mean comes out 0.21 ns after ``clk``'s (2.983 ns
against 2.774 ns), the flow inserts no stage, and hold repair pads the
crossing paths from ``clk`` into ``reg_clk``. The chip's alignment bounds
follow from those paths (integration notes, section Clocks).

In releases 1.4 and 1.5 and the compact derivatives the ``reg_clk`` tree
comes out far earlier (1.02 ns against 2.75 ns at slow on the tree stage's
estimate in release 1.4), and the flow inserts 18 stages (17 in C1.0, 21 in
C1.1). From the tree on, the flow of both blocks also repairs hold across
the two clocks to 0.28 ns, the chips' window of 0.23 ns between the pins
and the constraints' own 0.05 ns, since sign-off takes the pins as aligned,
and the ECO round repairs setup across them to the window where it falls
short (C1.1). On r33's parasitics release 1.5's worst cross-clock hold at
fast is 0.397 ns from ``clk`` to ``reg_clk`` and 0.458 ns back, and C1.1's
0.425 and 0.410 ns on r37's (``make check-clock-window``); the mean
arrivals at slow are 3.081 ns for ``clk`` and 2.977 ns for ``reg_clk`` in
release 1.5 (``make check-clock-tree``).

Timing behind the tree
----------------------

The constraints are read again with ``clock_tree_built`` set, so that the
port budgets count from the mean register arrival of each clock at each
corner. Repair then runs with the slow and fast views loaded, the macros'
fast_1p32V_m55C views among them: setup at the slow corner, hold at both
with 0.1 ns kept in hand, and ``scan_en`` left free so that the scan paths
are repaired too.

Figures
-------

The arrivals below come from the project's clock-tree check (``make
check-clock-tree``) on the routed layout of run 013, with sign-off's
parasitics and without derates, at the rising edge of each sink. Skew is
the spread over all sinks of a clock, the macros' clock pins included.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` arrival (ns)
     - ``clk`` mean (ns)
     - ``clk`` skew (ns)
     - ``reg_clk`` arrival (ns)
     - ``reg_clk`` mean (ns)
   * - slow_1p08V_125C
     - 2.096 to 2.578
     - 2.438
     - 0.483
     - 2.221 to 2.315
     - 2.289
   * - typ_1p20V_25C
     - 1.308 to 1.634
     - 1.521
     - 0.327
     - 1.410 to 1.473
     - 1.453
   * - fast_1p32V_m40C
     - 0.854 to 1.085
     - 0.992
     - 0.230
     - 0.967 to 1.016
     - 0.999

At every corner the earliest ``clk`` sink is a macro clock pin
(``u_jtb_q3.u_sram/A_BIST_CLK``) and the latest a register, so the macros'
advance takes most of the skew budget. The worst slew at any of the clock
tree's pins, over the four modes at the three corners, is 0.226 ns at slow
(``clkbuf_2_0_0_clk/A``), against the grade's 0.4 ns (``make
check-clock-slew``).

Sign-off's clock check passed on the same layout, with these figures:

.. list-table::
   :header-rows: 1

   * - Figure (run 013)
     - Value
   * - Mean ``clk`` latency at slow, aged
     - 2.515 ns
   * - Clock skew
     - 0.331 ns
   * - Port skew
     - 0.143 ns
   * - Largest clock-pin slew at typical
     - 101 ps
