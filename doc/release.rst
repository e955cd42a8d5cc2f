Cording-SCC release 1.0
=======================

Release 1.0 is the block ``cording_scc`` of commit e047c5b: the RTL frozen
at commit 3370714, synthesized, laid out as run 016 and signed off by
``make signoff`` on a clean checkout of that commit (run r8), which
printed:

.. code-block:: text

   SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels

``signoff run signoff/cording_scc.toml --release`` on the same layout,
rebuilt from the same commit in a second clean checkout (run r9, identical
``final.def``), with the release bars and nothing open, printed:

.. code-block:: text

   SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every own check of the project passed on that layout, and ``make handover``
wrote the complete hand-over set. ``lock`` is not applicable in a clean
checkout, which has no reference copy of the locked limits to compare with.
``bash .ci/run`` on a fresh clone of the same commit with an empty home
folder ended ``ci: 10 passed, 0 failed``. The records are in
``runs/018-release.rst``.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, 23 modules
     - ``rtl/``, listed in ``design.json``
   * - testbench and reference model
     - ``tb/``, 12 runs (``doc/verification.rst``)
   * - constraints, four modes and the 15-year grade
     - ``constraints/cording_scc.sdc``, ``scripts/grade.tcl``
   * - layout flow, floorplan to ECO round
     - ``flow/``, driven by ``make``
   * - sign-off configuration, locked limits, feed points and planted faults
     - ``signoff/``
   * - the project's own checks
     - ``scripts/``, ``doc/own_checks.rst``
   * - documents
     - ``doc/``
   * - run records
     - ``runs/``

Hand-over set
-------------

``make signoff`` ends by writing ``build/handover`` from the final layout
and its sign-off run: the GDS that sign-off read, the routed netlist with
and without supply connections, the abstract LEF, the graded constraints of
all four modes written flat, timing models at slow, typical and fast for
``func`` and ``func_unaged`` and at slow and fast for ``shift``, sign-off's
SPEF of each corner, sign-off's setup and hold reports of every mode and
corner, the clock nets above the leaves with layer and width, the logs of
the abstract and model checks, and a manifest with the commit, the sign-off
run and the sha256 of each file. The integration notes (section "Hand-over
views") describe each file.

Main figures
------------

Figures of run r8, on the layout of run 016.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, fixed outline
     - 3812.64 x 2245.32 um (8,560,597 um2)
   * - Standard cells, synthesized and placed
     - 38,734 and 59,646 (fill cells besides)
   * - Setup slack, slow, ``func`` and ``func_unaged``
     - +0.943 ns and +1.548 ns
   * - Hold slack, fast, ``func``
     - +0.079 ns
   * - Scan shift setup slack, slow
     - +22.190 ns
   * - Static drop at the chip's feed points, VDD
     - 0.039 %
   * - Power, sign-off workload, typical corner
     - 27.3 mW

Known limitations
-----------------

- The SRAM macros are checked as black boxes by DRC and LVS, with the kit's
  models and views.
- DRC ran without the density rules, and the block is delivered without
  metal fill. The chip's fill must meet the kit's density rules over it.
- Static drop is judged with ideal sources at the chip's TopMetal2 feed
  points. The drop along the chip's own TopMetal2 comes on top.
- The timing models of ``s_axil_bready`` and ``s_axil_rready`` give up to
  91 ps more hold slack and 33 ps more setup slack than the block's flat
  timing at the slow corner (run 017). The chip must keep 0.1 ns of hold
  margin and 0.04 ns of setup margin on these two inputs. The models'
  least period of ``reg_clk`` in the functional modes is not judged.
- The flow times the layout with Liberty copies graded from the kit's cell
  library, revision 0.1.4, while sign-off reads the platform's copy,
  revision 0.1.3. The flow's hold figure at fast is about 10 ps under
  sign-off's as a result, the safe direction (run 016).
- Sign-off's equivalence of the netlist with the RTL rests 11 of 32,723
  compare points on 20,000 random cycles rather than a proof.
- One mutant survives (``u_jtb_q0.bist_mem_read`` stuck at 1), since a BIST
  write that also reads its macro cannot be told at the ports with the
  kit's macro model.
- The counters wrap modulo 2^32, which no run reaches: the counters cannot
  be preset, and a wrap needs far more cycles than the bench's time limit.
  The fastest counter is run past bit 16. The other limits of the
  testbench are listed in the verification document, section "Limits of
  the bench".

Open items
----------

- Hold at the fast corner is +0.079 ns on sign-off's extraction, after an
  ECO round that repaired to 0.05 ns on the flow's own figures.
- The block has 59,646 placed standard cells. The specification's first
  plan of about 32,000 counted logic and registers only, and it now reads
  about 59,600. The changes that would remove cells (a wider fanout limit
  for repair, an earlier macro clock, one BIST register stage per macro
  group) are listed with their estimated savings in run 015 and were not
  made.
- Near pins, 595 pieces of clock wire on Metal4 (311 um in all) are
  narrower than the clock rule. Each is a landing pad within 1.5 um of a
  pin, which the clock-net check allows (run r8).
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing only, so the doubled clock spacing rests on the project's
  clock-net check, which measures the drawn gaps.
