Own sign-off checks
===================

The sign-off command leaves several targets of the block unmeasured: the
clock rules of the 15-year grade, core skew, grid current density, the
empty TopMetal2 layer, the scan chains, the clocks of the latches and the
state of the control outputs after reset. Each of these has a short script of the block's own in
``scripts/``, run by a make target from ``scripts/checks.mk``, which the top
Makefile includes. ``make checks`` runs them all and fails if one fails.

Every check prints its figures as ``FIGURE name value``, its faults as lines
that begin with ``MISS``, and ends with one verdict line,
``check_NAME: PASS (...)`` or ``check_NAME: FAIL (...)``. It exits non-zero
on a miss and on anything that keeps it from judging: a missing tool, file
or report section, a line it cannot read, a crash, a time-out or an
unfinished simulation. The layout checks read the block's ``final.def`` (``build/flow`` for the
first chip, ``build/flow_compact`` for the derivative, as ``BLOCK`` selects).
While that file does not exist they take the newest stage DEF, print its
figures and fail, because a stage is not the final layout. Results and logs
are written under ``build/checks/NAME/``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Target
     - Measures
     - Limit
     - Input
   * - ``check-clock-slew``
     - slew at every pin of the clock tree, in each mode and corner
     - 0.4 ns
     - final DEF, SPEF of each corner, constraints of each mode
   * - ``check-clock-nets``
     - layer and width of every routed wire of the clock nets above the
       leaves, their spacing rule and their drawn spacing
     - Metal4 or Metal5, 0.4 um wide, 0.42 um apart
     - final DEF
   * - ``check-clock-tree``
     - core skew, insertion delay, utilization, per corner
     - 0.6 ns skew over all ``clk`` sinks
     - final DEF, SPEF of each corner, ``func`` constraints
   * - ``check-scan-shift``
     - shift through each chain, chain lengths
     - intact after exactly the chain length, lengths within 5%
     - final netlist, kit cell and macro models
   * - ``check-latch-clocks``
     - source and polarity of the gate of every latch
     - hold latches open while ``clk`` is low, fed from ``clk`` through
       buffers and inverters alone
     - final netlist, kit cell Liberty (typical), macro models
   * - ``check-reset-x``
     - control outputs after both resets at their least length
     - never unknown from 4 cycles after the resets rise
     - the RTL files of ``design.json``, and the final netlist where it exists
   * - ``check-grid-em``
     - current density of each supply segment and via
     - the technology LEF's ``DCCURRENTDENSITY``
     - final DEF, cell and macro LEFs, sign-off's ``ir/VDD.current.csv`` and
       ``ir/VSS.current.csv``
   * - ``check-no-topmetal2``
     - shapes on TopMetal2 and TopVia2
     - none
     - final DEF and final GDS
   * - ``check-clock-window``
     - worst hold across ``clk`` and ``reg_clk`` in each direction at each
       corner, worst setup across them at slow, mode ``func``
     - hold at fast and setup at slow no less than the block's clock-pin
       window (0.23 ns)
     - final DEF, sign-off's SPEF of each corner, one corner a session

The clock and scan limits are those of the specification (sections
Clocking, Scan and Grade). The supply grid is held to the kit's DC current
limits, and TopMetal2 is kept empty because the chip routes its own straps
there.

Clock slew
~~~~~~~~~~

The layout is timed once for each of the four modes (``func``,
``func_unaged``, ``shift``, ``shift_unaged``) at each of the three corners,
with the constraints that ``signoff/cording_scc_compact.toml`` lists for the mode and
with propagated clocks. The fast corner takes the macros' -55 C views, as
the kit has no -40 C view of them. The clock tree is traced from the port of
every clock through each cell whose output the timer counts as clock, and
the slew of every pin on it is read: drivers, buffer and gate inputs,
register and macro clock pins, and any other load of a clock net. The worst
pin of each mode and corner is printed, and every pin over 0.4 ns is a miss.
All pins go to ``MODE.CORNER.csv``.

The parasitics are those that sign-off reads, and the check prints which
it took. Sign-off's ``parasitics/CORNER.spef`` serve when the
``report.json`` of the same run lists the layout's DEF by its sha256 and
the run left a SPEF for every corner. Otherwise the layout is extracted
once by the flow's own procedure for routed timing, which does as sign-off
does: the DEF in a fresh session of the open tool with the kit's rules,
one nominal extraction for the typical corner, and copies with the
capacitance scaled by 1.12 at slow and by 0.88 at fast. On the final layout
of run 016 that extraction wrote the same three SPEF files as sign-off,
apart from their date line (run 020). The extraction is kept beside the results
with the layout's sha256 and taken again while the layout is unchanged.
Where the layout can be extracted by neither, the check fails and says why.
The clock-tree check takes its parasitics the same way.

Clock nets above the leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is traced from ``clk`` and ``reg_clk`` through buffers, inverters
and clock gates. A net above the leaves is a net that drives at least one
further tree cell; the last-level nets, which drive only register and macro
clock pins, are left out. Each routed wire segment of those nets, special
wiring included, is judged by its layer and drawn width. A segment shorter
than 1.5 um within 1.5 um of a pin of its net is taken as a landing pad and
allowed on any layer and width, and so is a piece no longer than its own
width, which is part of a via landing. Vias are not judged.

Spacing is judged twice. The net's non-default rule must ask for 0.42 um on
Metal4 and Metal5, and the drawn distance is measured from every wire on
the rule to the metal of every other net on the same layer: wires, the
metal of every via, special wiring, the ports, and the pins and
obstructions of the macros. A gap under 0.42 um is a miss, reported once
for each pair of nets with the smallest gap. Landing pads are not measured,
since the router narrows the wire there to reach the pin. Sign-off's routing
check holds nets with a non-default rule to the LEF's spacing alone, so
this measurement is the only one of the doubled spacing besides the
router's own check in the flow.

The list goes to ``clock_nets.csv`` with the columns net,
layer, width_um, length_um and kind (wire or landing_pad), and is handed
over with the block.

Core skew, insertion delay and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In mode ``func`` at each corner, the rising-edge arrival is read at every
clock pin of a register or macro that the tree reaches, with the mode's
derates removed, because skew is judged as a property of the tree. The skew
of ``clk`` is the latest arrival less the earliest over all its sinks,
``A_CLK`` and ``A_BIST_CLK`` of the ten macros included, and a macro clock
pin that the tree does not reach is a miss. The same figures are printed for
``reg_clk`` without a limit. Utilization is the area of all cells but fill
and decap, macros included, over the core area.

Scan shift
~~~~~~~~~~

The chains are traced in the netlist from ``scan_in[i]`` along the scan
inputs of the flip-flops, through buffers, inverters and lockup latches, to
``scan_out[i]``. The trace gives each chain's length, its polarity and the
clock of each flip-flop, and fails on a break, a branch, a flip-flop on no
chain, a chain that does not take its ``reg_clk`` flip-flops first, or a
clock change without a lockup latch. Lengths must lie within 5% of the
longest. An unused spare flip-flop of the metal-fix clusters (named
``spare_``, with its clock and scan enable on tie cells) is counted apart
and needs no chain. A spare whose clock a fix has connected counts as any
other flip-flop.

A generated testbench then runs the netlist with the kit's cell models and
the macros' models, from an unknown start, with ``scan_en`` high and both
clock pins on one 20 MHz clock. Each chain gets its own pseudo-random
sequence, and from the cycle equal to its length on, ``scan_out[i]`` must
equal the bit that entered exactly that many cycles before. A chain one
stage longer or shorter fails on about half of the compared bits.

Latch clocks
~~~~~~~~~~~~

The hold latches in front of the SRAM pins (``u_*.u_input_hold.*``,
``u_*.g_mask.u_mask_hold.*`` and ``u_bist_hold.*``) must be open while
``clk`` is low and closed while it is high, so that a macro pin changes half
a period after the register edge and holds over the macro's sampling edge.
A latch whose gate came from a clock gate would stand open for as long as
the gate is off and pass the register's new value at the sampling edge.
Timing does not show this, because the timer takes the gated clock as
running.

Every latch cell of the final netlist is found by its ``latch`` group in the
kit's cell Liberty, and the enable of that group gives the gate pin and its
level. ``sg13g2_dllrq_1`` has the enable ``!GATE_N``, so it is open while
``GATE_N`` is low, and ``GATE_N`` must reach ``clk`` through an even
number of inverters. A cell that opens on a high gate would need an odd
number. The gate of each hold latch is traced back, net by net, through
cells whose Liberty function is a plain buffer or inverter. The trace must
end at the ``clk`` port. Any other driver is a miss: a clock gate, another
port, a logic cell, a flip-flop, a macro, a constant, or a net with no
driver or more than one.

The scan lockup latches (``scan_lockup_*``) are of another kind. The flow's
scan stitching places one in each chain between the last ``reg_clk``
flip-flop and the first ``clk`` flip-flop, with ``GATE_N`` on the clock net
of that ``reg_clk`` flip-flop. Its output reaches only a scan input, which
counts in shift alone, while ``scan_en`` holds every clock gate on. A lockup
latch may therefore sit behind a clock gate, and the rule for hold latches
would be wrong for it. It must take its data from a flip-flop through
buffers and inverters, and its gate must reach the same clock port as that
flip-flop's clock pin, through buffers, inverters and clock gates, so that
the latch is open while that pin is low.

A latch of neither kind is a miss, and so is a hold group with no latch.
The check fails when the netlist, the Liberty or a macro model is missing,
on a statement of the netlist that it cannot read, and when the netlist
holds no latch. Every latch goes to ``latches.csv`` with its gate net, the
port or driver that its trace ended at, the number of stages, the
inversions and the cells passed.

On the release 1.1 layout (run 023) the check passed:

.. code-block:: text

   hold group u_*.u_input_hold.*: 782
   hold group u_*.g_mask.u_mask_hold.*: 128
   hold group u_bist_hold.*: 141
   check_latch_clocks: PASS (1051 of 1051 hold latches open while clk is low, 17 buffers and inverters from clk; 8 of 8 lockup latches open while their flop's clock is low; final.v)

Every hold latch is 17 buffers from ``clk`` with no inverter. The 8 lockup
latches reach ``reg_clk`` through 24 to 26 buffers and no clock gate.

Unknown control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A generated testbench runs the RTL in the simulator's four-state mode, with
the kit's models of the clock gate cell and the macros. Every register starts
unknown and every input is driven. ``rst_n`` is held low for 16 ``clk``
cycles and ``reg_rst_n`` for 8 ``reg_clk`` cycles, and both rise together.
Then follow 40 idle cycles, a write of ``REF_0`` over AXI4-Lite, its read
and 40 more idle cycles. On every falling edge of ``clk`` the testbench
looks at ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
``s_axis_tready``, ``tdm_pl_valid`` and every valid, ready and response
output of ``s_axil_``. An unknown or floating value from the fourth cycle
after the resets rise is a miss. The cycle from which all of them stay known
is printed as a figure. The final netlist, once it exists, is run the same
way with ``scan_en`` low.

Grid current density
~~~~~~~~~~~~~~~~~~~~

Sign-off writes the current of each segment of the supply grid. Each row
gives two nodes (layer and position) and a current in amperes. Besides the
rails and straps, the analysis links the grid into the supply pins of every
cell and macro, often on a slant between two pin rectangles. A segment on
one layer takes its width from the first of these that fits:

- the widest special wire of the DEF or macro supply pin rectangle that
  holds both ends, the latter from the macro's LEF at the instance's place
  and orientation;
- the widest rectangle holding both ends of a cell's ``VDD`` or ``VSS`` pin in
  ``sg13g2_stdcell.lef``, placed the same way. Cells are looked up by row
  and position, and only those next to such a segment are placed;
- two of the shapes above that hold one end each and overlap or touch. The
  width is the least of the narrower sides of both and of the longer side of
  their common part.

The width of a shape is its extent across the segment: its height for a run
in x, its width for a run in y, its narrower side for a slanted run. A
segment between two layers is matched to the via of that pair at either
node. The analysis may link a via to the nearest node of either layer, a
few um away, so failing that the via whose metal on either layer meets the
box between the two nodes is taken. Vias at one place overlap and count as
the one with most cuts; where vias at several places qualify, the fewest
cuts are taken. The density is then compared with
``DCCURRENTDENSITY`` of the kit's technology LEF, in mA per um of width for a
wire and in mA per cut for a via. A segment that no shape or via holds is a
miss, as is any segment over its limit. The worst ratio of each layer and
the count of each kind are printed, every segment over half its limit goes
to ``grid_em.csv``, and every miss to ``misses.txt``.

On the final layout of sign-off run ``r2`` the check judged every one of
922,994 segments and vias and passed:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Net
     - special wire
     - macro pin
     - cell pin
     - two shapes
     - via
   * - ``VDD``
     - 381,449
     - 6,568
     - 18,844
     - 9,062
     - 48,683
   * - ``VSS``
     - 376,058
     - 6,800
     - 18,757
     - 8,540
     - 48,233

The worst segment is 0.093 of the limit: 0.022 mA in the 0.235 um ``VSS``
stub of a ``sg13g2_sdfrbpq_1`` at (1590.1, 963.9). The worst via is 0.011
(the 1 by 5 stack of Via1 to Via4 at (1611.28, 967.68)), Metal4 and Metal5
stay at 0.001, TopVia1 at 0.008. Before cell pins and nearby vias were
matched, the same run gave 67,464 misses.

TopMetal2
~~~~~~~~~

The GDS layers of TopMetal2 and TopVia2 are looked up in the kit's KLayout
layer map. Any shape on them, in any cell of the final GDS and at any
datatype, is a miss. The DEF is searched for both layers, and for every via
that reaches them, in its pins, special nets and nets.

Checks of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 judged its metal-only change against its start with three
checks of its own (the DEF sections, the changed masks and the abstract's
pins). They judge a change on an earlier layout, and the compact
derivative places every cell anew, so they stay at release 1.3's commit
2efab96 with the stages that used them.

Clock-pin window
~~~~~~~~~~~~~~~~

Sign-off takes ``clk`` and ``reg_clk`` as aligned at their pins, but the
chips deliver them within 0.23 ns of each other either way (integration
notes, section Clocks). The paths between the two clocks bound
that window by their hold slack, so the check times the final layout on
sign-off's parasitics, one corner in each session of the layout tool, and
reads the worst hold from the clock pins of one clock's registers to the
registers of the other, each way, and the worst setup across them. Paths
from or to ports are left out, since the chip times those. It fails where
either hold at fast or the setup at slow is under the block's window
(``clock_window`` in its settings), where a corner's parasitics are missing
or belong to another layout, where the corners leave different numbers of
nets without parasitics, and where no path crosses the clocks.

Pins and outline of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-pins`` compares the first chip's DIEAREA and whole PINS
section, signal and supply pins, with ``tests/fixtures/release13_pins.def``,
which ``scripts/check_pins.py --write`` generated from release 1.3's
``final.def`` (md5 16d6dd6e). It runs in CI on the placed DEF, where the
scan outputs are still on their chains' last nets, so output pins' nets are
not compared there, and in ``make final`` on the final DEF in full.
Sign-off's ``frozen`` check against ``build/start/final.def`` judges the
same items at sign-off.

Timing models against another release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-models MODELS_REFERENCE=folder`` compares the hand-over
timing models with another release's, port by port and arc by arc (the
worst value of each table and its first index point), and the ports'
directions and capacitances. It judges nothing and serves the integration
notes; it fails on a model missing on either side or a table it cannot read.

Antenna margin of the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow reads the routed layout with the open extractor's antenna check
(``flow/antenna_report.tcl``) and lists every gate pin whose net comes
within 10 % of its limit (``flow/antenna_pins.py``); the ECO round puts a
diode beside each. The same list on the final DEF fails the flow if any
net reaches its limit. This is a flow step, not a check of sign-off's: it
exists because the router's own antenna check read some nets far below
the open extractor, 124 against 200.51 on one macro pin (run 032). The
script fails on a report with no net, and the flow fails on a net at
100.3 % of its limit (run 032).

Tests of the checks
-------------------

``make checks-selftest`` writes small inputs with
``tests/cases/checks/make_cases.py`` under ``build/checks/selftest/`` and
runs each check's make target on them. A bad case passes the selftest only
if the check fails and prints every line that its case expects; a good case
must pass. The results of the selftest were:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Case
     - Input
     - Result
   * - clock-window, bad_window_over_slack
     - one flip-flop on each clock, two delay cells each way, checked
       against a window of 2.0 ns
     - fails: hold 0.6295 ns each way at fast, under the window
   * - clock-window, bad_no_fast_parasitics
     - the same, with no SPEF of the fast corner
     - fails: the run left no ``fast_1p32V_m40C.spef``
   * - clock-window, bad_no_crossing
     - no path between the clocks
     - fails: no hold path from ``clk`` registers to ``reg_clk`` registers,
       nor back
   * - clock-window, good_delays
     - the two flip-flops and their delay cells, window 0.23 ns
     - passes: 0.6295 ns each way at fast
   * - clock-tree, bad_no_parasitics_folder
     - no sign-off parasitics folder named
     - fails: ``CHECK_SPEF_DIR`` is not set
   * - clock-slew, bad_heavy_leaf
     - a ``sg13g2_buf_1`` drives 32 clock pins and 1.5 pF
     - fails: 9.87 ns at ``u_leaf/X`` at slow, misses in all 12 modes and corners
   * - clock-slew, good_light_leaf
     - a ``sg13g2_buf_8`` drives 75 fF
     - passes
   * - clock-slew, good_extracted
     - the same tree, with a sign-off report beside it that lists another
       layout
     - passes on the tree extracted as sign-off does
   * - clock-slew, bad_stale_parasitics
     - the same, with the extraction tool missing
     - fails: the report lists another layout, and the layout cannot be
       extracted
   * - clock-nets, bad_low_and_narrow
     - a 25 um Metal3 run and an 18 um Metal4 run at 0.2 um on the trunk
     - fails on both runs; the 0.8 um Metal2 landing pad at the root buffer is allowed
   * - clock-nets, bad_spacing
     - the good trunk, with another net's Metal4 wire 0.30 um from it and a
       Via4 of a third net 0.295 um from it
     - fails on both, each reported with its gap
   * - clock-nets, good_trunk
     - the same trunk on Metal4 and Metal5 at 0.4 um
     - passes
   * - clock-tree, bad_long_branch
     - eight more buffers on one branch than on the other
     - fails: skew 2.91 ns at slow, 1.82 ns at typical, 1.15 ns at fast
   * - clock-tree, good_one_level
     - one leaf buffer
     - passes
   * - scan-shift, bad_cut_enable
     - one flip-flop of chain 3 with its scan enable tied low
     - fails: 48 of 96 bits of chain 3 wrong
   * - scan-shift, bad_unbalanced
     - chain 5 of 12 flip-flops, the others of 10
     - fails: lengths differ by 16.7%
   * - scan-shift, good_chains
     - eight chains with lockup latches, a clock buffer, a clock gate and an
       inverter in one chain
     - passes
   * - scan-shift, bad_clocked_spare
     - the good chains and a spare flip-flop on ``clk`` that is on no chain
     - fails: 1 of 81 scan flops on no chain
   * - scan-shift, good_unused_spare
     - the good chains and a spare flip-flop with all inputs on a tie cell
     - passes
   * - latch-clocks, bad_gated_and_inverted
     - an input hold latch on a clock gate's output, a BIST hold latch on
       ``clk`` through one inverter
     - fails on both
   * - latch-clocks, bad_unreadable
     - the good netlist with an ``always`` block
     - fails: the line cannot be read
   * - latch-clocks, bad_no_latch
     - the good netlist without its latches
     - fails: no latch
   * - latch-clocks, bad_missing_netlist
     - no netlist
     - fails: no netlist
   * - latch-clocks, good_latches
     - one hold latch of each group on ``clk`` through a buffer and two
       inverters, and a lockup latch behind a ``reg_clk`` flip-flop and a
       clock gate
     - passes
   * - reset-x, bad_read_valid
     - a top whose ``s_axil_rvalid`` register has no reset
     - fails: ``s_axil_rvalid`` unknown from cycle 4, then ``s_axil_arready``
   * - reset-x, good_read_valid
     - the same top with the reset
     - passes
   * - grid-em, bad_rail_and_via
     - 0.8 mA on a 0.44 um Metal1 rail, 0.6 mA through one Via1 cut
     - fails: 1.82 and 1.50 times the limits
   * - grid-em, good_light_load
     - a tenth of those currents
     - passes
   * - grid-em, bad_cell_pin
     - 0.6 mA in the ``VDD`` stub of a ``sg13g2_inv_1`` placed ``FS``
     - fails: 2.31 times the limit over 0.26 um of a cell pin
   * - grid-em, good_cell_pin
     - a tenth of that current
     - passes
   * - no-topmetal2, bad_strap
     - a TopMetal2 strap in the DEF, a TopMetal2 box in a child cell of the GDS
     - fails on both
   * - no-topmetal2, good_strap
     - the same on TopMetal1
     - passes

Planted faults
--------------

Sign-off's ``faults`` check plants the faults of
``signoff/cording_scc_compact.faults.toml`` (release 1.3's were those of
``signoff/cording_scc.faults.toml`` at its commit, the same seven), each in a throw-away copy of the project
and its build. A script under ``tests/faults/`` damages one built file of the
copy, and the own check then runs there with one tool thread. A fault is
caught when the check fails and prints the line given in the table. The same
check also runs once on an undamaged copy, where it must pass without that
line. The scripts write in place, so they refuse to run where ``build/`` is a
link, as it is in a checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 40 16 26

   * - Fault
     - Damage
     - Check
     - Line printed
   * - ``clock_wire_on_metal3``
     - the first Metal4 or Metal5 wire of ``clknet_0_clk`` that is 5 um or
       longer moved to Metal3 in ``final.def``
     - ``check-clock-nets``
     - ``on Metal3, outside Metal4/Metal5``
   * - ``small_clock_buffer``
     - the tree buffer that drives the longest clock wire swapped for
       ``sg13g2_buf_1`` in ``final.odb``, its two nets routed again as in the
       flow's ECO round, and ``final.def`` written anew
     - ``check-clock-slew``
     - ``MISS  func slow_1p08V_125C:``
   * - ``late_clock_branch``
     - the same buffer swapped for ``sg13g2_dlygate4sd3_1`` in the same way
     - ``check-clock-tree``
     - ``ns over 0.6 ns``
   * - ``cut_scan_chain``
     - in ``final.v``, the scan input of the first flip-flop fed by another
       flip-flop tied low
     - ``check-scan-shift``
     - ``into a net with no scan input``
   * - ``gated_hold_latch``
     - in ``final.v``, ``GATE_N`` of the first input hold latch moved to the
       output of its own wrapper's capture clock gate
     - ``check-latch-clocks``
     - ``reaches clock gate``
   * - ``hot_grid_current``
     - every current of the VDD current file raised 20 times
     - ``check-grid-em``
     - ``times the limit of``
   * - ``topmetal2_strap``
     - a TopMetal2 strap, 4 um wide, over the full height of the top cell of
       ``final.gds``
     - ``check-no-topmetal2``
     - ``shapes on TopMetal2 (``

On the compact derivative's layout all seven were caught in r26 and r27
(run 033). On an earlier layout of it (run 032, L1), ``clock_wire_on_metal3``
and ``late_clock_branch`` could not be judged, because their checks
already failed on the clean copy (two narrowed clock wires, core skew
0.807 ns); sign-off reported both as errors, not as catches.

The two buffer faults need the layout tool and run as
``make -f Makefile -f tests/faults/faults.mk fault-clock-buffer``. In the
copy the clock checks find no sign-off SPEF, so they extract the layout as
sign-off does, as described under Clock slew.

Every fault takes under 3 minutes for both runs together, so none is
held for a release. On the layout of run 014 with its sign-off run, the
faults run alone with 3 threads (run folder ``build/signoff_faults``) gave:

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Fault
     - Result
     - Time
   * - ``clock_wire_on_metal3``
     - caught, 55.68 um of ``clknet_0_clk`` on Metal3
     - 9 s
   * - ``small_clock_buffer``
     - caught, ``clkbuf_leaf_1_clk`` (``sg13g2_buf_16``, 1637.8 um of wire)
       as ``sg13g2_buf_1`` gives 1.928 ns and 84 misses
     - 109 s
   * - ``late_clock_branch``
     - caught, ``clk`` skew 2.542 ns at the slow corner, 1.620 ns at typical
       and 1.048 ns at fast
     - 49 s
   * - ``cut_scan_chain``
     - caught, chain 2 ends after 509 flip-flops, 725 are on no chain and 524
       of 821 bits of chain 2 shift out wrong
     - 17 s
   * - ``hot_grid_current``
     - caught, misses up to 1.44 times the limit on Metal1 (run folder
       ``build/signoff_faults2``)
     - 2 s
   * - ``topmetal2_strap``
     - caught, one TopMetal2 shape (134/0) in ``cording_scc``
     - 17 s

On the run 016 layout, with the clock checks extracting each copy as
sign-off does (run 020), ``small_clock_buffer`` was caught with 84 misses
and 1.948 ns at ``clkbuf_8_1_0_clk/A``, and ``late_clock_branch`` with a
``clk`` skew of 2.561 ns at the slow corner.

``gated_hold_latch`` was added after those runs and has not yet run in
sign-off's ``faults`` check. Run by hand in a copy of the project with the
release 1.1 ``final.v`` (run 023), the undamaged copy passed without the
line, and the damaged copy failed, build and check in 11 s, with:

.. code-block:: text

   MISS  hold latch u_idx_far.u_input_hold.g_bit[0].u_latch: GATE_N reaches clock gate u_idx_far.u_capture_gate.u_cell (sg13g2_slgcp_1) after 0 buffers and inverters, not clk

A copy of the project takes nothing of a sign-off run folder but its
``report.json``, even when a fault lists the files in ``needs``, so the
grid currents of the running sign-off never reach it. ``make signoff``
therefore names its run folder in ``SCC_SIGNOFF_RUN``, and the grid fault
and its check (``make -f Makefile -f tests/faults/faults.mk
fault-grid-current`` and ``check-grid-em-kept``) fetch the two current
files from there into ``build/grid_currents`` of the copy, read only. A
sign-off run started without that variable fails this fault. A strap
narrowed in the DEF is no use as a fault, because on run 014 the worst
segment carries 0.091 of its limit and the Metal4, Metal5 and TopMetal1
straps 0.001 or less.

Limits of the checks
--------------------

- The spacing of clock wires is judged from the rule they were routed
  with, not measured between drawn shapes.
- The clock-net trace passes the clock only through buffers, inverters and
  clock gates. The block has no clock multiplexer.
- The clock checks trust that sign-off's SPEF files belong to the run
  whose report lies beside them, as sign-off writes both into one folder.
- The grid check reads the current file in the column layout of the
  power-grid analysis (``Node0 Layer`` to ``Current``). A file with other
  columns stops the check. Rows for a point of no length are left out and
  counted.
- The grid check takes the currents as the analysis spreads them. It feeds
  each net along the whole length of its TopMetal1 straps, so TopMetal1
  shows almost no current, and it draws a cell's current at one node of its
  pin, so the flow inside the cell is not seen.
- The latch check judges the structure of the gate's path, not its
  timing. A delay cell counts as a buffer, since its Liberty function is
  one. Hold latches are known by their instance names, so a latch that the
  flow renamed shows as a latch of neither kind and fails the check. The
  lockup rule takes the feeding flip-flop to sample on the rising edge of
  its clock pin, as the block's scan flip-flops do.
- The reset check runs a fixed, short stretch of traffic. It shows that the
  reset clears the control outputs, not that they stay known under every
  input.
