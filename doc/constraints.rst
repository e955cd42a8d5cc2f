Cording-SCC constraints
=======================

The timing constraints of ``cording_scc`` are one SDC file,
``constraints/cording_scc.sdc``, which serves all four modes. The mode is
chosen by the variable ``SCC_MODE``, read as a Tcl variable or from the
environment, and is ``func`` when neither is set. The sign-off
configuration sets it for each mode, and synthesis sets it in the
environment. An unknown mode stops the file with an error.

The layout stages do not set it (the hand-over sets it for each of its
views). They read mode ``func`` and remove the case analysis on ``scan_en``
themselves, at placement and again from the clock tree on, so that the
chains are timed and repair after the tree fixes hold on them, which the
functional modes cut off. The scan-enable tree itself is built by the flow
at placement (run 019), not grown by repair. The file also accepts a fifth
mode, ``flow`` (``func`` with ``scan_en`` left free), which no stage and no
sign-off run reads.

A sixth mode, ``change``, is for the synthesis of a functional change on a
finished layout alone (release 1.2, run 026). It is ``func`` with a maximum
delay of the ``clk`` period less 6 ns on every path into the event
counters' registers, so that synthesis builds their adders with the wide
carry networks that the change cannot build on the fixed layout, where it
may only size and buffer the copied cones. Sign-off and the layout flow
never read it; sign-off times the counters with the functional modes like
every other path.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - Derates (early, late)
   * - ``func``
     - ``clk`` 11.625 ns, ``reg_clk`` 23.25 ns
     - 0
     - 0.95, 1.113
   * - ``func_unaged``
     - ``clk`` 11.625 ns, ``reg_clk`` 23.25 ns
     - 0
     - 0.95, 1.05
   * - ``shift``
     - both 50 ns, in phase
     - timed, 0 to 20 ns after ``clk``
     - 0.95, 1.113
   * - ``shift_unaged``
     - both 50 ns, in phase
     - timed, 0 to 20 ns after ``clk``
     - 0.95, 1.05

Arrangement
-----------

The sections follow the order that port budgets against the mean clock
arrival need, since that arrival is measured once the clocks, derates,
drivers and loads are set.

1. Clocks. ``clk`` and ``reg_clk`` are each created on their own port.
   ``reg_clk`` is ``clk`` divided by two outside the block, so both
   waveforms start at 0 and every ``reg_clk`` rising edge meets a ``clk``
   rising edge. Setup uncertainty is 0.35 ns and hold uncertainty 0.05 ns on
   both clocks. Paths from the falling to the rising edge of ``clk`` (the
   hold latches in front of the SRAM inputs) take 5% of the period more
   setup uncertainty, 0.93 ns in the functional modes, for a duty cycle of
   45% to 55% at the pin (interface document, section Clocks).
2. Grade. The graded derates and slew limits are sourced from
   ``build/grade/grade_aged.sdc`` or ``build/grade/grade_unaged.sdc``, which
   ``scripts/grade.tcl`` writes. ``SCC_GRADE_DIR`` can point elsewhere.
3. Scan enable, held at 0 by case analysis in the functional modes and
   left free in the shift modes, where the north budget times it.
4. Drive and load. Every input, the clocks included, is driven by
   ``sg13g2_buf_2``, and every output carries 20 fF.
5. Port budgets, one group for each interface. Each group sets the maximum input
   and output delay to its budget and the minimum to 0, against
   ``at_mean_arrival`` of its clock.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Functional modes (ns)
     - Shift modes (ns)
   * - TDM, west
     - ``tdm_*``
     - ``clk``
     - 4.6
     - 20.0
   * - Streams, east
     - ``m_axis_*``, ``s_axis_*``
     - ``clk``
     - 5.2
     - 20.0
   * - Reset, scan and BIST, north
     - ``rst_n``, ``scan_*``, ``mbist_*``
     - ``clk``
     - 5.8125
     - 20.0
   * - Configuration, north
     - ``s_axil_*``
     - ``reg_clk``
     - 11.6
     - 20.0
   * - Register reset, north
     - ``reg_rst_n``
     - ``reg_clk``
     - 11.625
     - 20.0

The resets are synchronous inputs with normal budgets. ``scan_in`` and
``scan_out`` are named in every mode, since the RTL declares them from the
start and ties ``scan_out`` low until the chains are stitched. In the shift
modes ``scan_en`` takes the north budget like its neighbours, so it may
change from 0 to 20 ns after the rising edge of ``clk``, which is the window
that the interface document gives (section Scan).

Exceptions
----------

The only exception is the case analysis of ``scan_en`` in the functional
modes. The shift modes and the ``flow`` mode have none.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - ``func``, ``func_unaged``
     - ``set_case_analysis 0`` on ``scan_en``
     - The chains and the clock gates' test enable carry no functional
       data, so only the functional paths are timed at 86.016 MHz.
   * - ``shift``, ``shift_unaged``
     - none
     - ``scan_en`` is an ordinary input, so the shift paths along the
       chains, the capture paths and the scan-enable tree are all timed at
       the 20 MHz scan clock.

There is no false path, multicycle path, maximum delay or clock group. The
crossings between ``clk`` and ``reg_clk`` are timed as ordinary
single-cycle paths. A path from ``reg_clk`` to ``clk`` gets the
``clk`` period, and a path from ``clk`` to ``reg_clk`` is checked from the
``clk`` edge halfway through the ``reg_clk`` period, so it also gets one
``clk`` period. Hold is checked on the shared edges.

Scan enable in the shift modes
------------------------------

In release 1.1 the shift modes held ``scan_en`` at 1. That left the
scan-enable tree (1,341 buffers) untimed, with its 8,610 SE pins (``SCE``
of the scan flip-flops) and 140 TE pins (``SCE`` of the clock gates), so
nothing showed that a change of ``scan_en`` reaches every pin between two
scan clock edges. With the enable free, each shift mode has 8,750 timed
endpoints more, and sign-off's count over the four modes rises from 83,920
to 101,420. The capture paths into the flip-flops' D pins and the clock
gates' enables were already timed at the scan clock, because the kit's scan
flip-flop puts no condition on SE in its D setup and hold checks. They now
also use the clock-to-output arcs with SE low.

The figures below come from sign-off run ``build/signoff_shift`` (timing
and crossings groups, all passed) on the release 1.1 layout, commit
660b5b3, final.def md5 5094451fc046d9ee6000eadfb3ad3d17. The worst path of
each pin class was read in one STA session for each mode and corner, from
that run's layout and parasitics with the committed constraints. The
session's worst slack over all ends equals sign-off's in every view. Slack is in ns, setup
then hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - SE pins
     - TE pins
     - Capture, D pins
     - Capture, gate enables
   * - ``shift``
     - slow
     - 25.857, 1.063
     - 25.589, 1.455
     - 25.129, 0.363
     - 41.186, 0.981
   * - ``shift``
     - typical
     - 27.342, 0.637
     - 27.186, 0.858
     - 26.874, 0.209
     - 44.494, 0.546
   * - ``shift``
     - fast
     - 28.181, 0.324
     - 28.083, 0.526
     - 27.830, 0.119
     - 46.428, 0.296
   * - ``shift_unaged``
     - slow
     - 26.192, 1.246
     - 25.881, 1.593
     - 25.513, 0.413
     - 41.735, 1.067
   * - ``shift_unaged``
     - typical
     - 27.549, 0.751
     - 27.367, 0.944
     - 27.111, 0.240
     - 44.832, 0.609
   * - ``shift_unaged``
     - fast
     - 28.317, 0.407
     - 28.200, 0.583
     - 27.985, 0.139
     - 46.643, 0.339

Every SE and TE path starts at ``scan_en``. The worst setup ends are
``u_inbound.u_rebuild.g_expected[21].entry[6]$_DFF_P_/SCE`` (slow and
typical), ``u_ivb_q0.mem_wdata[21]$_DFF_P_/SCE`` (fast) and
``u_inbound.u_expand.u_line_gate.u_cell/SCE``. The worst hold ends are
``u_idx_near.rdata[18]$_DFF_P_/SCE`` (slow and typical),
``u_regs.cfg_ref[171]$_SDFFE_PP0P_/SCE`` (fast) and
``u_idx_near.u_capture_gate.u_cell/SCE``. At the slow corner the tree adds
2.8 ns from the pin to the latest SE pin. The worst capture setup starts at
``m_axis_tready``, and the worst capture hold runs from
``u_mbist.bist_wdata[14]$_DFF_P_`` to ``u_mbist.stage_wdata[14]$_DFF_P_``.
One D pin is tied low and untimed
(``u_outbound.u_drain.u_pack.stage_high[63]$_DFF_P_``). No path fails. The
worst slack of each shift mode is still that of a BIST hold latch into an
SRAM for setup and of an SRAM input hold latch for hold, as before. The crossings check
still takes ``scan_en`` as 0, as the sign-off configuration declares it an
inserted enable, so it does not search the chains.

The functional modes read exactly the constraints they read before. Their
effective constraints and setup and hold reports in that run equal, byte
for byte, those of ``build/signoff_record``, a run of the former file on
the same layout. The layout flow never reads a shift mode, so it behaves as
before. The hand-over's shift-mode constraints and timing models carry the
free ``scan_en`` from now on.

Grade
-----

``scripts/grade.tcl`` applies the 15-year grade at build time. It reads the
installed kit, writes the graded copies and constraints into
``build/grade``, and prints the stock figure of each item beside the graded
one. It only tightens: where the kit is already tighter, the kit's figure
is kept. It stops with an error when a Liberty file has no
``default_max_transition`` or when twice the minimum width and spacing of
a clock layer in the technology LEF differ from the 0.4 um and 0.42 um
that the specification gives.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lib/*.lib``
     - the slow, typical and fast views of the cells and the three SRAM
       types, with every ``max_transition`` above 1.0 ns set to 1.0 ns
   * - ``grade_aged.sdc``, ``grade_unaged.sdc``
     - derates on cell and net delays, ``set_max_transition 1.0`` on the
       design and 0.4 on clock paths
   * - ``clock_rule.tcl``
     - the non-default rule ``scc_clock`` (0.4 um wide and 0.42 um apart on
       Metal4 and Metal5) and the clock layer range Metal4 to Metal5
   * - ``grade.tsv``
     - the table below

The table is the output of ``tclsh scripts/grade.tcl build/grade`` on the
installed ihp-sg13g2 kit. The kit carries no derate, so the stock derate is
the 5% OCV that sign-off demands of every mode. The stock clock layers are
every routing layer of the technology LEF.

.. list-table::
   :header-rows: 1

   * - Item
     - Stock
     - Graded
     - Note
   * - late derate, aged modes
     - 1.050
     - 1.113
     - 5% OCV times 6% aging
   * - early derate, aged modes
     - 0.950
     - 0.950
     - 5% OCV
   * - late derate, unaged modes
     - 1.050
     - 1.050
     - 5% OCV
   * - early derate, unaged modes
     - 0.950
     - 0.950
     - 5% OCV
   * - max transition, cells, each of the three corners (ns)
     - 2.5074
     - 1.0
     - capped
   * - max transition, each SRAM view, default (ns)
     - 1.0
     - 1.0
     - stock kept
   * - max transition, SRAM pins, slow, typical, fast (ns)
     - 0.5952, 0.476, 0.38
     - 0.5952, 0.476, 0.38
     - stock kept, tighter than the grade
   * - max transition, data nets, constraints (ns)
     - 2.5074
     - 1.0
     - ``set_max_transition`` on the design
   * - max transition, clock paths, constraints (ns)
     - 2.5074
     - 0.4
     - ``set_max_transition -clock_path``
   * - clock width on Metal4 and Metal5 (um)
     - 0.20
     - 0.40
     - twice minimum
   * - clock spacing on Metal4 and Metal5 (um)
     - 0.21
     - 0.42
     - twice minimum
   * - clock layers above the leaves
     - Metal1 to TopMetal2
     - Metal4 to Metal5
     - trunks and branches

The clock wires at 0.40 um are wider than the 0.39 um step of the Metal4
and Metal5 spacing tables, so the kit asks 0.24 um to a neighbour over
long parallel runs. The rule's 0.42 um covers that.

Sign-off reads the kit's own Liberty files, and the graded slew limits reach
it through the constraints. The graded copies serve synthesis and the
layout flow. The SRAMs have no fast view at -40 C. Their
``fast_1p32V_m55C`` view stands in at the fast corner, both in the flow and
in sign-off, which takes it by the macro's name.
