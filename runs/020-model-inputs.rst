Run 020: the two AXI4-Lite inputs of the model check
====================================================

Run 017 left the hold and setup of ``s_axil_bready`` and ``s_axil_rready``
up to 91 ps and 33 ps better in every timing model than in flat timing at
slow, with no cause, and the least period of ``reg_clk`` in the functional
models 0.30 to 1.09 ns above the flat figure by a rule that was not traced.
Both came from the check's flat side, not from the models. The run also
moved the clock checks onto sign-off's parasitics and gave the hold-class
report a selftest.

Everything ran on the run 016 layout of release 1.0 (``final.def`` with
md5 fecd4a2a...), with the SPEF of the sign-off run whose report lists
that DEF by its sha256. The eight models, the netlist, the abstract and
the four constraint files were written by ``flow/handover.tcl``, unchanged,
one view to a session with four threads, into a folder of this run's own.
``make handover`` itself was not run, because its source check needs a
sign-off report that lists the GDS as well, and the sign-off run of this
DEF does not. ``make check-models`` and ``make check-models-selftest``
then ran on that folder.

Cause
-----

The check's wrapper launched every input from one net, ``seed``. The two
inputs therefore carried one signal, and the layout tool timed the one
gate where they meet, ``_56821_`` (``sg13g2_a22oi_1``, ``s_axil_bready``
on B2 through ``input27540`` and ``s_axil_rready`` on A1 through
``input27541``), as switching together. Its falling delay on the hold path
dropped by half. The model cannot hold two inputs that switch together:
it times each input alone. With one data net for each launch register,
flat timing gives the model's path. Hold into ``u_regs.state[0]`` at slow,
mode ``func``:

.. code-block:: text

   one data net for all inputs (run 017's wrapper)
     0.0489    0.0003    0.3338 ^ u_block/_56821_/B2 (sg13g2_a22oi_1)
     0.0734    0.0805    0.4143 v u_block/_56821_/Y (sg13g2_a22oi_1)
     0.1213    0.1264    0.5418 ^ u_block/_56822_/Y (sg13g2_nor2_1)
                         0.7734   data arrival time
                        -1.2914   slack (VIOLATED)

   a data net for each input
     0.0489    0.0003    0.3338 ^ u_block/_56821_/B2 (sg13g2_a22oi_1)
     0.1680    0.1586    0.4923 v u_block/_56821_/Y (sg13g2_a22oi_1)
     0.1213    0.1569    0.6503 ^ u_block/_56822_/Y (sg13g2_nor2_1)
                         0.8819   data arrival time
                        -1.1829   slack (VIOLATED)

   model
                         1.4336   library hold time
                        -1.2019   slack (VIOLATED)

The columns are slew, delay and time in ns. Load (15.7 fF on ``_28018_``),
input slew and every other cell of the path are the same in both flat
runs. The layout tool's delay calculation shows a correction of -0.082 ns
on that arc for inputs that switch together, and +0.016 ns on the rising
arc, which the setup path takes. Its own lines are kept in
``tools/logs/model_inputs.txt``.

The other suspects were read side by side and ruled out:

- Input slew and driver. Both sides drive the port from the same launch
  register, 43 ps at the port. The model's table at that slew and a clock
  slew of 0 gives the 1.4336 ns above.
- The writer. In the session that writes the model, the block alone with
  no driving cell, the same path takes 0.1581 ns in the ``a22oi`` and the
  hold requirement is 1.4556 ns at an input slew of 0, which is the first
  entry of the model's table.
- The clock latency of ``reg_clk``. The model holds the wire from the
  ``reg_clk`` pin to ``clkbuf_0_reg_clk``, which the flat side lacks,
  because the wrapper's nets are not joined to the block's SPEF. The late
  arrival at ``u_regs.state[0]/CLK`` is 2.2972 ns in the model's session
  and 2.2779 ns flat. These 19 ps remain on every ``reg_clk`` input, as
  -0.019 ns on hold and +0.015 ns on setup at slow, within the bounds.
- The wire from the data pin, 0.1 ps on ``s_axil_bready``.
- The arcs through ``u_regs.state``. The same cells, slews and loads on
  both sides, but for the ``a22oi`` and the ``nor2`` that takes its slew.

Change
------

The wrapper gives each launch register a data input of its own
(``data_N``), so that no two inputs carry one signal. That is the case that
a model describes. The known list is empty.

.. list-table::
   :header-rows: 1

   * - Model
     - ``s_axil_bready`` hold, before
     - after
     - Worst optimism after
     - Worst pessimism after
   * - slow, ``func``
     - +0.0895
     - -0.0190
     - +0.0157, ``s_axil_arready`` hold
     - -0.0262, ``mbist_rdata[35]`` setup
   * - typ, ``func``
     - +0.0453
     - -0.0173
     - +0.0139, ``s_axil_arready`` hold
     - -0.0200, ``s_axil_rdata[0]`` setup
   * - fast, ``func``
     - +0.0233
     - -0.0152
     - +0.0120, ``s_axil_arready`` hold
     - -0.0172, ``s_axil_arready`` setup
   * - slow, ``func_unaged``
     - +0.0906
     - -0.0179
     - +0.0157, ``s_axil_arready`` hold
     - -0.0247, ``mbist_rdata[35]`` setup
   * - typ, ``func_unaged``
     - +0.0463
     - -0.0163
     - +0.0139, ``s_axil_arready`` hold
     - -0.0189, ``s_axil_rdata[0]`` setup
   * - fast, ``func_unaged``
     - +0.0241
     - -0.0144
     - +0.0120, ``s_axil_arready`` hold
     - -0.0162, ``s_axil_arready`` setup
   * - slow, ``shift``
     - +0.0895
     - -0.0190
     - +0.0157, ``s_axil_arready`` hold
     - -0.0261, ``mbist_rdata[35]`` setup
   * - fast, ``shift``
     - +0.0233
     - -0.0152
     - +0.0121, ``s_axil_rdata[20]`` hold
     - -0.0173, ``s_axil_arready`` setup

Differences are model less flat slack in ns. The figures before come from
run 017's check on the same models, and equal run 017's to 0.1 ps.

.. code-block:: text

   slow:func: 633 ports compared, 32 port sides untimed in both, held by case analysis: scan_en, worst difference -0.0262 ns at mbist_rdata[35] setup, 0 over the bound, 0 on the known list, 57 over 20 ps either way
   check_models: PASS (8 models)

The chip's margin
-----------------

A chip whose logic changes both inputs at the same edge of ``reg_clk`` sees
the gate switch with both. The difference between the two flat runs is
then the margin that the chip must keep over the model, the larger of the
two inputs and of the aged and unaged modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold (ns)
     - Setup (ns)
   * - slow
     - 0.1087
     - 0.0177
   * - typical
     - 0.0627
     - 0.0110
   * - fast
     - 0.0385
     - 0.0072

The integration notes give these figures in place of run 017's 0.1 ns and
0.04 ns.

Least period
------------

The flat side kept one path for each endpoint and looked for the clock's
own paths among them. In the functional modes the worst path into
``u_regs.s_axil_rdata[5]`` comes from ``clk``, and it hid the worst
``reg_clk`` path, from ``u_regs.araddr_pin[3]`` into the same register
(slack 14.2589 ns at slow). The search is now held to paths launched and
captured by the clock, and the flat figure equals the model's to 0.1 ps for
both clocks in all eight models (``reg_clk`` at slow ``func``: 9.3411 ns,
before 8.2514 ns flat).

The check now judges the least period. The chip reads it as the shortest
period at which the block works, so it must not exceed the clock's period
in the constraints: 11.625 ns for ``clk`` and 23.25 ns for ``reg_clk`` in
the functional modes, which the check reads from the design description
and which the mode's constraints must repeat, and 50 ns in the shift modes.
Against flat timing it takes the ports' bounds. The longest is 10.71 ns on
``clk`` at slow. ``make check-models-selftest`` has a fifth case, the fast
model with the least period of ``reg_clk`` at 24 ns:

.. code-block:: text

   models selftest: arc_edited fails on 'MISS  fast:func tdm_rx_valid hold' as it must
   models selftest: missing_model fails on 'missing file' as it must
   models selftest: no_figure fails on 'no figure' as it must
   models selftest: period_over fails on 'MISS  fast:func reg_clk period: the model's least period 24.0000 ns is over the clock's 23.2500 ns' as it must
   models selftest: unparsed_report fails on 'unparsed line' as it must

A design description with ``reg_clk`` at 20 ns, tried by hand, fails with
``MISS  fast:func reg_clk period: the constraints give 23.2500 ns, the
design description 20.0000 ns``.

Parasitics of the clock checks
------------------------------

``check-clock-slew`` and ``check-clock-tree`` took sign-off's SPEF when its
file was newer than the layout, and otherwise an extraction of their own at
nominal RC for all three corners. They now take sign-off's SPEF only when
the report of the same run lists the layout's DEF by its sha256, and
otherwise extract the layout by the flow's routed-timing procedure, which
does as sign-off does. On this layout that procedure wrote the same three
SPEF files as sign-off, but for the date line. The checks say which
parasitics they took, and fail where the layout can be extracted by
neither. With the sign-off folder of an older layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Nominal extraction (before)
     - Extracted as sign-off does
     - Sign-off's SPEF
   * - worst clock slew, slow / typical / fast (ns)
     - 0.241 / 0.159 / 0.108
     - 0.239 / 0.146 / 0.106
     - 0.239 / 0.146 / 0.106
   * - ``clk`` skew, slow / typical / fast (ns)
     - 0.486 / 0.304 / 0.209
     - 0.480 / 0.300 / 0.204
     - 0.480 / 0.300 / 0.204
   * - ``clk`` latest arrival, slow / typical / fast (ns)
     - 2.600 / 1.677 / 1.142
     - 2.594 / 1.623 / 1.071
     - 2.594 / 1.623 / 1.071

The extraction costs about 30 s in each check (clock slew 46 s against
19 s, clock tree 34 s against 5 s). ``make checks-selftest`` has two new
cases: the light-leaf tree beside a sign-off report of another layout
passes on its own extraction, and fails where the extraction tool is
missing:

.. code-block:: text

   note: parasitics: sign-off's run .../bad_stale_parasitics read another layout, so this layout is extracted as sign-off does, into .../extraction
   FLOW-FAIL: extraction for layout stopped, see .../layout.extract.log (couldn't execute ".../no_extraction_tool": no such file or directory)
   check_clock_slew: FAIL (this layout could not be extracted as sign-off does, see .../extract.log)

All 20 cases of ``make checks-selftest`` gave their expected result.

Sign-off's ``faults`` check (``signoff run ... --only faults``) ran on
this layout with the new checks. In each copy the clock checks found the
report of an older layout and extracted this one. Both clock faults were
caught and both clean runs passed: ``small_clock_buffer`` with 84 misses
and 1.948 ns at ``clkbuf_8_1_0_clk/A``, ``late_clock_branch`` with a
``clk`` skew of 2.561 ns at slow. Four more faults were caught.
``hot_grid_current`` failed its clean run, because the run was given the
grid currents of that older layout's sign-off run, which do not fit this
grid (235 misses). It was not run again with matching currents.

Hold-class report selftest
--------------------------

``make hold-report-selftest``, now a step of ``make ci`` after the feed
points' selftest, runs the report on the placed layout with the
placement's wire estimate at ``func`` slow and fast, where it must reach
its closing line, and on the cases of ``tests/cases/hold``, where it must
stop with the case's message. It takes about 4 s:

.. code-block:: text

   hold selftest: the placed layout runs through func:slow as it must
   hold selftest: the placed layout runs through func:fast as it must
   hold selftest: tests/cases/hold/empty_parasitics fails func:slow on 'is missing or empty' as it must
   hold selftest: tests/cases/hold/empty_parasitics fails func:fast on 'is missing or empty' as it must
   hold selftest: tests/cases/hold/empty_parasitics fails func:typ on 'is not one of func or func_unaged at slow or fast' as it must

With the report's test for an empty SPEF taken out, the target failed on
the fast case (the timer stopped on the empty file without the expected
message). ``make hold-report`` on the final layout gave run 016's figures:
0.2917 and 0.0793 ns for ``func`` at slow and fast, 0.3051 and 0.0844 ns
for ``func_unaged``.

Not checked
-----------

- The margin for inputs that switch together is measured here once, by the
  layout tool's correction. The check no longer measures it, sign-off's
  timer was not asked whether it counts such a correction, and no
  transistor-level simulation of the gate was run.
- The flat side still lacks the wires of the port nets, the clock root
  wire included. Every ``reg_clk`` input keeps 12 to 15 ps of optimism on
  setup, and the outputs up to 16 ps of optimism on hold and 26 ps of
  pessimism on setup.
- The flat side takes each clock's worst own path among the worst paths
  of its endpoints. An endpoint whose worst path starts at a wrapper
  register would hide an inner path; that needs an inner path with more
  slack than every port path, which none of the eight models showed.
- The hold-class report still takes its SPEF folder on trust, as the clock
  checks did; nothing compares it with the layout.
- The integration notes still say under Signal pins that every input goes
  straight to a register, which these two inputs do not.

Release 1.1: half-cycle paths and ``tdm_pl_e1[1]``
-------------------------------------------------

The check ran on the views of the release 1.1 layout (run 022, sign-off
record run r10 with its SPEF per corner), written by ``flow/handover.tcl``
one view to a session. It failed 7 of 8 models.

Least period of ``clk``. The worst flat ``clk`` path now runs from a hold
latch (``u_bist_hold.g_bit[26].u_latch``, ``sg13g2_dllrq_1``) to a macro
pin (``u_jtb_q3.u_sram/A_BIST_BM[26]``), launched at the falling edge and
captured at the rising edge. The flat side took every path as a full-period
path, period less slack plus the plain setup uncertainty, which is wrong for
a half-cycle path. The flat side now reports the worst path inside the block
for each pair of launch and capture edges. Each pair's least period is
``(W - slack + U) * P / W``, where ``W`` is the period for like edges and
half of it for opposite edges, and ``U`` is the setup uncertainty of that
edge pair from the mode's constraints (0.93125 ns from fall to rise in the
functional modes, 2.85 ns in the shift modes). The largest is compared. This
is the model writer's rule: its figures match to 2.4 ps.

.. list-table::
   :header-rows: 1

   * - Model
     - Model ``clk`` (ns)
     - Flat before
     - Flat after
     - Worst path after
   * - slow, ``func``
     - 10.7481
     - 10.7481
     - 10.7481
     - rise to rise, SRAM ``A_DOUT[40]``
   * - typ, ``func``
     - 6.7042
     - 8.5826
     - 6.7027
     - fall to rise, hold latch
   * - fast, ``func``
     - 4.9520
     - 7.7061
     - 4.9497
     - fall to rise, hold latch
   * - slow, ``func_unaged``
     - 10.1139
     - 10.1139
     - 10.1139
     - rise to rise, SRAM ``A_DOUT[40]``
   * - typ, ``func_unaged``
     - 6.2947
     - 8.3779
     - 6.2933
     - fall to rise, hold latch
   * - fast, ``func_unaged``
     - 4.6895
     - 7.5750
     - 4.6875
     - fall to rise, hold latch
   * - slow, ``shift``
     - 13.7684
     - 29.3840
     - 13.7680
     - fall to rise, hold latch
   * - fast, ``shift``
     - 8.7896
     - 26.8936
     - 8.7872
     - fall to rise, hold latch

``reg_clk`` is unchanged, within 0.1 ps. Note that the writer keeps the
duty-cycle term at 5% of the mode's period, not of the least period itself.
At typ ``func`` a period of 6.16 ns would meet the latch path with the term
taken at that period, so the model's figure is 0.55 ns pessimistic there
(4.6 ns in the shift modes). This costs the chip nothing at its own clock,
and the check follows the writer.

Hold of ``tdm_pl_e1[1]``
~~~~~~~~~~~~~~~~~~~~~~~~

At slow ``func_unaged`` the model gave 20.2 ps more hold slack than flat
timing. The path is the same on both sides: the launch register drives
152 fF (0.768 ns slew at the port, falling), then ``rebuffer23536``
(``sg13g2_dlygate4sd2_1``) into ``u_inbound.u_playout.request_e1[1]``.

.. code-block:: text

   flat, the wrapper
     0.7680    0.0000    0.7566 v u_block/rebuffer23536/A (sg13g2_dlygate4sd2_1)
     0.2448    0.7120    1.4686 v u_block/rebuffer23536/X (sg13g2_dlygate4sd2_1)
                         1.6775   data required time (clock 1.9512 at CLK)
                        -0.2024   slack (VIOLATED)

   the block alone with its SPEF joined, 0.768 ns at the port
     0.6138    0.0240    0.0240 v rebuffer23536/A (sg13g2_dlygate4sd2_1)
     0.2448    0.6775    0.7014 v rebuffer23536/X (sg13g2_dlygate4sd2_1)
                                  (clock 1.9635 at CLK)

   model
                         0.9388   library hold time
                        -0.1822   slack (VIOLATED)

The wrapper is not the cause. The port net is 151 fF of wire. Because the
wrapper's nets are not joined to the block's SPEF, the flat side lacks the
wire's resistance (24 ps of wire delay, and the rebuffer delay at the
unshielded slew) and the clock root wire (12 ps). With both, the flat hold
requirement at this port is 0.9818 ns against the flat 0.9589 ns. Either
wire, added, would widen the gap to the model, not close it.

The model's table was then read against the block alone at its own index
(0.6408 ns at the port, clock slew 0, no uncertainty). The table lies below
that session's hold requirement at every input read: 28 to 30 ps at
``tdm_pl_e1[0]``, ``tdm_pl_e1[4]`` and ``tdm_pl_widx[3]``, 78 ps at
``scan_in[1]``, and 45 ps on the falling side of ``tdm_pl_e1[1]``. The
17 ps over its neighbours is taken as an optimism of the model writer on
the long port wire, and the port's hold is on the known list up to
0.021 ns. The check's bound is unchanged.

.. code-block:: text

   KNOWN slow:func_unaged tdm_pl_e1[1] hold: difference +0.0202 ns, listed up to 0.021 ns (...)
   check_models: PASS (8 models)

``make check-models-selftest`` has a sixth case, the fast model with the
least period of ``clk`` lowered by 0.1 ns:

.. code-block:: text

   models selftest: period_low fails on 'MISS  fast:func clk period: flat' as it must

The other five cases failed as before.

Not checked in this section: the 28 to 78 ps by which the model's hold
tables lie below the block-alone session at every input read was not traced
to its rule in the writer, so the 17 ps at ``tdm_pl_e1[1]`` rests on its
neighbours as the reference. The check ran on views written from the
layout of run 022. A layout rebuilt with another clock tree needs the check
again, and the known entry may then be over or under its figure.

The entry was removed in release 1.2. The model check, run again with the
list empty on the hand-over set of release 1.1 (layout of run 023), passed
all eight models, with the port's hold 3.3 to 4.5 ps pessimistic, and an
entry that the layout does not need would only hide a later regression at
that port.
