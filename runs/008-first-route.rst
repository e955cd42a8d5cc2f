First routed layout
===================

The netlist at 64 compaction groups (RTL of commit 9c18944, built with
``SYNTH_PARAMS=COMPACT_GROUPS=64``) was taken through the clock tree,
routing and fill by the flow at commit 7debbb7, and streamed to GDS. From
floorplan to GDS the run took 65 seconds. Sign-off timed the layout with
``signoff run signoff/cording_scc.toml --only slack,electrical,clocks``.

Clock tree
----------

The tree builder's first tree left one upper net, ``clknet_leaf_0_clk``,
spanning both bands from a driver east of the index macros. At global route
its wire on Metal4 and Metal5 went round the macros, and three leaf buffers
saw 0.45 to 0.61 ns of slew against the grade's 0.4 ns. A limit on the
distance between tree buffers cures that, at the price of a deeper tree.
Each tree below was built and globally routed from the same placement.

.. list-table::
   :header-rows: 1

   * - Buffer distance (um)
     - ``clk`` latency at slow (ns)
     - Hold buffers at the tree
     - Clock slew over 0.4 ns at global route
   * - none
     - 1.71 to 1.92
     - 3,981
     - 3 pins, up to 0.61 ns
   * - 250
     - 2.82 to 2.99
     - 5,903
     - none
   * - 400
     - 2.59 to 2.78
     - 4,773
     - none
   * - 600
     - 1.87 to 2.08
     - 4,108
     - none
   * - 900
     - 1.62 to 1.83
     - 4,431
     - 1 pin, 0.63 ns (``u_idx_far.u_capture_gate``)

600 um is kept. The macros were then tapped about 0.3 ns ahead of the
registers (0.18 to 0.24 ns gained on each), and eight ``sg13g2_buf_8``
stages behind the ``reg_clk`` root brought its mean arrival from 1.38 to
2.17 ns against 2.20 ns for ``clk``. Hold repair at both corners with a
0.1 ns margin then added 4,159 buffers, almost all on macro inputs.

.. code-block:: text

   [INFO CTS-0901]  Latency 1871.3 - 2080.2 ps, skew 208.9 ps, largest slew at a register 171.5 ps, wire 245323 um
   timing cts: setup slow 0.526 (tns 0.000), hold slow 0.232, hold fast 0.1 (tns 0.000)
   [INFO GRT-9010] 48 gcell edges exceed the adjusted capacity by 51 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   timing final: setup slow 1.116 (tns 0.000), hold slow 0.193, hold fast 0.049 (tns 0.000)
   gds: 584515 vias in the DEF routes, 584515 via instances in the GDS

Sign-off
--------

.. code-block:: text

   OPEN  electrical   32 of 37 items passed, 197 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst load_slew25745/A 1.055 ns (at most 1), rebuffer14294/Y 1.052 ns (at most 1)
           fail port_buffers: 90 ports meet logic with no buffer or pad between: m_axis_tready, s_axil_araddr[10], ...
   FAIL  slack        60 of 61 items passed, 198 s
           fail pending/*: nothing fails under the pending row cording_scc:slack: remove the row
   FAIL  clocks       32 of 33 items passed, 505 s
           fail pending/*: nothing fails under the pending row cording_scc:clocks: remove the row
   figures: period_ns=11.625 setup_slack_ns=1.1247 hold_slack_ns=0.046495

Every timing item passed: setup slack 1.125 ns (the 2048x64 read into
``u_jtb_q0``'s capture register), hold slack 0.212 ns at slow and 0.046 ns
at fast, clock skew 0.337 ns, port skew 0.150 ns, largest clock-pin slew
105 ps at typical. ``slack`` and ``clocks`` fail only because their pending
rows are still listed. Two faults were left, and both are repaired in run
009: 90 input and output ports that reach logic without a buffer, and four
pins up to 1.055 ns of slew on long repair buffer nets, which routed longer
than their estimate.

The project's clock-net check (``make check-clock-nets``) found 337 wire
pieces off the rule on the 457 nets above the leaves: 284 on Metal2 or
Metal3, mostly on nets whose pins lie a few microns apart, so that the
global route gives them no Metal4 or Metal5 guide, and 53 tapers of 0.2 um
near buffer pins. Run 010 takes this up.

The stages' own checks were each seen to fail on a bad input. With the
technology LEF left out of the GDS merge, the DEF's routes held 584,515 vias
and the GDS 96,916 via instances, and the merge stopped. With the macros'
fast views left out of the fast corner, the tree stage stopped with
``FLOW-FAIL: macro u_idx_far.u_sram has no timing view at the slow corner,
or lacks one at another`` (flow commit 0daf808).

Not run: the full sign-off, DRC and LVS on the GDS, power and IR drop.
