Cording-SCC clock tree
======================

This document describes the clock trees of ``cording_scc`` as the flow
builds them (``flow/cts.tcl``), and gives their figures for run 009, the
layout that the last sign-off run read. The budgets that the trees serve are
those of the specification's clocking and budget sections.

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
     - 9,375 registers, 10 macros (20 pins)
     - 12 or 13, 11 to a macro
     - 1,610, with 10 macro taps
     - 1,248
     - 47
   * - ``reg_clk``
     - 495 registers, 8 scan lockup latches
     - 17
     - 108, with 7 balance stages
     - 77
     - none

The roots are ``clkbuf_0_clk`` at (1904.64, 1904.70) um and
``clkbuf_0_reg_clk`` at (1905.60, 1904.70) um. In the ``clk`` tree the root
drives two further ``sg13g2_buf_16`` stages down the channel before the
first branch. Leaves drive eight pins at most, since the kit's Liberty
limits fanout to eight on clock nets too, and are sized for 176 ps of slew
at the slow corner at their registers, within the 150 ps at typical that
sign-off allows.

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

   * - Nets above the leaves (run 009)
     - Value
   * - Nets
     - 457
   * - Wire on Metal4
     - 50.3 mm
   * - Wire on Metal5
     - 72.7 mm
   * - Wire on Metal2 and Metal3, landing pads included
     - 3.9 mm

Nets whose pins lie within a few microns of each other get no Metal4 or
Metal5 guide, and are wired on Metal2 and Metal3. The project's clock-net
check counts 328 pieces off the rule on run 009 (run 010). A per-net layer
limit of the router, named in ``FLOW_ROUTE_HOOKS``, brings that to 50, of
which 48 are tapers of 2.31 um at buffer pins.

Macro clocks
------------

After the tree is built, each macro's ``A_CLK`` and ``A_BIST_CLK`` are moved
to a tap buffer of their own (``sg13g2_buf_4``) beside the macro's pin edge.
The tap's input is then moved up the tree one net at a time, passing over
nets already at the fanout limit, until the macro's clock arrives about
0.3 ns before the mean of the registers at the slow corner. This gains
0.3 ns on the read into the capture register and on the hold of the macro's
inputs, and it stays within the 0.6 ns skew budget.

.. list-table::
   :header-rows: 1

   * - Macro
     - Arrival before the tap (ns)
     - Arrival after (ns)
   * - ``u_idx_far``
     - 2.065
     - 1.885
   * - ``u_idx_near``
     - 2.105
     - 1.865
   * - ``u_ivb_q0`` to ``u_ivb_q3``
     - 2.100 to 2.140
     - 1.875 to 1.935
   * - ``u_jtb_q0`` to ``u_jtb_q3``
     - 2.065 to 2.145
     - 1.875 to 1.940

The arrivals are the flow's, at the slow corner on placement estimates,
midway between early and late; the registers' mean was 2.207 ns.

Balance of the two clocks
-------------------------

``reg_clk`` is ``clk`` divided by two outside the block, with aligned edges,
so the registers where the two meet must see both at the same time. Its
tree is much smaller and comes out earlier (1.49 ns against 2.21 ns at slow).
The flow inserts ``sg13g2_buf_8`` stages behind the ``reg_clk`` root, about
0.1 ns each, until its mean arrival is within 0.08 ns of ``clk``'s, which took
seven stages.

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
check-clock-tree``) on the routed layout of run 009, with sign-off's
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
     - 1.834 to 2.368
     - 2.218
     - 0.534
     - 2.095 to 2.141
     - 2.123
   * - typ_1p20V_25C
     - 1.153 to 1.540
     - 1.399
     - 0.387
     - 1.325 to 1.354
     - 1.344
   * - fast_1p32V_m40C
     - 0.773 to 1.061
     - 0.934
     - 0.288
     - 0.907 to 0.928
     - 0.920

At every corner the earliest ``clk`` sink is a macro clock pin
(``u_ivb_q2.u_sram/A_BIST_CLK``) and the latest an expansion register
behind its clock gate, so the macros' advance takes most of the skew budget.
The worst slew at any of the 13,428 clock-tree pins, over the four modes at
the three corners, is 0.243 ns at slow (``clkbuf_3_1__f__00649_/A``),
against the grade's 0.4 ns (``make check-clock-slew``).
Sign-off's own clock figures on the same layout are given in run 009.
