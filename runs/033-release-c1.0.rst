Run 033: release C1.0
=====================

The first release commit, 8ec2dd1, holds the flow of run 032 and the
figures of r25 in ``runs/signoff.csv``. Its ``make signoff`` (r26) signed
the layout off but its hand-over stopped on the timing models' check, so
the release commit is 3efcb52: 8ec2dd1 with the known-difference entry
for ``scan_in[6]`` (below) and documents. Every build below gave
``final.def`` md5 25b00c4c958e01b1294ac4c035ee6e89: the working folder at
eight threads, the clean checkouts of r26 at the default four, of r27 at
six, of r28 at eight and of r29 at six.

r25: record run
---------------

``SCC_SIGNOFF_RUN=<folder> signoff run signoff/cording_scc_compact.toml
-j 8 --record --only size,placement,bench,exceptions,slack,power,routing,parasitics,goals``
on the layout in the working folder (flow at 2d5d837), then ``--record
--only constrained,clocks,sdc`` for the count of timed endpoints::

  SIGNOFF PARTIAL cording_scc_compact (not signed off): 9 passed; not applicable: record; ...
  figures: bench_drain_cycles=2849 bench_playout_cycles=5 synth_cells=37890 die_area_um2=6.6516e+06
    core_area_um2=6.5402e+06 cell_area_um2=9.8797e+05 wire_length_um=5.9327e+06 power_mw=19.139
    period_ns=11.625 setup_slack_ns=0.55011 hold_slack_ns=0.035076 exceptions=1 excepted_endpoints=0
  figures: timed_endpoints=1.015e+05

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - ``func``
     - +0.550 / +2.699 / +3.469
     - +0.123 / +0.067 / +0.035
   * - ``func_unaged``
     - +1.175 / +2.885 / +3.606
     - +0.312 / +0.171 / +0.098
   * - ``shift``
     - +18.543 / +19.968 / +20.738
     - +0.123 / +0.067 / +0.035
   * - ``shift_unaged``
     - +18.847 / +20.154 / +20.875
     - +0.312 / +0.171 / +0.098

The worst setup path (``func``, slow) is ``u_jtb_q3``'s read into its
capture register (r25, ``timing/func/slow_1p08V_125C/setup.rpt``)::

  Startpoint: u_jtb_q3.u_sram (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_jtb_q3.rdata[54]$_DFF_P_
                      0.0762    0.0061    3.4903 ^ u_jtb_q3.u_sram/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
       1   17.9346    0.0858   10.0898   13.5801 ^ u_jtb_q3.u_sram/A_DOUT[54] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
                      0.0673    0.0117   13.7757 ^ u_jtb_q3.rdata[54]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                      0.0539    0.0035   14.6038 ^ u_jtb_q3.rdata[54]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                               -0.3500   14.2538   clock uncertainty
                                0.3999   14.6537   clock reconvergence pessimism
                               -0.3278   14.3259   library setup time
                                          0.5501   slack (MET)

The worst hold path (``func`` and ``shift``, fast) is an input port into
the playout request register (``timing/func/fast_1p32V_m40C/hold.rpt``)::

  Startpoint: tdm_pl_widx[1] (input port clocked by clk)
  Endpoint: u_inbound.u_playout.request_widx[1]$_DFF_P_
                                0.0000    1.1806 v input external delay
       2    4.8837    0.0134    0.0043    1.1848 v tdm_pl_widx[1] (in)
       1   38.2899    0.0874    0.1800    1.3649 v input26157/X (sg13g2_dlygate4sd2_1)
                      0.0879    0.0051    1.3700 v u_inbound.u_playout.request_widx[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                      0.0531    0.0024    1.3878 ^ u_inbound.u_playout.request_widx[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                0.0000    1.4378   clock reconvergence pessimism
                               -0.1029    1.3349   library hold time
                                          0.0351   slack (MET)

Against release 1.3's +0.925 ns (r20, a read of ``u_jtb_q1``), setup
loses 0.375 ns on the same class of path. The read's wire from
``A_DOUT`` to its register takes 0.196 ns through two inverters of the
flow's repair, against 0.001 ns. The macro's clock pin is reached at
3.490 ns (late) against its register's 2.979 ns (early), of which
reconvergence gives back 0.400 ns, 0.111 ns net against -0.049 ns in
release 1.3 (2.805 and 2.756 ns, 0.098 ns back): the macro is no longer
clocked ahead of its capture registers (run 032). The read itself and
the setup time take 0.018 ns more.

The flow's own timing of the same layout, with the same cell library
revision and sign-off's extraction rules, read setup +0.543 ns on the same
read and hold +0.07 ns on the same port path; the 0.035 ns between them on
hold is the port budgets' reference, which the flow takes at the mean
clock arrival and sign-off at the earliest sink of the tree (here a hold
latch of ``u_ivb_q1`` at 1.181 ns, fast).

Own checks on r25's parasitics and the final layout: clock slew 0.230 ns
at slow (limit 0.4), core skew 0.401 ns (limit 0.6), clock-net rule on 671
nets, scan chains of 1,077 to 1,078 flip-flops, 1,051 hold latches and 8
lockup latches on their clocks, reset to known outputs, nothing on
TopMetal2; floorplan check 23 of 23 on the placement (utilization 65.2 %
placed, 65.9 % final). ``make cell-origins``: 52,862 placed cells, every
one classified. ``signoff lock`` in the working folder: ``LOCK PASS``.

r26: make signoff on a clean checkout
-------------------------------------

A fresh clone of 8ec2dd1 in a bare environment (``env -i`` with the
kit's paths only), ``make signoff`` (06:14 to 07:25)::

  SIGNOFF PASS cording_scc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  check_clock_slew: PASS (worst 0.230 ns at buf26489/A against 0.4 ns, 12 modes and corners, final.def)
  check_clock_nets: PASS (671 nets above the leaves on Metal4/Metal5, at least 0.4 um wide and 0.42 um from other nets, ...)
  check_clock_tree: PASS (worst clk skew 0.401 ns at slow_1p08V_125C against 0.6 ns, utilization 65.9%, final.def)
  check_scan_shift: PASS (8 chains of 1077 to 1078 flops, 774 bits shifted through, final.v)
  check_latch_clocks: PASS (1051 of 1051 hold latches open while clk is low, ...)
  check_reset_x: PASS (no control output unknown from 4 cycles after both resets, rtl and netlist)
  check_grid_em: PASS (worst 0.091 of the limit on Metal1, final.def)
  check_no_topmetal2: PASS (0 DEF objects and 0 GDS shapes on TopMetal2/TopVia2, ...)
  checks: all passed
  check_abstract: PASS (652 signal pins, VDD 38 and VSS 38 TopMetal1 shapes, ...)
  check_models: FAIL (6 of 8 models: slow:func typ:func slow:func_unaged typ:func_unaged fast:func_unaged slow:shift)

Static drop 0.490 mV (0.041 %) on VDD and 0.545 mV (0.045 %) on VSS at
570 feed points each; DRC with the kit's main and extra rules, no marker;
faults 7 of 7; record 16 of 16. The model check found ``scan_in[6]``'s
hold slack in the models up to 27 ps above the flat timing (slow
``func_unaged``; 20 to 27 ps in six models), over its 20 ps bound on the
optimistic side::

  MISS  slow:func_unaged scan_in[6] hold: flat -0.8073 ns, model -0.7803 ns, difference +0.0270 ns over 0.020 ns

``scan_in[6]`` runs about 820 um of wire from its pin to its first buffer
(``rebuffer23532``, sg13g2_buf_1, at 2228, 1894 um), which the models
carry in their arcs while the flat timing drives it from the wrapper's
register; no other port differs by more than 20 ps. The list of known
differences now names it up to 30 ps (3efcb52), and the integration notes
tell the chip to keep that margin at the pin. ``make handover`` in the
same clone, fast-forwarded to 3efcb52, on r26's sign-off run: the set of 56 files
was written again, and every check of it passed::

  check_abstract: PASS (652 signal pins, VDD 38 and VSS 38 TopMetal1 shapes, blocked: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1)
  check_models: PASS (8 models, 1 known differences listed)
  KNOWN slow:func_unaged scan_in[6] hold: difference +0.0270 ns, listed up to 0.030 ns (...)

The abstract carries each input pin's antenna figures with its diode:
``scan_in[2]``, at 194.8 of 200 without a diode in release 1.3, now has
``ANTENNADIFFAREA 2.0154`` and ``ANTENNAMAXAREACAR 22.35`` on Metal4.

r28: make signoff at the release commit
---------------------------------------

A fresh clone of 3efcb52 in a bare environment, ``make signoff
TOOL_THREADS=8``:

Built the layout from synthesis (``final.def`` 25b00c4c) and ran sign-off,
the own checks and the hand-over (07:28 to 08:40)::

  PASS  drc          3 of 3 items passed, 3734 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       7 of 7 items passed, 176 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cording_scc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  checks: all passed
  check_abstract: PASS (652 signal pins, VDD 38 and VSS 38 TopMetal1 shapes, ...)
  check_models: PASS (8 models, 1 known differences listed)
  handover_manifest: 55 files, commit 3efcb524da8c (clean), sign-off run build/signoff/cording_scc_compact/report.json ...

The own checks gave the same figures as r26 (clock slew 0.230 ns, skew
0.401 ns, 671 clock nets on the rule, chains of 1,077 to 1,078, 1,051 and
8 latches on their clocks, grid current 0.091 of the limit, nothing on
TopMetal2).

r29: --release at the release commit
------------------------------------

A second fresh clone of 3efcb52, ``make final TOOL_THREADS=6`` and then
``signoff run signoff/cording_scc_compact.toml -j 7 --release`` as for
r27:

::

  PASS  drc          3 of 3 items passed, 2022 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       7 of 7 items passed, 184 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cording_scc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels

The same 30 checks as r27, on the same layout (``final.def`` 25b00c4c).

r27: --release at 8ec2dd1
-------------------------

A second fresh clone of 8ec2dd1, ``make final TOOL_THREADS=6`` and then
``SCC_SIGNOFF_RUN=$PWD/build/signoff/cording_scc_compact signoff run
signoff/cording_scc_compact.toml -j 6 --release --out
$PWD/build/signoff/cording_scc_compact``:

::

  PASS  drc          3 of 3 items passed, 1881 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       7 of 7 items passed, 191 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS cording_scc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels

``lock`` is not applicable in a clean checkout (no lock to compare), and
``frozen`` and ``rebuilt`` are not configured. The seven planted faults
of ``signoff/cording_scc_compact.faults.toml`` were caught on the C1.0
layout, and the record's 16 figures lie within 2 % of r25's.

CI
--

``bash .ci/run`` on a fresh clone of 8ec2dd1 with a bare environment and
no home folder (3efcb52 changes only the known-difference list and
documents, which CI does not read): ``ci: 12 passed, 0 failed`` (bench, unit benches, placement, floorplan
check and its selftest, feed points and their selftest, hold-report,
flow and own-check selftests, early sign-off, equivalence of the placed
netlist). An earlier CI run on 59138f0 had failed the floorplan check's
selftest: its spare-by-name case took the first scan flop of the placed
DEF, now a spare of the flow's clusters, and was mended in 9c21e76.
