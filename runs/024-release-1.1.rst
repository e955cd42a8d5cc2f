Run 024: release 1.1
====================

Release 1.1 is commit 660b5b3, whose layout is that of run 023 (final.def
md5 5094451f..., the same in every build below). Each run below built from
committed files; the clean checkouts were fresh clones with a build folder
of their own.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Verdict
     - Time
   * - r11
     - ``signoff run --record`` on the layout built in the working folder
       from 43ebe14 (flow and RTL as at 660b5b3), then ``make checks`` and
       ``make handover`` on it
     - ``SIGNOFF PASS cording_scc: 30 passed; not applicable: frozen, rebuilt, levels, record``
     - 74 minutes (sign-off)
   * - r12
     - ``make signoff`` on a clean checkout of 660b5b3
     - ``SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels``; ``checks: all passed``; hand-over written, ``check_abstract: PASS``, ``check_models: PASS (8 models)``
     - 86 minutes, all of ``make signoff``
   * - r13
     - ``make final`` and ``signoff run signoff/cording_scc.toml --release``
       on a second clean checkout of 660b5b3, started without
       ``SCC_SIGNOFF_RUN``
     - ``SIGNOFF FAIL cording_scc (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels``
     - 39 minutes
   * - r14
     - ``SCC_SIGNOFF_RUN=<its folder> signoff run signoff/cording_scc.toml --release``
       on the layout of r13
     - ``SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels``
     - 37 minutes
   * - CI
     - ``bash .ci/run`` on a fresh clone of 6c5255d with an empty home
     - ``ci: 11 passed, 0 failed``
     - 12 minutes

r12 and r14 are the release runs. r13 failed only in the fault check: the
planted grid fault fetches its currents from the running sign-off folder,
which ``make signoff`` names in ``SCC_SIGNOFF_RUN`` and the hand-started
command had not (``grid-currents: SCC_SIGNOFF_RUN names no sign-off
run`` on the clean copy). r14 is the same command on the same layout with
the variable set, and the README now says so. The faults were caught in
r11, r12 and r14 (6 of 6), and every run's ``record`` matched the figures
below within 2%. All builds gave final.def md5 5094451f....

``lock`` is not applicable in a clean checkout, which has no reference copy
of the locked limits; ``signoff lock`` in the working folder printed
``LOCK PASS``. ``record`` is not applicable in r11, which wrote
``runs/signoff.csv`` (committed in 660b5b3); r12 and r13 compare with it.

Figures of r11
--------------

.. code-block:: text

   figures: bench_drain_cycles=2849 bench_playout_cycles=5 synth_cells=36902
   die_area_um2=8.5606e+06 core_area_um2=8.4293e+06 cell_area_um2=9.803e+05
   wire_length_um=6.0023e+06 power_mw=18.99 period_ns=11.625
   setup_slack_ns=0.92733 hold_slack_ns=0.098334 timed_endpoints=83920
   exceptions=2 excepted_endpoints=0
   PASS  faults       6 of 6 items passed, 168 s

Own checks on the same layout (``make checks``)::

  check_clock_slew: PASS (worst 0.229 ns at clkbuf_0__01811_/A against 0.4 ns, 12 modes and corners, final.def)
  check_clock_nets: PASS (781 nets above the leaves on Metal4/Metal5, at least 0.4 um wide and 0.42 um from other nets, build/flow/final.def)
  check_clock_tree: PASS (worst clk skew 0.522 ns at slow_1p08V_125C against 0.6 ns, utilization 51.0%, final.def)
  check_scan_shift: PASS (8 chains of 1076 to 1077 flops, 774 bits shifted through, final.v)
  check_reset_x: PASS (no control output unknown from 4 cycles after both resets, rtl and netlist)
  check_grid_em: PASS (worst 0.094 of the limit on Metal1, final.def)
  check_no_topmetal2: PASS (0 DEF objects and 0 GDS shapes on TopMetal2/TopVia2, final.def and final.gds (top cell cording_scc))

Hand-over (``make handover`` on r11)::

  check_models: PASS (8 models)
  handover_manifest: 55 files, commit 660b5b3b5b46 (modified (1 tracked files changed)), sign-off run build/signoff_record/report.json (cording_scc, sign-off 1.6d, verdict PASS, sha256 4225768190f64316)

The working folder held the integration notes, then uncommitted, when that
manifest was written. The hand-over of r12 was written from the clean
checkout::

  check_abstract: PASS (652 signal pins, VDD 50 and VSS 50 TopMetal1 shapes, blocked: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1)
  check_models: PASS (8 models)
  handover_manifest: 55 files, commit 660b5b3b5b46 (clean), sign-off run build/signoff/cording_scc/report.json (cording_scc, sign-off 1.6d, verdict PASS, sha256 06a661f718bcd4b8)

Not checked
-----------

* r14's own checks and hand-over were not run; r12's were, on the same
  layout.
* r11 ran in the working folder, whose layout was built at 43ebe14; the
  commits up to 660b5b3 change documents, the run records, the model check
  and its known list, and no stage input of the flow.
