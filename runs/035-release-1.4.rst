Run 035: release 1.4
====================

Release 1.4 is commit cf5cf98. Its layout is run 034's (``final.def`` md5
5e81fc90), built alike in the working folder, from 926bd70 and in each
clean checkout below. The record rows were committed in 6d08a4a; cf5cf98
changes the hand-over's timing-model check only (section Hand-over).

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
   * - r30
     - ``signoff run signoff/cording_scc.toml --record`` on the working
       folder's layout (10:01 to 11:35)
     - ``SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt,
       levels, record``; ``frozen`` 4 of 4 against ``build/start/final.def``
       (release 1.3, built by ``make start`` from 2efab96, md5 16d6dd6e);
       faults 7 of 7; DRC 5,462 s
   * - r31
     - ``make signoff`` on a fresh clean checkout of cf5cf98, bare
       environment
     - ``SIGNOFF PASS cording_scc: 31 passed; not applicable: lock,
       rebuilt, levels``; ``frozen`` 4 of 4, ``record`` 16 of 16, faults 7
       of 7; ``checks: all passed``; hand-over of 55 files with
       ``check_abstract: PASS`` and ``check_models: PASS (8 models, 0 known
       differences listed)``; 11:51 to 13:48
   * - r32
     - ``make final``, then ``signoff run signoff/cording_scc.toml
       --release`` with ``SCC_SIGNOFF_RUN`` set, on a second clean
       checkout of cf5cf98
     - ``SIGNOFF PASS cording_scc: 31 passed; not applicable: lock,
       rebuilt, levels``; ``frozen`` 4 of 4, ``record`` 16 of 16, faults 7
       of 7; DRC 2,005 s

r30 wrote release 1.4's figures to ``runs/signoff.csv`` under the name
``cording_scc``, where release 1.3's stood; they were committed in 6d08a4a
before the release runs, whose ``record`` check compares with them. Both
release runs were first started at 6d08a4a and stopped during their
builds once the model check's fault below was found.

::

  figures: bench_drain_cycles=2849 bench_playout_cycles=5 synth_cells=37890 die_area_um2=8.5606e+06
    core_area_um2=8.4293e+06 cell_area_um2=9.9716e+05 wire_length_um=6.0164e+06 power_mw=19.956
    period_ns=11.625 setup_slack_ns=0.88559 hold_slack_ns=0.079814 timed_endpoints=1.015e+05
  PASS  frozen       4 of 4 items passed, 394 s
  PASS  ir           2 of 2 items passed, 2497 s
  PASS  drc          3 of 3 items passed, 5462 s
  PASS  faults       7 of 7 items passed, 212 s
  SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt, levels, record

Each clean checkout built release 1.3's start with md5 16d6dd6e and
release 1.4's ``final.def`` with md5 5e81fc90, and ``make final`` passed
the pin and feed-point checks. From r31::

  PASS  frozen       4 of 4 items passed, 410 s
  PASS  faults       7 of 7 items passed, 205 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels
  checks: all passed
  check_abstract: PASS (652 signal pins, VDD 50 and VSS 50 TopMetal1 shapes, blocked: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1)
  check_models: PASS (8 models, 0 known differences listed)
  handover_manifest: 55 files, commit cf5cf9890832 (clean), sign-off run build/signoff/cording_scc/report.json (cording_scc, sign-off 1.6d, verdict PASS, ...)

Worst paths
-----------

Setup at slow, ``func``, +0.886 ns, is the BIST mask from the hold latch
``u_bist_hold.g_bit[60]`` at (1,800, 1,882) um to ``u_jtb_q0``'s
``A_BIST_BM[60]`` at the core's south-west corner. The latch opens at the
falling edge, so the path has half a period; its data take 4.24 ns through
eight repair stages, and the macro's clock pin is reached through two tap buffers below the leaf::

  Startpoint: u_bist_hold.g_bit[60].u_latch (negative level-sensitive latch clocked by clk)
  Endpoint: u_jtb_q0.u_sram (rising edge-triggered flip-flop clocked by clk)
     5.8125   clock clk (fall edge)
     8.9285 v u_bist_hold.g_bit[60].u_latch/GATE_N (sg13g2_dllrq_1)
    13.1721 ^ u_jtb_q0.u_sram/A_BIST_BM[60] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
    14.0174 ^ u_jtb_q0.u_sram/A_BIST_CLK
    14.0577   data required time
     0.8856   slack (MET)

Release 1.3's worst was a read of ``u_jtb_q1`` at +0.925 ns. The reads of
release 1.4 follow at +1.026 ns (``u_jtb_q0`` into ``rdata[17]``), since
the macros are clocked 0.3 ns ahead of their capture registers.

Hold at fast, ``func``, +0.080 ns, is the input ``s_axil_wdata[29]`` into
``u_regs.wdata_pin[29]`` (``reg_clk``). Shift modes: setup +18.154 ns at
slow, hold +0.089 ns at fast.

Own checks
----------

``make checks`` on r30's parasitics passed (``checks: all passed``):

::

  check_clock_slew: PASS (worst 0.260 ns at clkbuf_2_1_0_clk/A against 0.4 ns, 12 modes and corners, final.def)
  check_clock_nets: PASS (785 nets above the leaves on Metal4/Metal5, at least 0.4 um wide and 0.42 um from other nets)
  check_clock_tree: PASS (worst clk skew 0.516 ns at slow_1p08V_125C against 0.6 ns, utilization 51.2%, final.def)
  check_clock_window: PASS (hold at fast_1p32V_m40C 0.4693 ns from clk to reg_clk and 0.4393 ns from reg_clk to clk,
    setup at slow_1p08V_125C 1.1183 ns, window 0.230 ns, final.def)
  check_scan_shift: PASS (8 chains of 1077 to 1078 flops, 774 bits shifted through, final.v)
  check_latch_clocks: PASS (1051 of 1051 hold latches open while clk is low, 16 to 17 buffers and inverters from clk)
  check_reset_x: PASS (no control output unknown from 4 cycles after both resets, rtl and netlist)
  check_grid_em: PASS (worst 0.173 of the limit on Metal1, final.def)
  check_no_topmetal2: PASS (0 DEF objects and 0 GDS shapes on TopMetal2/TopVia2)

``make checks-selftest`` passed, every damaged case failing as it must,
the new clock-window cases among them. ``make final`` ran the feed-point
check (``signoff/cording_scc.feed.toml matches build/flow/final.def``) and
the pin check (``check_pins: PASS, 654 pins and the outline as release
1.3's``).

Hand-over
---------

``make handover`` on r30 wrote the set of 55 files. The abstract check
passed (652 signal pins, 50 TopMetal1 shapes on each supply net, Metal1 to
TopMetal1 blocked). Read side by side with release 1.3's abstract, all 654
PIN blocks are the same once their antenna lines are left out; the
antenna figures differ, every input now carrying its diode
(``ANTENNADIFFAREA 2.0154``). The timing-model check failed: on most ports the
models read 20 to 24 ps above the block's flat timing at slow and typical,
and 16 to 19 ps at fast, on the ports of both clocks::

  MISS  slow:func m_axis_tlast hold: flat 3.3434 ns, model 3.3670 ns, difference +0.0236 ns over 0.020 ns
  MISS  slow:func mbist_en setup: flat 12.3428 ns, model 12.3657 ns, difference +0.0229 ns over 0.020 ns
  model         ports  worst                             over_bound
  slow:func     633    -0.0377 ns at scan_out[3] setup   619
  typ:func      633    -0.0291 ns at scan_out[2] setup   506
  fast:func     633    -0.0243 ns at scan_out[0] setup   0

The models were right and the check was wrong. The check times the block
flat inside a wrapper and reads the block's SPEF below ``u_block``. Each
port net's RC tree in that SPEF starts at the block's port, which in the
wrapper is only the hierarchical pin ``u_block/clk``, while the net's real
driver is the wrapper's port (or its launch register). The timer kept
those 652 nets' capacitance but not their resistance, and said so::

  [WARNING STA-3192] ...cording_scc_slow_1p08V_125C.spef: 1687 loads of 652 nets are not joined to their drivers by resistors.

So the flat side saw no wire delay and no slew build-up on the 340 um from
the ``clk`` and ``reg_clk`` pins to the root buffers. At one register at
slow, the flat side had the clock 0.0107 ns earlier at the root buffer's
input and 0.0122 ns earlier through it (slew 0 against 0.0226 ns), 23.3 ps
in all, which the model held rightly. Release 1.3's shorter port nets gave
the same offset smaller (median +15.5 ps at slow in its recorded check),
and the derivative's listed difference at ``scan_in[6]`` (820 um of wire
to its first buffer) fits the same cause, though that was not rerun. The
input diode on the clock nets adds about 1 fF and is not the cause.

Commit cf5cf98 writes the block's port nets again in the wrapper's names,
each joined to the wrapper's port, launch register ``Q`` or capture
register ``D``, and reads them after the block's SPEF; the check fails on
a port it cannot place, a port net missing, or more port nets left off
their drivers than there are clock ports. On r30's hand-over every model
then passes::

  slow:shift: 634 ports compared, ... worst difference -0.0139 ns at scan_in[1] setup, 0 over the bound
  check_models: PASS (8 models, 0 known differences listed)

``make handover`` at cf5cf98 on r30 passed its abstract and model checks.

The derivative's models, written by the hand-over script from the C1.0
layout rebuilt at the head (``final.def`` md5 25b00c4c) and r25's
parasitics, pass the corrected check at every port with no known
difference (the first chip's empty list was given)::

  slow:func: 633 ports compared, ... worst difference -0.0233 ns at scan_in[6] setup, 0 over the bound, 0 on the known list
  check_models: PASS (8 models, 0 known differences listed)

So C1.0's listed difference at ``scan_in[6]`` (run 033) was the check's
error too, and its entry leaves the derivative's list at the head.
The selftest of the model check gained two damaged SPEFs (a port renamed,
a port net left out), each failing on its message. The guard on port nets
left off their drivers, as committed in cf5cf98, read the timer's warning
before the timer gave it, so it could not fail; from dcb70f9
on, the guard compares the nets that the port SPEF gives whole with the
nets that the block's SPEF left with loads off their drivers (652 each on
release 1.4). Run by hand on the fast model's flat side with a port SPEF
holding the two clock nets only, it failed::

  check_models: FAIL (the port SPEF gives 2 nets whole, 652 nets have loads off their drivers, ...)

and the whole check on r30's hand-over still passed with it.

Power
-----

The workload's power is 19.96 mW at typical, 0.91 mW (4.8 %) over release
1.3's, more than the 2 % that release 1.4 allows. Summed by instance from
sign-off's power report, the clock tree's buffers draw 6.46 mW against
5.64 mW in r20, nearly all of the difference; the registers (7.92 against
7.90 mW) and the macros (1.79 mW) are unchanged. The tree builder sized
601 stages as ``sg13g2_buf_8`` and 815 as ``sg13g2_buf_2``, where release
1.3's tree had 309 and 1,105, on 1,891 buffers against 1,908. Release 1.4's
tree was built by the head's flow with the cell Liberty that sign-off
reads (0.1.3), release 1.3's with 0.1.4. No attempt was made to bring it
down, and the README lists the miss.

Timing models against release 1.3's
-----------------------------------

``make compare-models MODELS_REFERENCE=build/handover13`` compared release
1.4's eight models with release 1.3's hand-over set (r20's layout) port by
port. All 652 ports and their directions are the same; the pins'
capacitances differ on 620 to 626 ports (the new port buffers and input
diodes). At slow, ``func``:

.. list-table::
   :header-rows: 1

   * - Arc
     - Median change
     - Range (ns)
   * - clock-tree path, ``clk`` / ``reg_clk``, late
     - -0.130 / -0.189 ns
     -
   * - clock to output, late
     - -0.238 ns
     - -0.683 (``tdm_pl_data[20]``) to +1.048 (``scan_out[2]``)
   * - input setup
     - -0.180 ns
     - -1.116 (``tdm_pl_widx[0]``) to +0.714 (``scan_in[2]``)
   * - input hold
     - +0.038 ns
     - -0.707 (``scan_in[2]``) to +0.817 (``tdm_pl_widx[0]``)

Every port still meets its budget in sign-off; the integration notes give
the chip these changes.

Compact derivative at the head
------------------------------

``make final BLOCK=cording_scc_compact`` at 926bd70's working tree (into a
folder of its own) gave ``final.def`` md5 25b00c4c, C1.0's, so the head's
shared changes leave the derivative's layout as released; C1.0 stays
released as 3efcb52. CI at 926bd70 (``bash .ci/run`` on a fresh clone,
bare environment) ended ``ci: 16 passed, 0 failed``, placing release 1.4
and the derivative.

Not done
--------

No sign-off run was made on the derivative at the head; its models were
checked by hand as above, not through ``make handover``. The power miss was
not worked on.
