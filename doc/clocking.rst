Cording-SCC clock tree
======================

This document describes the clock trees of ``cording_scc`` as the flow
builds them (``flow/cts.tcl``), and gives their figures for run 013. The
budgets that the trees serve are those of the specification's clocking and
budget sections.

Structure
---------

``clk`` and ``reg_clk`` enter side by side at the north edge on Metal4.
Each feeds one ``sg13g2_buf_16`` root, which the flow moves after the tree is
built to the south end of the north channel, two rows above the lower edge
of the interval macros and under its own pin. From the roots the trees run
south into the outbound band and on round the index macros into the inbound
band. Tree buffers stand at most 600 um apart, and the nets above the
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
0.25 ns before the mean of the registers at the slow corner. The levels of
the tree lie about 0.18 ns apart, so a macro that lands more than 0.05 ns
too early gets up to three buffer stages behind its tap. The advance gains
time on the read into the capture register and on the hold of the macro's
inputs. Routing adds about 0.1 ns to it, since the tap nets run on the wide
Metal4 and Metal5 wires, and the skew stays within the 0.6 ns budget.

.. list-table::
   :header-rows: 1

   * - Macro
     - Arrival before the tap (ns)
     - Arrival after (ns)
     - Stages behind the tap
   * - ``u_idx_far``
     - 2.270
     - 2.225
     - 1
   * - ``u_idx_near``
     - 2.355
     - 2.170
     - 0
   * - ``u_ivb_q0``, ``u_ivb_q1``, ``u_ivb_q2``, ``u_ivb_q3``
     - 2.325, 2.275, 2.285, 2.270
     - 2.120, 2.230, 2.205, 2.180
     - 0, 1, 1, 1
   * - ``u_jtb_q0``, ``u_jtb_q1``, ``u_jtb_q2``, ``u_jtb_q3``
     - 2.315, 2.310, 2.280, 2.325
     - 2.115, 2.125, 2.235, 2.125
     - 0, 0, 1, 0

The arrivals are the flow's for run 013, at the slow corner on placement
estimates, midway between early and late; the registers' mean was 2.408 ns.

Macro inputs
------------

The macros sample their inputs late and hold them long. At the slow corner
``A_DIN`` and ``A_BM`` need 0.40 to 1.05 ns of hold and have a negative
setup time (-0.40 to -0.94 ns), ``A_ADDR`` and ``A_BIST_EN`` 0.31 to 0.85 ns
of hold, and ``A_MEN`` and ``A_WEN`` 0.36 ns of hold with 0.31 to 0.85 ns of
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
half a period less its hold time, about 4.7 ns at slow, as hold slack. The
write path from the register to the pin has a full period to reach the
latch before it closes, and the latch's path to the pin has half a period
from the falling edge, less the gate-to-output delay and the pin's setup
time. The latch's own hold at its closing edge is that of a register pair
on one leaf, since each latch is placed beside its register.

The shared BIST latches in ``scc_mbist`` drive the pins of all ten macros,
up to about 3 mm away. Their path from the falling edge has 5.8 ns for the
buffered wire, of which about 2 ns is spent at the far macros.

No timing exception is needed. The analysis times the latches as it finds
them: a setup check at the latch's closing edge, with time borrowing where
data arrives after it opens, and paths launched at its opening edge into
the macros.

Balance of the two clocks
-------------------------

``reg_clk`` is ``clk`` divided by two outside the block, with aligned edges,
so the registers where the two meet must see both at the same time. Its
tree still comes out earlier (1.84 ns against 2.41 ns at slow, on placement
estimates). The flow inserts ``sg13g2_buf_8`` stages behind the ``reg_clk``
root, about 0.1 ns each, until its mean arrival is within 0.08 ns of
``clk``'s, which took five stages.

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
