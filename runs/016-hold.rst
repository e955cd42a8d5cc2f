Hold judged on sign-off's parasitics
====================================

Sign-off run r5 gave run 014's layout a hold slack of 0.072 ns at fast in
``func``, while the flow's last slack line on the same layout read 0.093 ns.
Before the ECO round the flow's finish read one end 4 ps short, where the
same timing on sign-off's parasitics read 34 ps short. The flow therefore
repaired hold against figures about 30 ps too kind at fast, and a hold
margin of 0.03 ns on such figures leaves nothing at sign-off.

Cause
-----

Each item of the timing set-up was tried in turn on run 014's
``final.odb``, in sessions of the layout tool (``func`` mode, worst slack in
ns):

.. list-table::
   :header-rows: 1

   * - Parasitics and Liberty
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - The flow's own extraction, read once, graded Liberty (the flow as it was)
     - 0.932
     - 0.238
     - 0.093
   * - The flow's own extraction with the kit's via resistances, capacitance scaled by corner, graded Liberty
     - 0.918
     - 0.263
     - 0.073
   * - Sign-off's SPEF of each corner, graded Liberty
     - 0.915
     - 0.240
     - 0.060
   * - Sign-off's SPEF of each corner, sign-off's Liberty
     - 0.934
     - 0.253
     - 0.072
   * - Sign-off r5
     - 0.942
     - 0.253
     - 0.072

Three things in the extraction made the difference:

- The platform's rc script sets the via layers' resistance for its
  estimates, and the database keeps the change. Run 014's ``final.odb`` held
  2 ohm a cut on Via1 to Via4, and 0.002 ohm once the script had been read
  again ahead of extraction, where the kit's LEF and sign-off give 20 ohm
  (22 on Cont, 4 and 2.2 on the top vias). Over all nets the flow's SPEF
  held 3.6 Mohm of resistance against sign-off's 12.5, summed over the nets.
- The layout tool's own extractor gives more capacitance than sign-off's
  open extraction of the same DEF with the same rules: 989 pF against 977 over
  the nets' totals, 5% more at the median net, with the resistance then within 0.4%.
- The flow read one nominal SPEF for both corners. Sign-off scales the
  capacitance of its one nominal extraction by 1.12 at slow (rc max) and
  0.88 at fast (rc min) through the SPEF's ``C_UNIT`` line, and leaves the
  resistance as extracted.

The Liberty views differ too, in the safe direction. The graded copies in
``build/grade/lib`` are made from the kit's cell Liberty (revision 0.1.4),
while sign-off reads the platform's copy (revision 0.1.3); the tables of 29
cells differ, the scan flops among them. On sign-off's parasitics the graded
views read fast hold 12 ps and slow setup 19 ps under sign-off's Liberty. The macros'
views are the same in both (the fast one at m55C), apart from the notation
of one capacitance limit.

The rest was checked and makes no difference to the worst hold: clock
uncertainty and derates (both read the same SDC and grade files), propagated
clocks, ``scan_en`` left free as in the flow or held low as in sign-off, two
corners in one session against one, and reading the SPEF before and after
the SDC as sign-off does (this moves fast setup by 37 ps, no hold figure).
With sign-off's SPEF and Liberty the layout tool gave sign-off's hold to
0.2 ps at both corners in both modes; slow setup stayed 8 ps under
sign-off's.

Fix
---

At flow commit 7836354 the ECO round and the slack lines of the routed
stages take parasitics as sign-off does: the layout is written as DEF, the
open tool reads it with the platform's LEF (and so the kit's via
resistances), extracts it once with the kit's rules, and each corner reads
its own copy with the capacitance scaled. On the new layout these SPEFs are
the same as sign-off's, byte for byte but for the date. The round no longer
reads sign-off's SPEFs, so a working folder and a clean checkout take the
same path, and it always starts from the finish's database, so that running
it again does not stack a second round on the first. Hold is now repaired
once the worst end at either corner is under ``eco_hold_margin``, not only
once one misses, since on these parasitics the worst end can sit above zero
and under the margin. The margin stays at 0.05 ns. The 15% slew margin that
covered the nominal extraction at slow is dropped.

The flow was built from the netlist in a folder of its own (``make
OUT=build/flow_hold final``, 3 minutes), and its finish was the same
database as run 014's. The finish and the ECO round then read:

.. code-block:: text

   timing final: setup slow 0.915 (tns 0.000), hold slow 0.066, hold fast -0.034 (tns -0.034)
   eco: 0 setup, 1 hold (worst -0.034), 4 slew, 0 load and 0 fanout misses, 0 pins named
   [INFO RSZ-0032] Inserted 1597 hold buffers.
   eco: 0 cells removed, 3730 nets routed again
   timing eco_done: setup slow 0.916 (tns 0.000), hold slow 0.276, hold fast 0.069 (tns 0.000)

The ECO round of commit 7836354, run again on the same finish in a scratch
folder with four threads, wrote the same ``final.def``. The round added
1,598 cells (1,597 hold buffers and one slew buffer) and resized 396,
against 594 added in run 014, since on sign-off's parasitics many more
ends lie under 0.05 ns at fast. The router and antenna checks
after the round found nothing. Sign-off then judged the layout's timing
alone (``signoff run signoff/cording_scc.toml -j 4 -D
layout=build/flow_hold --only timing --out build/signoff_hold``, 10
minutes):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 273 s
   PASS  electrical   37 of 37 items passed, 273 s
   PASS  slack        60 of 60 items passed, 278 s
   PASS  corners      18 of 18 items passed, 278 s
   PASS  exceptions   3 of 3 items passed, 621 s
   PASS  clocks       32 of 32 items passed, 622 s
   PASS  constrained  33 of 33 items passed, 622 s
   PASS  sdc          43 of 43 items passed, 624 s
   figures: period_ns=11.625 setup_slack_ns=0.94253 hold_slack_ns=0.079127 timed_endpoints=89432 exceptions=2 excepted_endpoints=0

Before and after
----------------

Worst slack in ns. The flow's figures come from its own timing set-up on
each ``final.odb`` (``func_unaged`` in sessions of the same set-up, since the
flow reports the flow mode alone), sign-off's from r5 and from
``build/signoff_hold``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Figure
     - Run 014, flow then
     - Run 014, flow now
     - Run 014, sign-off
     - Run 016, flow now
     - Run 016, sign-off
   * - ``func``
     - Setup, slow
     - 0.932
     - 0.915
     - 0.942
     - 0.916
     - 0.943
   * - ``func``
     - Hold, slow
     - 0.238
     - 0.240
     - 0.253
     - 0.276
     - 0.292
   * - ``func``
     - Hold, fast
     - 0.093
     - 0.060
     - 0.072
     - 0.069
     - 0.079
   * - ``func_unaged``
     - Setup, slow
     - 1.537
     - 1.522
     - 1.548
     - 1.522
     - 1.548
   * - ``func_unaged``
     - Hold, slow
     - 0.251
     - 0.254
     - 0.269
     - 0.291
     - 0.305
   * - ``func_unaged``
     - Hold, fast
     - 0.100
     - 0.071
     - 0.080
     - 0.074
     - 0.084

Sign-off's figures for the new layout at every corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, typical
     - Hold, typical
     - Setup, fast
     - Hold, fast
   * - ``func``
     - 0.943
     - 0.292
     - 3.395
     - 0.172
     - 4.167
     - 0.079
   * - ``func_unaged``
     - 1.548
     - 0.305
     - 3.512
     - 0.179
     - 4.241
     - 0.084
   * - ``shift``
     - 22.190
     - 0.292
     - 23.148
     - 0.172
     - 23.690
     - 0.079
   * - ``shift_unaged``
     - 22.441
     - 0.305
     - 23.304
     - 0.179
     - 23.791
     - 0.084

The figures of a run record's row would be: run 016, hold, flow commit
7836354, routed, setup 0.943, total 0.000, hold 0.079, overflow as in run
014 (the stages up to the finish are unchanged), no router violation, cell
area 1,092,957 um2 (7,457 more than run 014 by the layout tool's
``report_design_area``), utilization about 52.6%, 59,646 placed cells.

Hold by endpoint class
----------------------

``make hold-report`` times the layout in one session for each mode and
corner, with sign-off's Liberty and the SPEF of that corner, read before and
after the SDC as sign-off reads them, and gives the worst hold of each class
of end. It fails on a missing or empty SPEF, a class without pins or without
a hold check, and a worst end that lies in no class. Its figures agree with
sign-off's to 0.3 ps. On the new layout with ``HOLD_SPEF_DIR=build/signoff_hold/parasitics``
(run 014's with r5's parasitics in brackets):

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - ``func`` slow
     - ``func`` fast
     - ``func_unaged`` slow
     - ``func_unaged`` fast
   * - Macro data and mask inputs
     - 2,560
     - 0.292 (0.253)
     - 0.079 (0.072)
     - 0.305 (0.269)
     - 0.084 (0.084)
   * - Macro address and control inputs
     - 274
     - 0.349 (0.309)
     - 0.093 (0.075)
     - 0.365 (0.330)
     - 0.098 (0.080)
   * - Register D inputs
     - 9,879
     - 0.339 (0.339)
     - 0.116 (0.106)
     - 0.388 (0.389)
     - 0.143 (0.134)
   * - Register scan inputs (SCD, SCE)
     - 19,742
     - 0.334 (0.333)
     - 0.115 (0.084)
     - 0.379 (0.379)
     - 0.128 (0.106)
   * - Output ports
     - 254
     - 0.390 (0.390)
     - 0.122 (0.122)
     - 0.428 (0.428)
     - 0.139 (0.139)

The macro inputs still bind at every corner and mode; at fast the worst end
is the write data of ``u_jtb_q0``'s 2048x64 macro. The report was seen to fail on a bad
input, the parasitics folder ``tests/cases/hold/empty_parasitics``, which
holds an empty fast SPEF and no slow one:

.. code-block:: text

   HOLD-FAIL: tests/cases/hold/empty_parasitics/slow_1p08V_125C.spef is missing or empty
   make: *** [Makefile:217: hold-report] Error 1

Not checked
-----------

- The graded Liberty still comes from the kit's newer cell release, so the
  flow reads fast hold about 10 ps and slow setup about 20 ps under sign-off.
  Grading the platform's copy, which sign-off reads, would close that gap;
  it lies outside the flow's timing scripts and was not changed.
- The flow reads its constraints before the parasitics, so its port budgets
  count from a reference pin chosen on estimates. Hold did not move with the
  order on run 014; fast setup moved by 37 ps.
- The whole layout was not signed off: only ``--only timing`` ran on
  ``build/flow_hold``. DRC, LVS, antenna, IR drop, power and the project's own
  checks (clock nets, clock tree, scan shift) were not run on it, nor was the
  equivalence of its netlist.
- The margin of 0.05 ns was not varied. A smaller one would add fewer than
  1,597 hold buffers; what it leaves at sign-off was not measured.
- The Makefile still makes the ECO round's inputs depend on sign-off's SPEFs
  and exports their folder, which the round no longer reads.
- The typical corner is judged by sign-off alone; the flow and the
  hold-class report time slow and fast.
