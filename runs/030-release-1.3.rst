Run 030: release 1.3
====================

Release commit 2efab96 (the metal change of run 029, the figures of r20 in
``runs/signoff.csv``, the hand-over mended in 5d3dff3 and the mask list's
test on the real layout in 2efab96). Every build below gave ``final.def`` md5
16d6dd6ee3260967267ee39e052e6729, with release 1.1's DEF (5094451f...) in
``build/start11`` and release 1.2's (ef742ca3...) in ``build/start``, both
checked by ``make start``.

r20: record run
---------------

``SCC_SIGNOFF_RUN=<folder> signoff run signoff/cording_scc.toml -j 6
--record`` on the layout in the working folder (flow at 0e868fb, 22:44 to
00:20)::

  SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt, levels, record

It renewed ``runs/signoff.csv`` (committed before the release
commit, 8072e35): power 19.0456 mW and wire length 6.172e6 um. A shorter record
run, r20a (``--record --only size``), had renewed the synthesized cell count
first (37,781, against 38,585 for release 1.2's netlist), which the release
runs' ``record`` check would otherwise have found 2.1% off. Run r18
(layout, logic and timing groups) and r19 (``frozen``) came before it (run
029).

``make checks`` on r20's parasitics and currents
(``CHECK_SIGNOFF_OUT=build/signoff_r20``): ``checks: all passed``.
``make new-logic-paths`` on r20's parasitics gave the same figures as on
r18's (run 029). ``make handover`` from r20 (``build/handover13``) first
stopped in its manifest, which had no description for the new mask list,
and in ``check-abstract-pins``, which compared the PIN blocks in their file
order (the start's abstract lists the supply pins elsewhere) and took a
stray block after the last pin; both were mended in 5d3dff3. Run again
from r20 on the mended rules, ``make handover`` wrote 57 files with
``check_abstract: PASS``, ``check_abstract_pins: PASS, 654 pins the same
as the start's`` and ``check_models: PASS (8 models, 0 known differences
listed)``. The same pin comparison of release 1.2's abstract
(``build/handover``) against release 1.1's (``build/handover_1.1``) fails,
as it must, on the antenna lines of ``scan_in[1]`` and ``scan_in[2]``.

r22: --release before the hand-over mend
----------------------------------------

A clean clone made at b27ef9a built release 1.1 (5094451f), release 1.2
(ef742ca3) and release 1.3 (16d6dd6e) from nothing in 11 minutes with
4 threads; it was fast-forwarded to the first release commit, 9ede2b7,
with no local change, and ``make final`` found nothing to redo. Then::

  SCC_SIGNOFF_RUN=$PWD/build/signoff/release signoff run signoff/cording_scc.toml -j 6 --release --out $PWD/build/signoff/release
  SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

with ``record`` 16 of 16 against the committed ``runs/signoff.csv`` and
``frozen`` 13 of 13. ``make signoff`` on a fresh clone of 9ede2b7 (r21)
was stopped once the hand-over fault above was found, since its last step
would have failed on it.

r24: --release
--------------

The same clone, fast-forwarded to the release commit 2efab96 with no local
change; ``make final`` found nothing to redo (``final.def`` md5 16d6dd6e).
Then (00:47 to 01:40)::

  SCC_SIGNOFF_RUN=$PWD/build/signoff/release signoff run signoff/cording_scc.toml -j 6 --release --out $PWD/build/signoff/release
  SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 276 s
   PASS  frozen       13 of 13 items passed, 414 s
   PASS  slack        60 of 60 items passed, 1275 s
   PASS  bench        16 of 16 items passed, 1415 s
           note: the runs took 263 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 2006 s
   PASS  lvs          12 of 12 items passed, 2380 s
   PASS  rtl          7 of 7 items passed, 2417 s
   PASS  clocks       32 of 32 items passed, 2421 s
   PASS  gatesim      24 of 24 items passed, 2532 s
   PASS  mutants      2 of 2 items passed, 2617 s
   PASS  ir           2 of 2 items passed, 2675 s
   PASS  faults       7 of 7 items passed, 196 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_drain_cycles=2849 bench_playout_cycles=5 synth_cells=37781
   die_area_um2=8.5606e+06 core_area_um2=8.4293e+06 cell_area_um2=9.9685e+05
   wire_length_um=6.172e+06 power_mw=19.046 period_ns=11.625
   setup_slack_ns=0.92464 hold_slack_ns=0.09812 timed_endpoints=1.015e+05
   SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

``lock`` is not applicable in a clone, which has no locked limits beside
it; ``signoff lock`` in the working folder passes. The project's pending
list holds one row of its own (``bench-seconds``, the bench's run time),
which no sign-off check fails on: the bench check passes and notes the
time.

r23: make signoff
-----------------

``make signoff TOOL_THREADS=6`` on a fresh clean clone of 2efab96 (00:46 to
02:57): ``make start`` built release 1.1's layout from 660b5b3
(5094451f) and release 1.2's from d0c10da on it (ef742ca3), the metal
stages gave 16d6dd6e with ``check_metal_change: PASS``, then::

  SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 239 s
   PASS  frozen       13 of 13 items passed, 414 s
   PASS  bench        16 of 16 items passed, 986 s
           note: the runs took 255 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        60 of 60 items passed, 1264 s
   PASS  clocks       32 of 32 items passed, 1731 s
   PASS  lvs          12 of 12 items passed, 2218 s
   PASS  ir           2 of 2 items passed, 2291 s
   PASS  drc          3 of 3 items passed, 6173 s
   PASS  faults       7 of 7 items passed, 216 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

Own checks of the same run:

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

Hand-over of the same run, written from the clean commit:

.. code-block:: text

   check_abstract: PASS (652 signal pins, VDD 50 and VSS 50 TopMetal1 shapes, blocked: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1)
   check_abstract_pins: PASS, 654 pins the same as the start's
   check_models: PASS (8 models, 0 known differences listed)
   handover_manifest: 57 files, commit 2efab96b19e9 (clean), sign-off run build/signoff/cording_scc/report.json (cording_scc, sign-off 1.6d, verdict PASS, sha256 e5d4b9a53f63da62)

The first attempts of r23 and r24 on 5d3dff3 stopped when the disk filled
(``No space left on device`` in the start's plan and in sign-off's
activity run), with old clones of earlier releases on it; those were
removed and both runs started again from the beginning on 2efab96.

CI: ``bash .ci/run`` on a fresh clone of 2efab96, in a bare environment
with no home folder (``env -i PATH=... bash .ci/run``), ended ``ci: 12
passed, 0 failed``, with ``metal-selftest`` among the steps; so did the
same on a fresh clone of 0e868fb, before the release commit.

Clock pins, ports and parasitics
--------------------------------

Against r15 (release 1.2), r20's SPEF differs on 696 of 54,447 nets: the 8
changed nets and 688 neighbours of their new wires, 16 of them clock nets,
each by a small share of its capacitance. The clock and port nets ``clk``,
``reg_clk``, ``s_axil_bready``, ``s_axil_rready`` and ``scan_en`` have the
same capacitance as in r15. The own clock-tree check gives the same mean
arrival at the flip-flops to 1 ps at every corner, and the timer on r20's
parasitics the same margins across the two clocks (setup 1.571 ns at
slow, hold 0.234 and 0.235 ns at fast) as on r15's.

Mutants in the changed logic
----------------------------

Sign-off's draw of 50 mutants (30 over all modules, 20 in control logic,
all caught in r20) holds none in the two changed lines (the drop event's
gate and ``BLOCK_ID``). The draw is sign-off's and was not changed. The
changed logic was mutated by hand in scratch copies instead (verification
document, Release 1.3): the gate taken from ``cfg_rx_enable`` as it stands
at the drop, the header's ``rx_enable`` one edge late, the release 1.2 drop
logic and ``ID``; the bench failed on each.

Release 1.2's refactor
----------------------

Release 1.2's commits after d0c10da merged code that its change stages had
copied (f2a5d05), with no sign-off run of their own. Release 1.3 keeps of
that code the shared procedures that its metal stages use (the fill and
check procedure, the reader of a routed stage, the plan's walk of the
cones), so the release 1.3 runs are their first full sign-off. The
functional-change stages themselves left the tree with release 1.3, and
release 1.2 is built from d0c10da, which predates the refactor, so they
have still had no sign-off run beyond the byte-identical rebuild of run
027.

Not checked
-----------

* r24's own checks and hand-over were not run; r23's were, on the same
  layout.
* r20 ran in the working folder on the layout built at 0e868fb; the
  commits up to 2efab96 changed flow procedures that the metal stages do
  not reach (a switch of the clock-wire clean-up used by the whole flow,
  and procedures of release 1.2's stages), and the metal stages rebuilt
  the same ``final.def`` after them (run 029), as r23 and r24 did from
  clean clones.
* The bench's run time (220 to 263 s against 40 s) stays open, on the
  project's pending list.
* The unit benches in ``tests/unit`` were not run.
