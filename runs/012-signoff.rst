Sign-off of run 012
===================

Sign-off run r2 (``signoff run signoff/cording_scc.toml -j 8 --out
build/signoff/r2``) read the layout of run 012, built by ``make final`` at
commit 3370714. These are its verdict lines, cut to the check lines, and
the worst path of each mode at the slow and fast corners, taken from its
report.json. Every check that failed did so only on its pending row,
which listed the check before any layout existed. ``structure`` failed on
the scan lockup latches, the constant OKAY responses and the ignored
address and ``tkeep`` bits, which the configuration now allows with their
reasons, and ``record`` waits for a run with ``--record``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   OPEN  structure    3 of 6 items passed, 30 s
   FAIL  equiv        6 of 7 items passed, 51 s
   PASS  bench        14 of 14 items passed, 126 s
   FAIL  crossings    4 of 5 items passed, 180 s
   FAIL  placement    3 of 4 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 401 s
   FAIL  parasitics   3 of 4 items passed, 451 s
   FAIL  grid         7 of 8 items passed, 482 s
   FAIL  electrical   37 of 38 items passed, 521 s
   FAIL  antenna      1 of 2 items passed, 574 s
   FAIL  gatesim      20 of 21 items passed, 704 s
   FAIL  slack        60 of 61 items passed, 705 s
   FAIL  corners      18 of 19 items passed, 707 s
   FAIL  exceptions   3 of 4 items passed, 883 s
   FAIL  clocks       32 of 33 items passed, 887 s
   FAIL  constrained  33 of 34 items passed, 887 s
   FAIL  power        4 of 5 items passed, 905 s
   FAIL  sdc          43 of 44 items passed, 908 s
   FAIL  macros       15 of 16 items passed, 918 s
   PASS  mutants      2 of 2 items passed, 960 s
   FAIL  routing      6 of 7 items passed, 973 s
   FAIL  rtl          7 of 8 items passed, 1022 s
   FAIL  ir           2 of 3 items passed, 1100 s
   FAIL  lvs          12 of 13 items passed, 1453 s
   FAIL  drc          3 of 4 items passed, 4073 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   figures: bench_drain_cycles=2849 bench_playout_cycles=5 synth_cells=38734 die_area_um2=8.5606e+06 core_area_um2=8.4293e+06 cell_area_um2=1.0759e+06 wire_length_um=6.02e+06 power_mw=27.255 period_ns=11.625 setup_slack_ns=0.96723 hold_slack_ns=0.003927 timed_endpoints=89432 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL cording_scc (not signed off): 7 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; open: structure, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Worst path
   * - ``func``
     - slow_1p08V_125C
     - setup
     - 0.967
     - u_jtb_q0.u_sram/A_DOUT[2] to u_jtb_q0.rdata[2]/D
   * - ``func``
     - slow_1p08V_125C
     - hold
     - 0.179
     - u_jtb_q0.mem_wdata[4]/Q to u_jtb_q0.u_sram/A_DIN[4]
   * - ``func``
     - fast_1p32V_m40C
     - setup
     - 4.663
     - mbist_bm[35] to u_mbist.bist_mask[35]/D
   * - ``func``
     - fast_1p32V_m40C
     - hold
     - 0.004
     - u_jtb_q0.mem_wdata[4]/Q to u_jtb_q0.u_sram/A_DIN[4]
   * - ``func_unaged``
     - slow_1p08V_125C
     - setup
     - 1.572
     - u_jtb_q0.u_sram/A_DOUT[2] to u_jtb_q0.rdata[2]/D
   * - ``func_unaged``
     - slow_1p08V_125C
     - hold
     - 0.191
     - u_jtb_q0.mem_wdata[4]/Q to u_jtb_q0.u_sram/A_DIN[4]
   * - ``func_unaged``
     - fast_1p32V_m40C
     - setup
     - 4.754
     - mbist_bm[35] to u_mbist.bist_mask[35]/D
   * - ``func_unaged``
     - fast_1p32V_m40C
     - hold
     - 0.009
     - u_jtb_q0.mem_wdata[4]/Q to u_jtb_q0.u_sram/A_DIN[4]
   * - ``shift``
     - slow_1p08V_125C
     - setup
     - 22.049
     - scan_lockup_5/Q to u_ivb_q2.rdata[20]/SCD
   * - ``shift``
     - slow_1p08V_125C
     - hold
     - 0.179
     - u_jtb_q0.mem_wdata[4]/Q to u_jtb_q0.u_sram/A_DIN[4]
   * - ``shift``
     - fast_1p32V_m40C
     - setup
     - 23.646
     - scan_lockup_5/Q to u_ivb_q2.rdata[20]/SCD
   * - ``shift``
     - fast_1p32V_m40C
     - hold
     - 0.004
     - u_jtb_q0.mem_wdata[4]/Q to u_jtb_q0.u_sram/A_DIN[4]
   * - ``shift_unaged``
     - slow_1p08V_125C
     - setup
     - 22.307
     - scan_lockup_5/Q to u_ivb_q2.rdata[20]/SCD
   * - ``shift_unaged``
     - slow_1p08V_125C
     - hold
     - 0.191
     - u_jtb_q0.mem_wdata[4]/Q to u_jtb_q0.u_sram/A_DIN[4]
   * - ``shift_unaged``
     - fast_1p32V_m40C
     - setup
     - 23.749
     - scan_lockup_5/Q to u_ivb_q2.rdata[20]/SCD
   * - ``shift_unaged``
     - fast_1p32V_m40C
     - hold
     - 0.009
     - u_jtb_q0.mem_wdata[4]/Q to u_jtb_q0.u_sram/A_DIN[4]

The setup paths at slow are the 2048x64 reads into the capture registers
beside each macro, as the budget in the specification foresaw. The hold
paths are the write data of the same macro, the other binding class of
the budget, with 4 ps left at fast. Static drop was 0.038% with sign-off
feeding each rail over its 50 TopMetal1 pin shapes, and power 27.3 mW on
the workload run. DRC ran the kit's main and extra rules (862 rules, 0
markers) in 68 minutes.
