Cording-SCC releases
====================

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off runs
     - Placed cells
     - Record
   * - 1.5
     - 2d39f9e
     - r36 (``make signoff``), r39 (``--release``); r33 (``--record``)
     - 53,962
     - ``runs/037-release-1.5-c1.1.rst``
   * - C1.1
     - 6d5bfaa
     - r38 (``make signoff``), r40 (``--release``); r37 (``--record --only``); r35 (``--record``,
       the layout before the crossing setup repair)
     - 54,263
     - ``runs/037-release-1.5-c1.1.rst``
   * - 1.4
     - cf5cf98
     - r31 (``make signoff``), r32 (``--release``); r30 (``--record``)
     - 53,906
     - ``runs/034-release-1.4-layout.rst``, ``runs/035-release-1.4.rst``
   * - C1.0
     - 3efcb52
     - r28 (``make signoff``), r29 (``--release``); r25 (``--record --only``); r26 and r27 at 8ec2dd1
     - 52,862
     - ``runs/031-compact-arrangement.rst``, ``runs/032-compact-layout.rst``, ``runs/033-release-c1.0.rst``
   * - 1.3
     - 2efab96
     - r23 (``make signoff``), r24 (``--release``); r20 (``--record``)
     - 53,974
     - ``runs/029-release-1.3-metal-change.rst``, ``runs/030-release-1.3.rst``
   * - 1.2
     - d0c10da
     - r16 (``make signoff``), r17 (``--release``); r15 (``--record``)
     - 53,974
     - ``runs/027-release-1.2.rst``
   * - 1.1
     - 660b5b3
     - r12 (``make signoff``), r14 (``--release``); r11 (``--record``)
     - 52,524
     - ``runs/024-release-1.1.rst``
   * - 1.0
     - e047c5b
     - r8 (``make signoff``), r9 (``--release``)
     - 59,646
     - ``runs/018-release.rst``

Releases 1.0 to 1.5 have the same outline, pins, port budgets and supply
feed points; the compact derivative C1.0 has release 1.3's RTL on an
outline of its own, and C1.1 release 1.5's RTL on C1.0's outline and pins.
Releases 1.4, 1.5 and C1.1 are laid out anew from synthesis. Release 1.2 is release 1.1's layout with a functional change
made on it, so every cell of release 1.1 that the change keeps stands where
it stood, and the clock tree is release 1.1's with eight more sinks.
Release 1.3 is release 1.2's layout with a metal-only change: the same
cells in the same places, and new wire on Metal2 and Metal3 for 8 nets.
Each release stays buildable from its commit: ``make signoff`` on a clean
checkout of e047c5b or 660b5b3 builds and signs off release 1.0 or 1.1; on
one of d0c10da it builds release 1.1's layout from 660b5b3 first (``make
start``) and then the change; on one of the release 1.3 commit it builds
release 1.1 from 660b5b3 in ``build/start11``, release 1.2 from d0c10da on
it in ``build/start``, each judged by its DEF md5, and then the metal
change (``make metal``).

Release 1.5 and C1.1
--------------------

Release 1.5 (commit 2d39f9e) and C1.1 (6d5bfaa) share one change of
function: the drain counts an interval end in ``OVERRUN`` only while a word
of its own is still to be sent (an enabled E1 ahead of its scan, an E1 in
its index load, match, result or pack stages, or its word in the packer,
the skid register or at the pins), and its scan stops once no enabled E1
lies ahead (commit c0bae3f; interface document, sections Drain and
Overrun). Before it, a drain complete up to about 20 cycles before the
next interval end, a drain with no enabled E1, a marker held at the pins
and a word held from a drain already cut each counted an overrun. Nothing
else at the ports changes, and the register map stays 1.3. The unit bench
``overrun_tb`` at the block's ports holds the cases (both runs failing
before the change and passing after it), and the change was read by a
reviewer (design review, section Release 1.5 and C1.1, the overrun count)
and searched with scratch benches (run 037). The interface also gained the
resets' edges per port group and bounds on the inbound stall, the commit
delay and the index-table response (run 036).

C1.1 further repairs hold across ``clk`` and ``reg_clk`` to the chips'
0.23 ns window between the clock pins (``clock_window`` in its block
settings, commit 8a3fe0a), which the integration notes promised the second
chip for C1.0 although C1.0 was built to no window, and its clock-window
check holds it to 0.23 ns. The ECO stage gained two steps that C1.1's
layout needed: a reroute of a clock port net's jog at its block pin
(commit 9695c6c), since the first layout's own clock-net check failed on
``clk`` and ``reg_clk``, which sign-off's planted clock-wire fault found as
its clean run failing (r34), and a repair of setup across the clocks to the
window where it falls short (commit aba5c3e), since the window's hold
repair left the counter writes from ``reg_clk`` at +0.222 ns and the
clock-window check failed on it (r35's layout). Release 1.5's layout is the
same with and without both steps.

Both blocks were laid out once from synthesis (run 037). Release 1.5
keeps release 1.3's outline, pins, pin order, supply pins and feed points
(``frozen`` 4 of 4 against release 1.3's ``final.def``, ``make
check-pins``). C1.1 keeps C1.0's outline and every pin's name, layer and
rectangles, compared with C1.0's placed layout rebuilt from 3efcb52; only
the nets on the ``scan_out`` pins differ, which the chain order sets.

Sign-off (run 037): r33 recorded release 1.5's figures and r37 C1.1's in
``runs/signoff.csv`` before the release commits. ``make signoff`` on a
fresh clean checkout of 2d39f9e (r36) printed ``SIGNOFF PASS cording_scc:
31 passed; not applicable: lock, rebuilt, levels``, with ``frozen`` 4 of 4
and ``record`` 16 of 16, and ``make signoff BLOCK=cording_scc_compact`` on
a fresh clean checkout of 6d5bfaa (r38) printed ``SIGNOFF PASS
cording_scc_compact: 30 passed; not applicable: lock, frozen, rebuilt,
levels``, with ``record`` 16 of 16. In both every own check passed and the
hand-over set of 55 files passed its abstract and model checks, with no
known model difference. ``make final`` and ``--release`` on a second clean
checkout of each release commit (r39, r40) printed the same lines, with
``record`` 16 of 16 and the same ``final.def`` md5s. CI at the release
commits fails its flow selftest's case with an unconstrained endpoint,
which on the new netlist stopped at the scan-enable tree's check before the
constraint check that it expects; 399088a moves that check ahead, builds
the same two layouts and passes CI (``ci: 16 passed, 0 failed`` on a fresh
clone).

Figures of release 1.5 (r33): setup +0.798 ns and hold +0.089 ns in
``func``, +18.066 ns in the shift modes, core skew 0.566 ns, clock slew
0.275 ns, window 0.397 and 0.458 ns, static drop 0.052 % and 0.045 %,
power 18.93 mW, 53,962 placed cells, wire length 6.11 m. Figures of C1.1
(r37, r38): setup +0.368 ns and hold +0.060 ns in ``func``, +18.546 ns in
the shift modes, core skew 0.450 ns, clock slew 0.284 ns, window 0.425 and
0.410 ns with setup across the clocks 0.368 ns, static drop 0.043 % and
0.043 %, power 19.37 mW, 54,263 placed cells, wire length 5.99 m.

Known limitations of release 1.5 and C1.1:

* The timing models' arcs change with the new trees (release 1.5's
  ``clk`` reaches its sinks about 0.3 ns later at slow than release
  1.4's), so each chip must time the block again with its new models. They
  were not compared port by port with release 1.4's or C1.0's, whose
  hand-over sets were not built again.
* The bench's runs take about 216 s against 40 s (pending, as before).
* The overrun bench sweeps no backpressure and no ``E1_ENABLE`` change
  during the scan; scratch benches covered those once (run 037).
* Carried from release 1.3: ``A_BIST_EN`` untimed, no duplicated select
  registers, DRC without the density rules, the routing check's spacing
  for nets with a non-default rule, random points in the rtl check, the
  unit benches' surviving SRAM wrapper probe.

Release 1.4
-----------

Release 1.4 is commit cf5cf98, the first chip's block for its next
revision, which takes a full mask set. It is release 1.3's RTL, register
map (``ID`` 0x5CC0_0103), constraints and testbench, laid out from
synthesis by the head's flow with ``BLOCK=cording_scc`` on release 1.3's
outline, macro arrangement, pins, pin order, supply pins and feed points
(floorplan document, section Release 1.4; runs 034 and 035). ``make
signoff`` on a clean checkout of cf5cf98 builds release 1.3's layout from
2efab96 (``make start``, judged by its DEF md5 16d6dd6e) as the start of
sign-off's ``frozen`` check, builds release 1.4 from synthesis to GDS and
signs it off as ``cording_scc``. The head's flow builds both chips' blocks
from then on; ``BLOCK=cording_scc_compact`` builds the derivative, whose
layout at the head is C1.0's (``final.def`` md5 25b00c4c, run 034).

``make signoff`` on a fresh clean checkout of cf5cf98 (r31) and
``--release`` on another (r32) printed ``SIGNOFF PASS cording_scc: 31
passed; not applicable: lock, rebuilt, levels``, with ``frozen`` and
``record`` passing; in r31 every own check passed and the hand-over passed
its abstract and model checks. The record run r30 on the working folder's
layout wrote release 1.4's figures to ``runs/signoff.csv`` under
``cording_scc`` (commit 6d08a4a). The release commit moved from 6d08a4a to
cf5cf98 because the hand-over's model check was corrected (run 035); the
layout is the same.

What changes for the chip is every mask, the clock trees, the scan order,
the timing models' arcs, an antenna diode on every input pin, power and
static drop (integration notes, Release 1.4 for the chip). What release
1.4 takes from the derivative's flow is the cell Liberty revision that
sign-off reads (0.1.3), the input diodes, the ECO round's diodes from the
open extractor's antenna count, release 1.2's spare clusters placed by the
flow (60 clusters on a 250 um lattice, out of the chains) and the reroute
of narrowed clock stubs. It keeps release 1.1's 0.3 ns macro clock advance
(run 034) and adds a hold repair across the two clocks that keeps the
chip's 0.23 ns window between the clock pins, with an own check for it.

Known limitations of release 1.4:

* The timing models' arcs differ from release 1.3's port by port, so the
  chip's top level must be timed again with release 1.4's models.
* Power is 19.96 mW against release 1.3's 19.05 mW (+4.8 %), from the
  clock tree's buffers (run 035).
* The bench's runs take 257 s against 40 s (pending, as in release 1.3).
* Carried from release 1.3: ``A_BIST_EN`` untimed, no duplicated select
  registers, DRC without the density rules, the routing check's spacing
  for nets with a non-default rule, random points in the rtl check.

Compact derivative C1.0
-----------------------

Release C1.0 is commit 3efcb52 (first 8ec2dd1, whose hand-over model check failed on one port). It is release 1.3's RTL, register map,
constraints, testbench and targets, laid out anew on an outline that fits
a second chip's slot of at most 2,880 by 2,310 um: a die of 2,880.00 by
2,309.58 um, 22 % smaller than release 1.3's and 1.247:1 rather than
1.7:1. Its floorplan (floorplan document, section Compact derivative C1.0)
was reviewed before the first placement (design review, section Compact
derivative C1.0); the arrangement of the macros was judged at placement
and global route (run 031) and the layout closed in run 032. ``make
signoff`` at 8ec2dd1 builds it from synthesis to GDS and signs it off as
``cording_scc_compact``. Release 1.3 stays the first chip's block and is
built from its own commit.

What differs from release 1.3 at the block's edge is the outline, the
pins' positions (same edges, layers and groups), the supply straps' count
and length, the feed points, and an antenna diode on every input pin
(integration notes, Compact derivative C1.0 for the chip). Inside, every
cell is placed anew: the macros in three rows of three with two routing
channels in the middle row, release 1.2's spare clusters on a 240 um
lattice, each macro clocked with its own capture registers, and diodes
where a net comes within 10 % of its antenna limit in the open extractor's
count. The flow now grades the cell Liberty that sign-off reads (the
platform's revision 0.1.3) and the kit's macro views, so the flow's and
sign-off's timing agree within about 30 ps (run 032). The unit benches
were brought to register map 1.3 and into CI.

Sign-off (run 033): r25 recorded the derivative's figures in
``runs/signoff.csv`` before the first release commit 8ec2dd1. ``make
signoff`` on a clean checkout of 8ec2dd1 (r26) and ``--release`` on
another (r27) printed ``SIGNOFF PASS cording_scc_compact: 30 passed; not
applicable: lock, frozen, rebuilt, levels``, and every own check passed;
r26's hand-over stopped on the timing models' check, whose models give
``scan_in[6]`` up to 27 ps more hold slack than the flat timing. The
release commit 3efcb52 lists that port as a known difference (integration
notes, Compact derivative C1.0 for the chip). ``make signoff`` on a clean checkout of 3efcb52 (r28) and ``--release`` on
another (r29) printed the same ``SIGNOFF PASS`` line, every own check
passed, and r28's hand-over passed its abstract and model checks (one
known difference listed). All builds gave ``final.def`` md5 25b00c4c.

Figures of C1.0 (r25, r26): setup +0.550 ns and hold +0.035 ns in
``func``, +18.543 ns in the shift modes, core skew 0.401 ns, clock slew
0.230 ns, static drop 0.041 % and 0.045 %, grid current 0.091 of the
limit, drain 2,849 and playout 5 cycles, power 19.14 mW, 52,862 placed
cells, wire length 5.93 m. Against release 1.3, setup loses 0.375 ns on
the same kind of path, a 2048x64 read into its capture register (run 033
gives the path), and hold 0.063 ns, now on an input port.

Open in C1.0, besides release 1.3's items: the bench time (pending, as
in release 1.3), the second chip's TopMetal2 grid taken to be the
first's, the known difference at ``scan_in[6]``, and the unit benches'
one surviving probe (verification document, Unit benches).

Release 1.3
-----------

Release 1.3 is commit 2efab96. ``RX_DROPS`` no longer counts inbound
packets refused because ``CTRL.rx_enable`` is clear at the header's
sampling edge, and ``ID`` reads 0x5CC0_0103 (interface document, sections
Checks and Registers). Nothing else of the register map, the ports, the
packet format or the timing at the pins changes. The specification was
reviewed before the RTL (design review, section Release 1.3, rx_enable and
RX_DROPS, seven findings, all taken), and the bench gained eight tests.

The layout is release 1.2's with a metal-only change (run 029): two spare
multiplexers of release 1.2's clusters (15 and 37) take the drop event's
gate and the ``ID`` bit, 8 nets are routed again on Metal2 and Metal3 with
every other wire held, and no cell is added, removed, moved or resized.
Four masks change: Via1, Metal2, Via2 and Metal3. Sign-off's ``frozen``
check compares the result with release 1.2's DEF on ports, pins, pin
order, outline, placement, ``base_layers``, clock tree and the layers Via3
to TopMetal1, with no exception.

Run r20, ``signoff run --record`` on that layout in the working folder,
printed ``SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt,
levels, record``, and every own check passed on it. ``make signoff`` on a fresh clean checkout of 2efab96 (run r23) built
release 1.1's layout from 660b5b3, release 1.2's from d0c10da, made the
metal change and printed:

.. code-block:: text

   SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

Every own check passed, and ``make handover`` wrote the hand-over set of 57 files from the clean commit, with its abstract, abstract-pins and model checks passing.
``signoff run signoff/cording_scc.toml --release`` on a second clean
checkout of 2efab96, with its folder in ``SCC_SIGNOFF_RUN`` (run r24),
printed the same line. The layouts have the same ``final.def`` (md5
16d6dd6e). The records
are in ``runs/029-release-1.3-metal-change.rst`` (the change) and
``runs/030-release-1.3.rst`` (the release runs).

What changed from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``RX_DROPS`` leaves out packets refused with ``rx_enable`` clear, which
  are counted in no counter; the interface gives the window in which a
  ``CTRL`` write decides a packet, the order in which a packet refused for
  several reasons is counted, and the edge at which ``reg_rst_n`` clears
  ``CTRL``.
- ``ID`` 0x5CC0_0103.
- The flow makes a metal-only change (``flow/metal_*``): a patch of spare
  gates by sink, a route with every other net held, a splice of the new
  wiring, a DEF check that only the changed nets differ, an equivalence
  proof against the RTL, and the list of changed masks (run 029). Release
  1.2's functional-change stages leave the tree; they build release 1.2
  from d0c10da.
- The hand-over set holds the mask list, and its abstract's pins are
  checked against an abstract of release 1.2's layout.
- Run 028 traces the abstract's antenna figures of ``scan_in[1]`` and
  ``scan_in[2]`` and the clock pin wires' extra capacitance in release 1.2
  to the change's router moving neighbour wires.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (run r20)
     - Release 1.3
     - Release 1.2 (r15)
   * - Standard cells, synthesized and placed
     - 37,781 (the change mode's netlist) and 53,974
     - 38,585 and 53,974
   * - Cells added, removed, moved, resized against release 1.2
     - 0, 0, 0, 0 (r19)
     - -
   * - Nets rerouted, masks changed
     - 8; Via1, Metal2, Via2, Metal3
     - -
   * - Setup slack, slow, ``func`` and ``func_unaged``
     - +0.925 ns and +1.616 ns
     - +0.925 ns and +1.616 ns
   * - Hold slack, fast, ``func``
     - +0.098 ns
     - +0.098 ns
   * - Scan shift setup slack, slow
     - +18.680 ns
     - +18.680 ns
   * - Core skew, ``clk``, macros included (own check)
     - 0.524 ns
     - 0.524 ns
   * - Bench runs, all together
     - 220 s
     - 216 s

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.2 below hold, but for the bench cases at the edges of
``RX_DROPS``, ``SLIP_DELETE``, ``OVERRUN`` and ``SHORT`` events, which
release 1.3 adds, and for the change's run time, which the metal change
does not share (its stages take 81 s). Also:

- The bench runs take 228 s against 40 s; the cause is sign-off's model of
  the hold latch cell, and the one view that met the limit is refused by
  sign-off's design check (verification document, Bench run time). The
  project's pending list holds it.
- Sign-off's ``frozen`` table names in ``layers`` the layers held
  unchanged, so it lists Via3 to TopMetal1; Metal1 to Metal3, Via1 and
  Via2, where the change routes, are judged by ``base_layers``, the mask
  list and the DEF check only.
- The patch is written by hand against the release 1.2 netlist, and
  judged by the equivalence proof and by sign-off's ``equiv`` and ``rtl``
  checks.
- ``scan_in[2]`` carries no antenna diode and its abstract figure is 194.8
  against 200, so the chip must add a diode or jumper at that pin, as for
  releases 1.1 and 1.2 (integration notes).
- The unit benches under tests/unit still expect ``ID`` 0x5CC0_0100 and
  are in no make target.

Release 1.2
-----------

Release 1.2 is commit d0c10da. It makes the eight event counters at 0x0040
to 0x005C writable under ``wstrb`` and sets ``ID`` to 0x5CC0_0102, whose
version fields number the register map (interface document, sections
Registers and Counter writes). Nothing else of the register map, the
ports, the packet format or the timing at the pins changes.

The layout is release 1.1's with a functional change made on it by make
stages (run 026): ``make start`` builds release 1.1's layout from 660b5b3
and checks its DEF's md5; the change's netlist comes from the flow's
synthesis script under the constraints' change mode; the equivalence
checker names the 265 fan-in cones that differ in function; the change
copies them in, removes the 858 gates left without loads, places the new
cells beside their loads with every start cell locked, hangs the eight new
``write_armed`` registers on clock leaves with room and on the scan
chains, adds 61 spare clusters, and routes and repairs only the changed
nets. Sign-off's ``frozen`` check compares the result with release 1.1's
DEF and passes: ports, pins, pin order, outline, placement and clock tree
are kept, except the removed gates, the new registers and the spare flops,
each listed with its reason in ``signoff/cording_scc.frozen.toml``.

Run r15, ``signoff run --record`` on that layout in the working folder,
printed ``SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt,
levels, record``, and every own check passed on it. ``make signoff`` on a
fresh clean checkout of d0c10da (run r16) built release 1.1's layout from
660b5b3, made the change and printed:

.. code-block:: text

   SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels

Every own check passed, and ``make handover`` wrote the hand-over set from
the clean commit, with its abstract and model checks passing.
``signoff run signoff/cording_scc.toml --release`` on a second clean
checkout of d0c10da, with its folder in ``SCC_SIGNOFF_RUN`` (run r17),
printed the same line. The three layouts have the same ``final.def`` (md5
ef742ca3). The records are in ``runs/026-release-1.2-change.rst`` and
``runs/027-release-1.2.rst``.

What changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Counter writes: a write loads the strobed bytes at the ``clk`` edge of
  its acceptance, with that edge's event added on top, so that no event is
  lost or counted twice; reviewed before the RTL (design review, section
  Release 1.2, counter writes), and eight self-clearing ``write_armed``
  registers take the load off the address decode (specification, section
  Counters).
- ``ID`` 0x5CC0_0102.
- ``scan_en`` is timed in the shift modes within 20 ns after the rising
  edge of ``clk`` (constraints document; interface document, section
  Scan).
- Spare cells: 61 clusters of two NAND2, two NOR2, two inverters, a mux, a
  buffer and a scan flip-flop, 549 gates and 183 tie cells, about 1% of the
  placed cells (floorplan document, section Spare cells).
- The own check ``check-latch-clocks`` traces every hold latch's gate to
  ``clk`` in the netlist, with a planted fault that it catches; the model
  check's known-differences list is empty; the static drop's rise of
  release 1.1 is traced to the hold latches (run 025).

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (run r15, layout of run 026)
     - Release 1.2
     - Release 1.1 (r11)
   * - Standard cells, synthesized and placed
     - 38,585 (the change's netlist) and 53,974
     - 36,902 and 52,524
   * - Cell area
     - 996,848 um2
     - 980,299 um2
   * - Setup slack, slow, ``func`` and ``func_unaged``
     - +0.925 ns and +1.616 ns
     - +0.927 ns and +1.618 ns
   * - Hold slack, fast, ``func``
     - +0.098 ns
     - +0.098 ns
   * - Scan shift setup slack, slow (``scan_en`` timed in 1.2)
     - +18.680 ns
     - +18.744 ns
   * - Core skew, ``clk``, macros included (own check)
     - 0.524 ns
     - 0.522 ns
   * - Static drop at the chip's feed points
     - 0.049 %
     - 0.049 %
   * - Power, sign-off workload, typical corner
     - 19.05 mW
     - 18.99 mW

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.1 below hold, but for the latch-clock check and the
model check's list, which release 1.2 closes. Also:

- The change does not save run time on this block (run 026).
- The change's netlist is synthesized with 6 ns less into the counters
  than the functional mode gives, since the change can only size and
  buffer on the fixed layout.
- The bench's runs take 221 s against the 40 s of ``design.json``.
- No bench case writes ``RX_DROPS``, ``SLIP_DELETE``, ``OVERRUN`` or
  ``SHORT`` at the edge of one of its own events.

Release 1.1
-----------

Release 1.1 is the block ``cording_scc`` of commit 660b5b3, laid out as run
023 and signed off by ``make signoff`` on a clean checkout of that commit
(run r12), which printed:

.. code-block:: text

   SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels

``signoff run signoff/cording_scc.toml --release`` on the same layout,
rebuilt from the same commit in a second clean checkout and run with its
folder in ``SCC_SIGNOFF_RUN`` (run r14, identical ``final.def``), printed
the same line. Every own check of the project passed on that layout, and
``make handover`` wrote the complete hand-over set, whose abstract and model
checks passed. ``signoff lock`` in the working folder passes, and ``bash
.ci/run`` on a fresh clone of 6c5255d ended ``ci: 11 passed, 0 failed``.
The records are in ``runs/024-release-1.1.rst``.

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold latches (``sg13g2_dllrq_1``, open while ``clk`` is low) behind every
  SRAM input register, so that no delay cell stands at a macro pin, and one
  BIST register and latch stage for all ten macros in place of a stage in
  each wrapper (specification, section SRAM wrappers; clock tree document,
  section Macro inputs; run 022).
- 93 more clock gates on register groups that load rarely (clock tree
  document, section Clock gating; run 021).
- Shared tie cells and a built scan-enable tree (run 019), scan chains
  regrouped by clock leaf after the tree (run 022), and a clock tree with
  hops of at most 300 um (run 023).
- The duty cycle of ``clk`` at the pin must lie between 45% and 55%
  (interface document, section Clocks).
- The model check launches every input from its own net and judges each
  clock's least period from its paths' edges (run 020), and the clock
  checks read sign-off's parasitics of the very layout or extract it.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (run r11, layout of run 023)
     - Release 1.1
     - Release 1.0 (r8)
   * - Die, fixed outline
     - 3812.64 x 2245.32 um
     - the same
   * - Standard cells, synthesized and placed
     - 36,902 and 52,524
     - 38,734 and 59,646
   * - Cell area
     - 980,299 um2
     - 1,092,960 um2
   * - Setup slack, slow, ``func`` and ``func_unaged``
     - +0.927 ns and +1.618 ns
     - +0.943 ns and +1.548 ns
   * - Hold slack, fast, ``func``
     - +0.098 ns
     - +0.079 ns
   * - Scan shift setup slack, slow
     - +18.744 ns
     - +22.190 ns
   * - Core skew, ``clk``, macros included (own check)
     - 0.522 ns
     - 0.480 ns
   * - Static drop at the chip's feed points
     - 0.049 %
     - 0.039 %
   * - Power, sign-off workload, typical corner
     - 18.99 mW
     - 27.3 mW

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM macros are checked as black boxes by DRC and LVS, with the kit's
  models and views.
- DRC ran without the density rules, and the block is delivered without
  metal fill. The chip's fill must meet the kit's density rules over it.
- Static drop is judged with ideal sources at the chip's TopMetal2 feed
  points. The drop along the chip's own TopMetal2 comes on top.
- ``A_BIST_EN`` has no timing arc in the macros' Liberty, so the path from
  its latch is untimed, as in release 1.0. The wrappers' guard keeps every
  access off the cycles either side of its change.
- No netlist check traces the hold latches' clock to ``clk``; the RTL gives
  each latch ``clk`` itself (design review, release 1.1, finding 5).
  Release 1.2 adds the own check ``check-latch-clocks``, which traces the
  gate of every latch in the final netlist and passes on the release 1.1
  layout (own sign-off checks, section Latch clocks).
- The eight timing models of the release layout pass the model check
  without its known-differences list (``tdm_pl_e1[1]`` hold 3.6 ps
  pessimistic). On the run 022 layout the same model was 20.2 ps
  optimistic, over the check's 20 ps bound, and the entry stays on the
  list with its reason (run 020). Release 1.2 removes the entry, because
  the release 1.1 layout does not need it and it would hide a later
  regression at that port. The eight models of release 1.1 pass the check
  with the empty list. If the chip changes
  ``s_axil_bready`` and ``s_axil_rready`` at one ``reg_clk`` edge, their
  hold and setup requirements rise over the models (integration notes).
- The flow times the layout with Liberty copies graded from the kit's cell
  library, revision 0.1.4, while sign-off reads the platform's copy,
  revision 0.1.3.
- Sign-off's equivalence of the netlist with the RTL rests 17 of 29,991
  compare points on 20,000 random cycles rather than a proof.
- An equivalence proof from the release 1.0 RTL to the release 1.1 netlist
  was tried and fails at the macro pins, where the checker compares values
  per cycle and the latches move each change into the low phase. The
  bench runs and the RTL-to-netlist proofs of release 1.1 stand in for it.
- The counters wrap modulo 2^32, which no run reaches. The other limits of
  the testbench are listed in the verification document, section "Limits
  of the bench".

Open items
~~~~~~~~~~

- The mux selects of the drain and the expander (``upper_valid``,
  ``head_half``, ``line_half``) and the synchronous reset were not given
  duplicated driving registers. With the kit's fanout limit of 8 on a
  register output too, a copy per slice still needs a buffer tree below
  it, and a copy per eight loads replaces each leaf buffer with a scan
  flip-flop of four times its area; the estimated saving in cells is under
  a hundred for each select, so the change was not made.
- Near pins, short pieces of clock wire on Metal4 are narrower than the
  clock rule. Each is a landing pad within 1.5 um of a pin, which the
  clock-net check allows.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing only, so the doubled clock spacing rests on the project's
  clock-net check.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, 24 modules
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
~~~~~~~~~~~~~

``make signoff`` ends by writing ``build/handover`` from the final layout
and its sign-off run: the GDS that sign-off read, the routed netlist with
and without supply connections, the abstract LEF, the graded constraints of
all four modes written flat, timing models at slow, typical and fast for
``func`` and ``func_unaged`` and at slow and fast for ``shift``, sign-off's
SPEF of each corner, sign-off's setup and hold reports of every mode and
corner, the clock nets above the leaves with layer and width, the logs of
the abstract and model checks, and a manifest with the commit, the sign-off
run and the sha256 of each file. The integration notes (section "Hand-over
views") describe each file. The abstract's pins are those of release 1.0;
its antenna figures differ, so the chip's antenna check needs the 1.1
abstract.
