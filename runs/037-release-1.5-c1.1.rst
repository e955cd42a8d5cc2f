Run 037: releases 1.5 and C1.1
==============================

The drain counted an interval end as an overrun where no word of the
drain under way was left to send: its busy flag took in the front's scan
past the last enabled E1 (one E1 a cycle up to 63) and, from the packer,
the marker, a pending closing word and any word at the pins. Commit c0bae3f
narrows the flag to the drain's own words and stops the scan once no
enabled E1 lies ahead. The RTL is shared by both blocks, so each was laid
out once from synthesis at the head, with the derivative's hold across the
clocks repaired to the chips' 0.23 ns window (commit 8a3fe0a).

Cause and fix
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Before (unit bench ``overrun_tb``)
     - After
   * - E1 0 alone, 5 active groups, next strobe s cycles after the last
       word, s = -2 to 25
     - one overrun for s up to 20 (64 groups) or 25 (128)
     - none; s = -3 and -4 count one
   * - no E1 enabled, next strobe 4 to 60 cycles later
     - one overrun each time
     - none
   * - marker held at the pins through the first drain's interval end
     - one overrun
     - none; the marker and the whole drain follow when ``tready`` rises
   * - header held after its drain was cut by ``tx_enable`` clear, then
       another strobe
     - ``OVERRUN`` 2
     - ``OVERRUN`` 1
   * - E1 62 enabled after E1 0's last word
     - sent in the same drain
     - sent in the next drain

``make unit``: 23 passed, 0 failed. The block testbench, coverage and
mutants passed on the new RTL (``signoff run --only
lock,design,bench,coverage,mutants``). A reviewer read the change (design
review, section Release 1.5 and C1.1, the overrun count) and searched it
with scratch benches at the block's ports that are not kept in the
repository: a sweep of the cutting strobe, one edge at a time, against an
uncut reference run over 14 scenarios (``tready`` high, random or with
long gaps, 0 to 10 E1s enabled, the marker held, ``E1_ENABLE`` written up
to four times during the scan, ``tx_enable`` cleared), 3,669 runs at width
64 and 3,657 at 128 with no miss (5 scenarios missed on the RTL before the
change), and 600 random runs of the ``E1_ENABLE`` rule at each width with
no miss. Two wording findings were fixed in a702c7d.

Layouts
-------

Synthesis gave 37,811 cells (release 1.4: 37,890). The flow then ran
unchanged but for the derivative's window.

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing on the open extractor)
     - Release 1.5 setup / hold fast (ns)
     - C1.1 setup / hold fast (ns)
   * - tree built, before repair
     - -0.173 / -0.318
     - -0.135 / -0.445 (TNS -54.1, the window's margin)
   * - tree repaired
     - +1.012 / +0.096
     - +0.037 / +0.097
   * - global route, repaired
     - +0.931 / +0.100
     - +0.328 / +0.100
   * - finish
     - +0.782 / +0.045
     - +0.216 / +0.074
   * - ECO round, end
     - +0.782 / +0.045
     - +0.222 / +0.059

Global routing ended with 48 tracks of overflow on 44 gcell edges before
its repair on release 1.5 (release 1.4: 896) and 344 on 316 on C1.1 (C1.0:
961), and detailed routing, the clock-wire clean-up and the ECO round
ended with no violation on both. The hold repair of C1.1 places 1,910
cells against C1.0's 642, most of them on the paths between the clocks.

C1.1's first layout (``final.def`` md5 537f4c7e) failed the own clock-net
check on ``clk`` and ``reg_clk``: the router reached the two Metal4 pins,
0.96 um apart on the north edge, through 2.4 um of Metal2 and a piece of
Metal3, and the clean-up's rounds routed them the same way each time (2
nets still jogged after three rounds), since its shift step moves cells,
not pins. Sign-off run r34 showed it as its planted clock-wire fault's
clean run failing::

  error clock_wire_on_metal3: the command fails without the fault
  MISS  clk: 2.40 um on Metal2, outside Metal4/Metal5
  MISS  reg_clk: 2.40 um on Metal2, outside Metal4/Metal5
  SIGNOFF FAIL cording_scc_compact (not signed off): 29 passed; failed: faults

Commit 9695c6c lets the ECO stage route such a port net again with Metal1
to Metal3 blocked around the jog. On C1.1 it gave::

  clock wires, at pins: 2 port nets routed again with the layers below blocked at 2 jogs, 60 pieces widened, 0 jogs left on them
  check_drc: 0 violations.
  check_clock_nets: PASS (762 nets above the leaves on Metal4/Metal5, ...)

Release 1.5's ECO stage has no such jog, and its ``final.def`` is the same
with the step as without it (md5 52b526c5 both times).

That layout (md5 a3388c25) passed sign-off in r35, but the own clock-window
check on r35's parasitics failed on its setup across the clocks::

  check_clock_window: FAIL (1 misses; hold at fast_1p32V_m40C 0.4250 ns from clk to reg_clk and 0.4102 ns from reg_clk to clk, setup at slow_1p08V_125C 0.2223 ns, window 0.230 ns, final.def)

The worst path was a counter write, ``u_regs.wstrb_pin[0]`` (``reg_clk``)
to ``g_counter[6].count[30]`` (``clk``), on which the window's hold repair
had put delay. Commit aba5c3e lets the ECO round read the worst setup
across the clocks and, where it is under the window, add the window to the
constraints' 0.35 ns setup uncertainty across them before its setup
repair. On C1.1::

  eco: setup across the clocks 0.216 ns, under the window, repaired to it
  eco: 1 setup, 0 hold (worst 0.074), 2 slew, 0 load and 0 fanout misses, 0 pins named
  timing eco_done: setup slow 0.138 (tns 0.000), hold slow 0.284, hold fast 0.059 (tns 0.000)

(the last line with the window in the uncertainty). A first try that set
the window's setup uncertainty unconditionally changed release 1.5's ECO
round (one net fewer routed again, ``final.def`` md5 0ccc4dc2), so the
step acts only where the setup falls short; with it release 1.5's
``final.def`` is md5 52b526c5 again. C1.1's final layout is ``final.def``
md5 fe403afe.

C1.1's pins were compared with C1.0's by building C1.0's placement from
3efcb52 in a clone: the DIEAREA and every pin's name, layer and rectangles
are equal, and only the nets on the eight ``scan_out`` pins differ, which
the chain order sets (``scripts/check_pins.py`` with C1.0's placed DEF as
the reference, 7 differences, each a ``scan_out`` net).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
   * - r33
     - ``signoff run signoff/cording_scc.toml --record`` on the working
       folder's release 1.5 layout
     - ``SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt,
       levels, record``; ``frozen`` 4 of 4 against ``build/start/final.def``
       (release 1.3, md5 16d6dd6e); faults 7 of 7; DRC 4,353 s
   * - r34
     - ``signoff run signoff/cording_scc_compact.toml --record`` on C1.1's
       first layout
     - ``SIGNOFF FAIL cording_scc_compact: 29 passed; failed: faults``
       (above)
   * - r35
     - the same on C1.1's second layout (md5 a3388c25)
     - ``SIGNOFF PASS cording_scc_compact: 30 passed; not applicable:
       frozen, rebuilt, levels, record``; faults 7 of 7; the own
       clock-window check failed on its parasitics (above)
   * - r36
     - ``make signoff`` on a fresh clean checkout of 2d39f9e, bare
       environment
     - ``SIGNOFF PASS cording_scc: 31 passed; not applicable: lock,
       rebuilt, levels``; ``frozen`` 4 of 4, ``record`` 16 of 16, faults 7
       of 7; ``checks: all passed``; hand-over of 55 files (commit
       2d39f9e, clean) with ``check_abstract: PASS`` and ``check_models:
       PASS (8 models, 0 known differences listed)``; start md5 16d6dd6e,
       ``final.def`` md5 52b526c5; 23:17 to 00:46
   * - r37
     - ``signoff run signoff/cording_scc_compact.toml --record --only
       size,placement,bench,exceptions,slack,power,routing,parasitics,goals``
       on C1.1's final layout (md5 fe403afe)
     - 9 passed, 13 figures written (not a sign-off verdict)
   * - r38
     - ``make signoff BLOCK=cording_scc_compact`` on a fresh clean checkout
       of 6d5bfaa, bare environment
     - ``SIGNOFF PASS cording_scc_compact: 30 passed; not applicable: lock,
       frozen, rebuilt, levels``; ``record`` 16 of 16, faults 7 of 7;
       ``checks: all passed`` (``check_grid_em: PASS (worst 0.081 of the
       limit on Metal1)``); hand-over of 55 files (commit 6d5bfaa, clean)
       with ``check_abstract: PASS`` and ``check_models: PASS (8 models, 0
       known differences listed)``; ``final.def`` md5 fe403afe; 00:12 to
       01:13

   * - r39
     - ``make final``, then ``signoff run signoff/cording_scc.toml
       --release`` with ``SCC_SIGNOFF_RUN`` set, on a second clean
       checkout of 2d39f9e
     - ``SIGNOFF PASS cording_scc: 31 passed; not applicable: lock,
       rebuilt, levels``; ``frozen`` 4 of 4, ``record`` 16 of 16, faults 7
       of 7; DRC 1,592 s; ``final.def`` md5 52b526c5
   * - r40
     - ``make final BLOCK=cording_scc_compact``, then ``signoff run
       signoff/cording_scc_compact.toml --release``, on a second clean
       checkout of 6d5bfaa
     - ``SIGNOFF PASS cording_scc_compact: 30 passed; not applicable:
       lock, frozen, rebuilt, levels``; ``record`` 16 of 16, faults 7 of
       7; ``final.def`` md5 fe403afe

A first clean checkout of C1.1 at 247716f, with r35's rows, was stopped
during its layout build once the clock-window check had failed.

r33's rows replaced release 1.4's under ``cording_scc`` in
``runs/signoff.csv`` (commit 4f53232), and r37's replaced C1.0's under
``cording_scc_compact`` (commit 6d5bfaa, after r35's in 247716f), each
before the clean checkout of its release commit. r37 gives no
timed-endpoint count, which stays r35's (101,520) on the same endpoints.

::

  figures: bench_drain_cycles=2849 bench_playout_cycles=5 synth_cells=37811 die_area_um2=8.5606e+06
    core_area_um2=8.4293e+06 cell_area_um2=9.9537e+05 wire_length_um=6.1106e+06 power_mw=18.929
    period_ns=11.625 setup_slack_ns=0.79761 hold_slack_ns=0.088826 timed_endpoints=1.0152e+05
  PASS  frozen       4 of 4 items passed, 350 s
  PASS  drc          3 of 3 items passed, 4353 s
  PASS  faults       7 of 7 items passed, 115 s
  SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt, levels, record

From r38, the clean checkout of C1.1's release commit::

  figures: bench_drain_cycles=2849 bench_playout_cycles=5 synth_cells=37811 die_area_um2=6.6516e+06
    core_area_um2=6.5402e+06 cell_area_um2=1.0049e+06 wire_length_um=5.9931e+06 power_mw=19.367
    period_ns=11.625 setup_slack_ns=0.36789 hold_slack_ns=0.060082 timed_endpoints=1.0152e+05
  PASS  ir           2 of 2 items passed, 1605 s
  PASS  drc          3 of 3 items passed, 2900 s
  PASS  faults       7 of 7 items passed, 142 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cording_scc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels

From r39, the ``--release`` run on a second clean checkout of 2d39f9e::

  PASS  frozen       4 of 4 items passed, 307 s
  PASS  drc          3 of 3 items passed, 1592 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

Own checks on r33's parasitics (``make checks`` in the working folder)::

  check_clock_slew: PASS (worst 0.275 ns at clkbuf_leaf_3_clk/A against 0.4 ns, 12 modes and corners, final.def)
  check_clock_nets: PASS (711 nets above the leaves on Metal4/Metal5, at least 0.4 um wide and 0.42 um from other nets, build/flow/final.def)
  check_clock_tree: PASS (worst clk skew 0.566 ns at slow_1p08V_125C against 0.6 ns, utilization 51.2%, final.def)
  check_clock_window: PASS (hold at fast_1p32V_m40C 0.3967 ns from clk to reg_clk and 0.4581 ns from reg_clk to clk, setup at slow_1p08V_125C 0.9711 ns, window 0.230 ns, final.def)
  check_scan_shift: PASS (8 chains of 1077 to 1078 flops, 772 bits shifted through, final.v)
  check_grid_em: PASS (worst 0.103 of the limit on Metal1, final.def)
  checks: all passed

Own checks on r37's parasitics (``make checks BLOCK=cording_scc_compact`` in
the working folder), the grid check failing there for want of r37's supply
currents, which the partial run does not write (r38's full run passed it, worst 0.081 of the limit)::

  check_clock_slew: PASS (worst 0.284 ns at clkbuf_4_1_0_clk/A against 0.4 ns, 12 modes and corners, final.def)
  check_clock_nets: PASS (762 nets above the leaves on Metal4/Metal5, at least 0.4 um wide and 0.42 um from other nets, build/flow_compact/final.def)
  check_clock_tree: PASS (worst clk skew 0.450 ns at slow_1p08V_125C against 0.6 ns, utilization 66.2%, final.def)
  check_clock_window: PASS (hold at fast_1p32V_m40C 0.4249 ns from clk to reg_clk and 0.4102 ns from reg_clk to clk, setup at slow_1p08V_125C 0.3678 ns, window 0.230 ns, final.def)
  check_scan_shift: PASS (8 chains of 1077 to 1078 flops, 772 bits shifted through, final.v)
  check_grid_em: FAIL (no currents of VDD: build/signoff/cording_scc_compact/ir/VDD.current.csv does not exist (sign-off writes ir/VDD.current.csv))

Release 1.5 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r30)
     - Release 1.5 (r33)
   * - setup, slow, ``func``
     - +0.886 ns
     - +0.798 ns (``u_bist_hold.g_bit[27]`` to ``u_jtb_q3``
       ``A_BIST_BM[27]``, the same kind of half-period path)
   * - hold
     - +0.080 ns
     - +0.089 ns
   * - core skew
     - 0.516 ns
     - 0.566 ns
   * - ``clk`` insertion at slow
     - 2.394 to 2.910 ns
     - 2.704 to 3.271 ns
   * - clock tree stages as ``sg13g2_buf_8``
     - 601
     - 474
   * - power (clock network)
     - 19.96 mW (6.46 mW)
     - 18.93 mW (5.75 mW)
   * - static drop VDD / VSS
     - 0.0488 % / 0.0486 %
     - 0.0522 % / 0.0453 %
   * - placed cells
     - 53,906
     - 53,962
   * - wire
     - 6.016e6 um
     - 6.111e6 um

The tree builder ran unchanged, and the new netlist led it to fewer
``buf_8`` stages, so power fell below release 1.3's 19.05 mW without a
change made for it; the later insertion and the higher skew come with it.
Why the tree came out smaller was not traced.

C1.1 against C1.0
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - C1.0 (r25, r26)
     - C1.1 (r37)
   * - setup, slow, ``func``
     - +0.550 ns (a read of ``u_jtb_q3``)
     - +0.368 ns (``u_regs.wdata_pin[3]`` to ``g_counter[7].count[31]``,
       across the clocks)
   * - hold
     - +0.035 ns
     - +0.060 ns (``s_axil_wdata[6]``)
   * - crossing hold at fast, ``clk`` to ``reg_clk`` / back
     - not measured
     - 0.425 / 0.410 ns
   * - setup across the clocks at slow
     - not measured
     - 0.368 ns
   * - core skew
     - 0.401 ns
     - 0.450 ns
   * - hold cells
     - 642
     - 1,910
   * - placed cells
     - 52,862
     - 54,263
   * - power
     - 19.14 mW
     - 19.37 mW
   * - wire
     - 5.933e6 um
     - 5.993e6 um

The window costs C1.1 about 1,270 hold cells and 0.18 ns of setup against
C1.0, on the paths between the clocks.

Not checked
-----------

The timing models of both blocks were not compared port by port with
release 1.4's or C1.0's (``make compare-models``), whose hand-over sets
were not built again on this machine. No other macro arrangement or tree
setting was tried; neither block was laid out more than once but for
C1.1's ECO stage.
