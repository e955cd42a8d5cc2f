Run 018: release 1.0
====================

Release 1.0 is the layout of run 016 at commit e047c5b. Four sign-off runs
judged it, each from a clean checkout with a build folder of its own, on
three commits whose layouts are identical (``final.def``
with md5 fecd4a2a... in all four):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
     - Time
   * - r6
     - 53338f2
     - ``make signoff``
     - ``SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels``
     - 87 min
   * - r7
     - 0088d01
     - ``make final``, then ``signoff run signoff/cording_scc.toml --release``
     - ``SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels``
     - 37 min
   * - r8
     - e047c5b
     - ``make signoff``
     - ``SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels``
     - 94 min
   * - r9
     - e047c5b
     - ``make final``, then ``signoff run signoff/cording_scc.toml --release``
     - ``SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels``
     - 39 min

r8 and r9 are the release runs. ``lock`` is not applicable in a clean
checkout, which has no reference copy of the locked limits, and ``signoff
lock`` passes in the working folder. A release run leaves out the kit's
extra DRC rules on a block of over 10,000 cells, so r7 and r9 ran the main
rules only, and r6 and r8 ran both. The faults were planted in every run,
each caught (6 of 6), since ``make signoff`` and the release commands name
the running sign-off folder in ``SCC_SIGNOFF_RUN``. Between the commits of
r6 and the release commit only documents (the tools' notes among them),
run records, the layout picture, the placed-cell script and the record of
the main figures (``runs/signoff.csv``, renewed
with ``--record`` on the same layout in build/signoff_record) changed.

``bash .ci/run`` on a fresh clone of e047c5b with an empty home folder
ended ``ci: 10 passed, 0 failed`` in 8 minutes.

Own checks and hand-over set
----------------------------

``make signoff`` in r8 ran the own checks after sign-off, on its layout and
its parasitics and currents:

.. code-block:: text

   check_clock_slew: PASS (worst 0.239 ns at clkbuf_leaf_383_clk/A against 0.4 ns, 12 modes and corners, final.def)
   check_clock_nets: PASS (470 nets above the leaves on Metal4/Metal5, at least 0.4 um wide and 0.42 um from other nets, build/flow/final.def)
   check_clock_tree: PASS (worst clk skew 0.480 ns at slow_1p08V_125C against 0.6 ns, utilization 52.4%, final.def)
   check_scan_shift: PASS (8 chains of 1233 to 1234 flops, 769 bits shifted through, final.v)
   check_reset_x: PASS (no control output unknown from 4 cycles after both resets, rtl and netlist)
   check_grid_em: PASS (worst 0.091 of the limit on Metal1, final.def)
   check_no_topmetal2: PASS (0 DEF objects and 0 GDS shapes on TopMetal2/TopVia2, final.def and final.gds (top cell cording_scc))

and wrote the hand-over set, whose abstract check and model check passed
(8 models, 633 ports each, none over the bound, the two ``s_axil`` inputs
on the known list). r6 gave the same lines.

Excerpts
--------

Setup, ``func``, slow corner (r8 ``timing/func/slow_1p08V_125C/setup.rpt``),
the worst path from a 2048x64 macro read:

.. code-block:: text

   Startpoint: u_jtb_q0.u_sram (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_jtb_q0.rdata[1]$_DFF_P_
      2.4233 ^ u_jtb_q0.u_sram/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
     12.5106 ^ u_jtb_q0.u_sram/A_DOUT[1] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
     12.6708   data arrival time
     -0.3500   13.6471   clock uncertainty
     -0.3218   13.6133   library setup time
      0.9425   slack (MET)

Hold, ``func``, fast corner (r8 ``timing/func/fast_1p32V_m40C/hold.rpt``),
a data input of the same macro:

.. code-block:: text

   Startpoint: u_jtb_q0.mem_wdata[3]$_DFF_P_
   Endpoint: u_jtb_q0.u_sram (rising edge-triggered flip-flop clocked by clk)
      1.3630   data arrival time
      0.3834    1.2839   library hold time
      0.0791   slack (MET)

Drop, DRC, LVS and goals (r8 ``report.json``):

.. code-block:: text

   ir     drop/VDD 0.03925 % (at most 2), 0.471 mV at clkbuf_leaf_128_clk (1819.27, 952.282)
   ir     drop/VSS 0.035333 % (at most 2), 0.424 mV at clkbuf_leaf_130_clk (1131.06, 707.165)
   drc    deck ran 862 KLayout rules; markers in build/signoff/cording_scc/drc
   lvs    opens 0 opens / shorts 0 shorts
   goals  die_area_um2 8.5606e+06 (at most 8.561e+06)
   goals  bench_drain_cycles 2849 (at most 3440)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r8
   * - Setup slack, slow, ``func`` / ``func_unaged``
     - 0.943 / 1.548 ns
   * - Hold slack, fast / typical / slow, ``func``
     - 0.079 / 0.172 / 0.292 ns
   * - Setup slack, scan shift, slow
     - 22.190 ns
   * - Static drop, VDD / VSS, at the chip's feed points
     - 0.0393 % / 0.0353 %
   * - Power, workload, typical
     - 27.3 mW
   * - Placed standard cells / cell area
     - 59,646 / 1,092,960 um2
   * - Die area
     - 8,560,597 um2
   * - Coverage, lines / branches
     - 98.9 % / 97.7 %
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
   * - Wire length, signal nets
     - 6.03 m

After the release commit, 6cea475 leaves the final files to the ECO round
(the finish stage no longer writes them, nor an extraction that nothing
read) and 27d4224 gives the bench one set-up task for the configuration
and mid-drain runs. The layout rebuilt at 6cea475 has the same
``final.def``, and the own checks, flow selftest and floorplan check pass
on it. The bench, coverage, mutants and gate simulation checks pass at
27d4224 with the figures above. Neither commit had a whole sign-off run. At 2687f71, CI defaults ``FLOW_HOME`` beside ``PDK_ROOT``, and ``bash
.ci/run`` with only ``PATH`` and an empty home folder set ended ``ci: 10
passed, 0 failed``.

Not checked
-----------

- Density rules were not run, and the block has no fill.
- The release runs do not run the kit's extra DRC rules; r6 and r8 do.
- The counter wrap at 2^32 is not run, and the other limits of the bench
  stand as listed in the verification document.
