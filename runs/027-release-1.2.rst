Run 027: release 1.2
====================

Release commit d0c10da (the change of run 026 and the figures of r15 in
``runs/signoff.csv``). Every build below gave ``final.def`` md5
ef742ca3b8eaac643d592976f44cf655, and each start build the release 1.1
DEF (5094451f...), which ``make start`` checks.

r15: record run
---------------

``SCC_SIGNOFF_RUN=<folder> signoff run signoff/cording_scc.toml --record``
on the change layout in the working folder (flow at fcf0ac2, 17:28 to
18:54)::

  SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt, levels, record

``make checks`` on the same layout: ``checks: all passed`` (clock slew
0.229 ns, clock-net rule on 781 nets, skew 0.524 ns, scan chains of 1,076
to 1,080 flip-flops, 1,051 hold latches and 8 lockup latches on their
clocks, reset to known outputs, grid current 0.097 of the limit, nothing
on TopMetal2). ``make handover`` wrote the hand-over set; its abstract
check passed (652 signal pins) and its model check passed (8 models, an
empty known-differences list). ``signoff lock`` in the working folder:
``LOCK PASS``.

An earlier record run on the layout before fcf0ac2 was stopped after it
failed ``clocks``, ``parasitics``, ``power`` and ``ir`` (run 026,
section Sign-off).

r17: --release
--------------

A clean clone, first made at f4f34e8, whose ``make final`` stopped in a
loop of the change netlist's rule (mended in b3c20a0) after building the
start; the clone was then fast-forwarded to d0c10da with no local change
(``git status`` clean) and ``make final`` finished there from the files
it had, by their content (to 18:58). Then, in that clone (18:58 to 19:38)::

  SCC_SIGNOFF_RUN=$PWD/build/signoff/release signoff run signoff/cording_scc.toml -j 8 --release --out $PWD/build/signoff/release
  SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

``lock`` is not applicable in a clone, which has no locked limits beside
it. ``record`` passed 16 of 16 items against the committed
``runs/signoff.csv``, and ``frozen`` 7 of 7.

r16: make signoff
-----------------

``make signoff TOOL_THREADS=6`` on a fresh clean clone of d0c10da (18:54
to 20:33): ``make start`` built release 1.1's layout from 660b5b3 and found
its md5, the change's netlist, plan and stages followed, then::

  SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

with ``frozen`` 7 of 7, ``faults`` 7 of 7 and ``record`` 16 of 16.
``make checks`` ended ``checks: all passed`` with the same lines as in the
working folder, and ``make handover`` wrote 55 files from the clean commit
d0c10da, with ``check_abstract: PASS (652 signal pins, ...)`` and
``check_models: PASS (8 models, 0 known differences listed)``.

CI: ``bash .ci/run`` on a fresh clone of 0cf2bd1, in a bare environment
with no home folder, ended ``ci: 11 passed, 0 failed``, and so did the
same on a fresh clone of c31dd6e, after the release runs.

Excerpts of r16
---------------

Sign-off (``make signoff`` on the clean checkout of d0c10da):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 388 s
   PASS  slack        60 of 60 items passed, 961 s
   PASS  clocks       32 of 32 items passed, 1202 s
   PASS  frozen       7 of 7 items passed, 1288 s
           note: placement: frozen.except allows 858 changes
           note: clock_tree: frozen.except allows 69 changes
   PASS  rtl          7 of 7 items passed, 1358 s
   PASS  lvs          12 of 12 items passed, 1875 s
   PASS  ir           2 of 2 items passed, 1914 s
   PASS  drc          3 of 3 items passed, 5140 s
   PASS  faults       7 of 7 items passed, 152 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_drain_cycles=2849 bench_playout_cycles=5 synth_cells=38585
   die_area_um2=8.5606e+06 core_area_um2=8.4293e+06 cell_area_um2=9.9685e+05
   wire_length_um=6.1711e+06 power_mw=19.045 period_ns=11.625
   setup_slack_ns=0.92464 hold_slack_ns=0.09812 timed_endpoints=1.015e+05
   exceptions=1 excepted_endpoints=0
   SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

Own checks and hand-over of the same run:

.. code-block:: text

   check_clock_slew: PASS (worst 0.229 ns at clkbuf_0__01811_/A against 0.4 ns, 12 modes and corners, final.def)
   check_clock_nets: PASS (781 nets above the leaves on Metal4/Metal5, at least 0.4 um wide and 0.42 um from other nets, build/flow/final.def)
   check_clock_tree: PASS (worst clk skew 0.524 ns at slow_1p08V_125C against 0.6 ns, utilization 51.2%, final.def)
   check_scan_shift: PASS (8 chains of 1076 to 1080 flops, 790 bits shifted through, final.v)
   check_latch_clocks: PASS (1051 of 1051 hold latches open while clk is low, 17 buffers and inverters from clk; 8 of 8 lockup latches open while their flop's clock is low; final.v)
   check_reset_x: PASS (no control output unknown from 4 cycles after both resets, rtl and netlist)
   check_grid_em: PASS (worst 0.097 of the limit on Metal1, final.def)
   check_no_topmetal2: PASS (0 DEF objects and 0 GDS shapes on TopMetal2/TopVia2, final.def and final.gds (top cell cording_scc))
   checks: all passed
   check_abstract: PASS (652 signal pins, VDD 50 and VSS 50 TopMetal1 shapes, blocked: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1)
   check_models: PASS (8 models, 0 known differences listed)
   handover_manifest: 55 files, commit d0c10da301ab (clean), sign-off run build/signoff/cording_scc/report.json (cording_scc, sign-off 1.6d, verdict PASS, sha256 de5f41cfd918ffc9)

Not checked
-----------

* r17's own checks and hand-over were not run; r16's were, on the same
  layout.
* r15 ran in the working folder on the layout built at fcf0ac2; the
  commits up to d0c10da changed the Makefile's rule for the change's
  netlist (b3c20a0), which changes how that netlist is built in a clean
  checkout, not its content (the same netlist in r16), and no other stage
  input.
* After the release runs, one commit (see the README) merged code that the
  change's stages had copied from the flow. It was judged by rebuilding:
  the change's ``final.def`` (ef742ca3) and the whole flow's (361bdfc2)
  came out byte-identical, and ``make checks``, ``make flow-selftest`` and
  ``make check-frozen-config`` passed. No sign-off run was made on it.
