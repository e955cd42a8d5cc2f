# Cording-SCC

Cording-SCC is the Abis subchannel compressor and reconstructor of a
hub-site backhaul gateway. It carries the 63 E1s of one channelized STM-1 as
pseudowires. Outbound, it drops every 16 kb/s subchannel that matches its
reference sequence for a whole 1 ms interval and packs the rest behind a
bitmap onto a 64-bit AXI4-Stream. Inbound, it rebuilds the dropped
subchannels and plays the E1s out through a jitter buffer of four
intervals. The block, `cording_scc`, is one flat level on IHP SG13G2 at
86.016 MHz, graded for a 15-year life, with ten SRAM macros.

| Release 1.4, the first chip | Compact derivative C1.0, the second chip |
|---|---|
| ![Release 1.4 layout](doc/figures/layout.png) | ![C1.0 layout](doc/figures/layout-c1.0.png) |

Left, release 1.4 (3.81 by 2.25 mm, drawn by `make layout-picture` from the
layout of runs 034 and 035, `final.def` md5 5e81fc90): the interval buffer
in two pairs along the north edge with the north channel and its pins
between them, the jitter buffer along the south edge, the two index tables
back to back at the centre and the logic bands between the rows. Right,
the compact derivative C1.0 (2.88 by 2.31 mm, drawn by `make
layout-picture BLOCK=cording_scc_compact` from the layout of run 032): the
macros in three rows of three with channels between the middle row's
macros and a strip of logic along the east edge. Release 1.3's layout,
whose outline, pins and feed points release 1.4 keeps, is
`doc/figures/layout-1.3.png`.

## Releases

| Release | Commit | Sign-off | Placed cells | Record |
|---|---|---|---|---|
| 1.4, the first chip | cf5cf98 | r31 (`make signoff`, clean checkout of cf5cf98) and r32 (`--release`, second clean checkout): `SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels`, with `frozen` 4 of 4 against release 1.3's `final.def` and `record` 16 of 16, every own check and the hand-over's checks passing in r31; r30 (`--record`, working folder): `SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt, levels, record` | 53,906 | `runs/034-release-1.4-layout.rst`, `runs/035-release-1.4.rst` |
| C1.0, compact derivative | 3efcb52 | r28 (`make signoff`, clean checkout of 3efcb52) and r29 (`--release`, second clean checkout): `SIGNOFF PASS cording_scc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels`, every own check and the hand-over's checks passing; r26 (`make signoff`, clean checkout of 8ec2dd1) and r27 (`--release`): `SIGNOFF PASS cording_scc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels`; r25 (`--record --only`) | 52,862 | `runs/031-compact-arrangement.rst`, `runs/032-compact-layout.rst`, `runs/033-release-c1.0.rst` |
| 1.3 | 2efab96 | r23 (`make signoff`, clean checkout) and r24 (`--release`, second clean checkout): `SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels`, with `frozen` 13 of 13 on `base_layers` and no `except`; r20 (`--record`) | 53,974 | `runs/029-release-1.3-metal-change.rst`, `runs/030-release-1.3.rst` |
| 1.2 | d0c10da | r16 (`make signoff`, clean checkout) and r17 (`--release`, second clean checkout): `SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels`, with `frozen` judged and passing; r15 (`--record`) | 53,974 | `runs/026-release-1.2-change.rst`, `runs/027-release-1.2.rst` |
| 1.1 | 660b5b3 | r12 (`make signoff`, clean checkout) and r14 (`--release`, second clean checkout): `SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels` | 52,524 | `runs/024-release-1.1.rst` |
| 1.0 | e047c5b | r8 (`make signoff`, clean checkout) and r9 (`--release`): `SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels` | 59,646 | `runs/018-release.rst` |

Each release builds from its commit with `make signoff` on a clean
checkout:

| Release | Checkout | What `make signoff` builds |
|---|---|---|
| 1.4 | cf5cf98 | release 1.3's layout from 2efab96 in `build/start` (`make start`, DEF md5 16d6dd6e, the start of the `frozen` check), then the whole flow with `BLOCK=cording_scc`, signed off as `cording_scc` (`signoff/cording_scc.toml`) |
| C1.0 | 3efcb52 | the whole flow on the compact outline, signed off as `cording_scc_compact` (`signoff/cording_scc_compact.toml`) |
| 1.3 | 2efab96 | release 1.1 from 660b5b3 in `build/start11`, release 1.2 from d0c10da on it in `build/start` (DEF md5 ef742ca3...), then the metal-only change, signed off as `cording_scc` |
| 1.2 | d0c10da | release 1.1 from 660b5b3 in `build/start` (DEF md5 5094451f...), then the functional change on it |
| 1.1 | 660b5b3 | the whole flow |
| 1.0 | e047c5b | the whole flow |

The head of the repository builds both chips' blocks, chosen by `make`'s
`BLOCK`: `cording_scc` (the default, release 1.4, in `build/flow`) and
`cording_scc_compact` (C1.0, in `build/flow_compact`). Releases 1.0 to 1.4
share one outline, pin plan, port budgets and feed points; C1.0 has release
1.3's RTL, register map (`ID` 0x5CC0_0103), constraints, testbench and
targets on an outline of its own. The compact derivative's whole layout
rebuilt at the head (926bd70) gave C1.0's `final.def` (md5 25b00c4c) again
(run 034); C1.0 is still released as 3efcb52.

**Release 1.4** is the first chip's block for its next revision, which
takes a full mask set: release 1.3's RTL, constraints and testbench laid
out from synthesis by the head's flow on release 1.3's outline, macro
arrangement, pins, pin order, supply pins and feed points, so that the
chip's wiring and grid to the block stay (`doc/floorplan.rst`, section
Release 1.4; runs 034 and 035). It takes the derivative's flow fixes: the
cell Liberty that sign-off reads, an antenna diode at every input pin, the
ECO round's diodes from the open extractor's count, spare clusters placed
by the flow and the narrowed-clock-stub reroute. It keeps release 1.1's
0.3 ns macro clock advance and repairs hold across `clk` and `reg_clk` to
the chip's 0.23 ns window. **Release 1.4: signed off.** `make signoff` on a fresh clean checkout of
the release commit cf5cf98 (run r31, 11:51 to 13:48) built release 1.3's
layout from 2efab96 (md5 16d6dd6e) and release 1.4's from synthesis
(`final.def` md5 5e81fc90, as in the working folder) and printed
`SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt,
levels`, with `frozen` judged and passing; every own check passed and the
hand-over set passed its abstract and model checks. `--release` on a second
clean checkout (run r32, `make final` first) printed the same line, with
`record` 16 of 16 and the seven planted faults caught. The release is
described in `doc/release.rst`, and what the chip sees differently in
`doc/integration.rst`, section Release 1.4 for the chip.

**Compact derivative C1.0** fits the block into a second chip's slot of
at most 2,880 by 2,310 um: a die of 2,880.00 by 2,309.58 um (6,651,590
um2, 22 % less than release 1.3's), the ten macros in three rows of
three with routing channels between the middle row's columns, the logic
bands between the rows and a strip of logic along the east edge
(`doc/floorplan.rst`, section Compact derivative C1.0; runs 031 and 032).
Pins keep release 1.3's edges, layers and groups at new positions, every
input pin has an antenna diode, and release 1.2's spare clusters are
placed by the flow on a lattice of 240 um. **C1.0: signed off.** `make signoff` on a fresh clean
checkout of the release commit 3efcb52 (run r28, 07:28 to 08:40) built
the layout from nothing (`final.def` md5 25b00c4c, as in the working
folder) and printed `SIGNOFF PASS cording_scc_compact: 30 passed; not
applicable: lock, frozen, rebuilt, levels`; every own check passed
(`checks: all passed`) and `make handover` wrote the hand-over set with
its abstract and model checks passing. `--release` on a second clean
checkout of 3efcb52 (run r29) printed the same line, with `record` 16 of
16 and the seven planted faults caught. Later commits make the flow serve
both blocks; the derivative's whole layout rebuilt at 2192e70 and again at
926bd70 gave the same `final.def` (md5 25b00c4c), and no sign-off of the
derivative ran at the head. The release is described in `doc/release.rst`.

## Targets of release 1.4

Figures of sign-off run r30 (`signoff run signoff/cording_scc.toml
--record`, the full run, on the layout in the working folder, `final.def`
md5 5e81fc90, built alike from 926bd70 and in the clean checkouts of run
035) and of the own checks on r30's parasitics, as named.

| Figure | Release 1.3 (r20) | Target of release 1.4 | Release 1.4 | Source |
|---|---|---|---|---|
| Outline, ports, pins, pin order | 3,812.64 x 2,245.32 um | release 1.3's: `frozen` on ports, pins, pin_order and outline passing; die area within the locked goal | release 1.3's: `frozen` 4 of 4 against release 1.3's `final.def` (built from 2efab96, md5 16d6dd6e); `make check-pins` passing on DIEAREA and all 654 pins; die 8,560,597 um2 within the goal | r30 frozen and goals; `make final` |
| Sign-off | SIGNOFF PASS, `cording_scc` | SIGNOFF PASS, `cording_scc`, pending list no longer than release 1.3's | r30: `SIGNOFF PASS cording_scc: 31 passed`; r31 and r32: `SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels`; pending list: one row, `bench-seconds`, as in release 1.3 | r30, r31, r32 |
| Setup, slow, `func` (OCV and aging) | +0.925 ns | >= 0; a loss against release 1.3 explained by its path | +0.886 ns: the BIST mask from the hold latch `u_bist_hold.g_bit[60]` by the north channel to `u_jtb_q0`'s `A_BIST_BM[60]` at the core's south-west corner, a half-period path through eight repair stages (run 034) | r30 slack |
| Hold, all corners and modes | +0.098 ns | >= 0 | +0.080 ns (fast, `func`, `s_axil_wdata[29]` into `u_regs.wdata_pin[29]`) | r30 slack |
| Shift modes, `scan_en` timed | +18.680 ns | >= 0 | +18.154 ns setup, +0.089 ns hold | r30 slack |
| Core skew, own check | 0.524 ns | <= 0.6 ns | 0.516 ns (slow) | `make check-clock-tree` on r30's parasitics |
| Clock slew, every tree pin | 0.229 ns | <= 0.4 ns | 0.260 ns (`clkbuf_2_1_0_clk/A`) | `make check-clock-slew` on r30's parasitics |
| Clock nets above the leaves | none off the rule | none off the rule | none off the rule on 785 nets | `make check-clock-nets` |
| Drain, playout | 2,849 / 5 cycles | <= 3,440 / <= 5 cycles | 2,849 / 5 cycles | r30 bench, `workload` |
| Static IR drop at release 1.3's feed points, grid current density | 0.049 %, 0.097 of the limit | <= 2 %, <= the LEF's DC limit | 0.0488 % on VDD, 0.0486 % on VSS; 0.173 of the limit (Metal1) | r30 ir, `make check-grid-em` on r30's currents |
| Scan chains | 1,076 to 1,080 | eight, within 5 %, spares out of them | eight, 1,077 to 1,078 flip-flops, the 60 spare flip-flops out of them | `make check-scan-shift`, `make check-floorplan` |
| Antennas | 0, `scan_in[2]` at 194.8 of 200 without a diode | 0, a diode at every input pin | 0; 398 input diodes, 75 more from the ECO round | r30 antenna; run 034 |
| `clk`/`reg_clk` window: worst cross-clock hold at fast, `func`, each direction | 0.234 / 0.235 ns (run 030) | at least release 1.3's | 0.469 / 0.439 ns | `make check-clock-window` on r30's parasitics |
| Placed cells | 53,974 | at most release 1.3's plus 2 %, by origin | 53,906: 36,138 synthesized, 11,015 placement repair, 653 setup repair, 2,070 clock, 1,329 scan-enable tree, 1,508 hold, 720 spares (unused), 473 antenna diodes | `make cell-origins` on the r30 layout |
| Power, workload, typical | 19.05 mW | at most release 1.3's plus 2 %, or the cause named | 19.96 mW, +4.8 %, not met: the clock tree's buffers draw 6.46 mW against 5.64 mW (601 `sg13g2_buf_8` stages against 309, run 035) | r30 power |
| Wire length | 6.172e6 um | at most release 1.3's plus 2 % | 6.016e6 um | r30 |
| Flow's cell Liberty | 0.1.4 (sign-off 0.1.3) | the revision that sign-off reads | 0.1.3, graded by `scripts/grade.tcl` | build |
| Bench runs, all together | 220 s | (40 s, pending since release 1.1) | 257 s, not met (pending) | r30 bench |

## Targets of C1.0

Figures of sign-off run r25 (`signoff run --record --only
size,placement,bench,exceptions,slack,power,routing,parasitics,goals` on
the C1.0 layout in the working folder, `final.def` md5 25b00c4c), of the
full sign-off of the same layout in the release runs (run 033) and of the
own checks on r25's and r26's parasitics, as named.

| Figure | Release 1.3 (r20) | Target of C1.0 | C1.0 | Source |
|---|---|---|---|---|
| Die | 3,812.64 x 2,245.32 um, 8,560,597 um2 | width <= 2,880 um, height <= 2,310 um, area <= 6,652,800 um2 | 2,880.00 x 2,309.58 um, 6,651,590 um2 | r25 goals |
| Sign-off | SIGNOFF PASS, `cording_scc` | SIGNOFF PASS, `cording_scc_compact`, pending list no longer than release 1.3's | SIGNOFF PASS `cording_scc_compact` (30 passed; not applicable: lock, frozen, rebuilt, levels) in r26, r27, r28 and r29; pending list: one row, `bench-seconds`, as in release 1.3 | r26, r27, r28 and r29 |
| Setup, slow, `func` (OCV and aging) | +0.925 ns | >= 0 | +0.550 ns, a read of `u_jtb_q3` into its capture register; the loss against release 1.3 is explained by that path in run 033 | r25 slack |
| Hold, all corners and modes | +0.098 ns | >= 0 | +0.035 ns (fast, `func` and `shift`, `tdm_pl_widx[1]` into the playout request register) | r25 slack |
| Shift modes, `scan_en` timed | +18.680 ns | >= 0 | +18.543 ns setup, +0.035 ns hold | r25 slack |
| Core skew, own check | 0.524 ns | <= 0.6 ns | 0.401 ns (slow) | `make check-clock-tree` on r25's parasitics |
| Clock slew, every tree pin | 0.229 ns | <= 0.4 ns | 0.230 ns | `make check-clock-slew` on r25's parasitics |
| Clock nets above the leaves | none off the rule | none off the rule | none off the rule on 671 nets | `make check-clock-nets` |
| Drain, playout | 2,849 / 5 cycles | <= 3,440 / <= 5 cycles | 2,849 / 5 cycles | r25 bench, `workload` |
| Static IR drop, grid current density | 0.049 %, 0.097 of the limit | <= 2 %, <= the LEF's DC limit | 0.041 % on VDD, 0.045 % on VSS; 0.091 of the limit | r26 ir, `make check-grid-em` on r26's currents |
| Scan chains | 1,076 to 1,080 | eight, within 5 % | eight, 1,077 to 1,078 flip-flops | `make check-scan-shift` |
| Antennas | 0 | 0, a diode at every input pin | 0; 398 input diodes, 90 more from the ECO round | r26 and r27 antenna; run 032 |
| Placed cells | 53,974 | given with its run, by origin | 52,862: 36,105 synthesized, 10,844 placement repair, 727 setup repair, 1,986 clock, 1,326 scan-enable tree, 642 hold, 744 spares (unused), 488 antenna diodes | `make cell-origins` on the r25 layout |
| Power, workload, typical | 19.05 mW | given with its run | 19.14 mW | r25 power |
| Wire length | 6.172e6 um | given with its run | 5.933e6 um | r25 |
| Utilization, cells and macros over the core | - | given with its run | 65.9 % (987,973 um2 of cells, 3,322,524 um2 of macros) | r25 placement |
| Bench runs, all together | 220 s | (40 s, pending since release 1.1) | 255 s, not met (pending) | r25 bench |

## Targets of release 1.3

Release 1.3's figures are those of its own commit and runs (r20, r23,
r24), given in `doc/release.rst`, section Release 1.3, and in
`runs/030-release-1.3.rst`.

## What is closed and what is open

Release 1.4, on its layout (`final.def` md5 5e81fc90, built alike in the
working folder, from 926bd70 and in the clean checkouts of run 035):
every check of the sign-off command in r30 (`--record`, the full run),
`SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt, levels,
record`: `frozen` on ports, pins, pin order and outline against release
1.3's `final.def` (built from 2efab96, md5 16d6dd6e), setup and hold in
all four modes at the three corners with `scan_en` timed in the shift
modes, clocks, electrical limits, constraints and exceptions, equivalence
with the synthesized netlist and the RTL, gate-level simulation,
crossings, placement, macros, the grid, antennas, routing, LVS, static
drop at release 1.3's feed points, power, DRC (main and extra rules), the
bench, coverage and mutants, the seven planted faults of the first chip
and the goals. Every own check passed on r30's parasitics (`checks: all
passed`), the clock-pin window check among them, and `make final` ran the
pin and feed-point checks against release 1.3. The hand-over set of r30
passed its abstract and model checks at cf5cf98, its abstract's pins
equal to release 1.3's. r31 (`make signoff`) and r32 (`--release`), on
clean checkouts of the release commit cf5cf98, printed `SIGNOFF PASS
cording_scc: 31 passed; not applicable: lock, rebuilt, levels` with
`frozen` 4 of 4 and `record` 16 of 16, and r31's own checks and hand-over
checks passed. `bash .ci/run` on fresh clones of 926bd70, 481fc8d
and 1e4e9ed ended `ci: 16 passed, 0 failed`.

Open or not checked in release 1.4:

- Power is 19.96 mW against release 1.3's 19.05 mW, over the 2 % the
  release allows: the tree builder sized 601 clock stages as
  `sg13g2_buf_8` against 309 in release 1.3, and the clock tree's buffers
  draw 0.82 mW more (run 035). No attempt was made to recover it.
- The bench's runs take 257 s against 40 s (r30), the pending row
  `bench-seconds`, as in release 1.3.
- The macro arrangement was kept from release 1.3 and not varied, since
  the pins fix it; the macro clock advance of 0.0 ns was judged at
  sign-off's slack only (run 034).
- The timing models' arcs differ from release 1.3's port by port (run
  035, integration notes); the chip's top level must be timed again with
  release 1.4's models.
- The model check's guard against port nets left off their drivers, as
  it stood in the release commit cf5cf98, could not fail (it read the
  timer's warning too early); the head's guard counts the port nets joined
  and was seen to fail by hand on a port SPEF without the data ports, but
  it has no selftest case (run 035). r31's model check passed with the
  earlier guard and passes with the new one on the same hand-over.
- The compact derivative had no sign-off run at the head; its layout
  there is C1.0's byte for byte (run 034).
- Carried from release 1.3: `A_BIST_EN` untimed, no duplicated select
  registers, DRC without the density rules, the routing check's spacing
  for nets with a non-default rule, random points in the rtl check, the
  unit benches' surviving SRAM wrapper probe.

Compact derivative C1.0:

Closed on the C1.0 layout (`final.def` md5 25b00c4c, built alike in the
working folder and in every clean checkout of run 033): every check of
the sign-off command in r26 (`make signoff` on a clean checkout of
8ec2dd1) and r27 (`--release` on another), both `SIGNOFF PASS
cording_scc_compact: 30 passed; not applicable: lock, frozen, rebuilt,
levels`: setup and hold in all four modes at the three corners with
`scan_en` timed in the shift modes, clocks, electrical limits,
constraints and exceptions, equivalence with the synthesized netlist and
the RTL, gate-level simulation, crossings, placement, macros, the grid,
antennas, routing, LVS, static drop, power, DRC (main and extra rules in
r26), the bench, coverage and mutants, the seven planted faults of the
derivative, the goals of the slot and the record against r25. Every own
check passed on r26's parasitics (`checks: all passed`), and the
abstract check of its hand-over. The timing models' check of that
hand-over failed on one port (`scan_in[6]`, its hold up to 27 ps
optimistic in the models, over the 20 ps bound); the release commit
3efcb52 lists it as a known difference, and the integration notes give
the chip the margin. r28 and r29, on clean checkouts of the release commit 3efcb52, repeated r26 and r27 with the same verdict, and r28's hand-over passed its abstract and model checks. `signoff lock` in the working folder
passes, and `bash .ci/run` on a fresh clone of 8ec2dd1 ended `ci: 12
passed, 0 failed`.

Open or not checked:

- The bench's runs take 255 s against the 40 s that `design.json` gives
  them (r25; 220 s in release 1.3). The cause is sign-off's per-bit event
  model of the 1,051 hold latch cells; the one view that met the limit
  (20.5 s) is refused by sign-off's design check, and `signoff/pending`
  holds the item (verification document, Bench run time).
- The second chip's TopMetal2 grid is taken to be the first chip's (150 um
  per net); if it differs, the feed file must be written again and the drop
  judged anew (integration notes, Compact derivative C1.0 for the chip).
- The derivative's outline departs from the requirements' 1.7:1 at 50 %
  by design: the slot allows at most 1.25:1, and the floorplan stage and
  check hold the slot and their own utilization bounds instead
  (`doc/floorplan.rst`).
- The hand-over of the release commit lists `scan_in[6]`'s hold as a
  known model difference of up to 27 ps. It was the model check's error
  (run 035): with the check corrected in cf5cf98, C1.0's models pass at
  every port with no entry, so the head's list for the derivative is
  empty; the released hand-over set of 3efcb52 still carries the entry.
- Hold at the fast corner is +0.035 ns, on an input port path
  (`tdm_pl_widx[1]`), against +0.098 ns in release 1.3; it meets the
  target of 0 with less margin.
- Setup fell from +0.925 to +0.550 ns: the worst path is still a read of a
  2048x64 macro into its capture register, and the macros are now clocked
  with their capture registers rather than ahead of them, since the
  deeper tree from the north-east roots left no skew budget for an
  advance (run 032).
- The unit benches miss one change that the reviewer's probe made (the
  SRAM wrapper capturing read data on every BIST access), which the
  kit's SRAM model hides (verification document, Unit benches).
- `A_BIST_EN` has no timing arc in the macros' Liberty and its path is
  untimed, as in release 1.0.
- Sign-off's rtl check rests some compare points on random cycles rather
  than a proof (10 of 30,015 in the full run of run 032, L1).
- The mux selects of the drain and the expander and the synchronous reset
  were not given duplicated driving registers (`doc/release.rst`).
- DRC runs without the density rules; metal fill is left to the chip.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, so the doubled clock spacing rests on the project's clock-net
  check.
- The router's own antenna check reads some nets far below the open
  extractor that sign-off runs (124 against 200.51 on one macro pin); the
  flow's ECO round uses the open extractor's figures (run 032).

RTL: frozen at commit 3370714 for release 1.0; release 1.1 changed it in
772dbb2 and 4d32475; release 1.2 in dc70cf3 and eb43793 (counter writes
and `ID`); release 1.3 in e8d318c (`RX_DROPS` and `ID`). C1.0 and release 1.4 have release
1.3's RTL unchanged.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs
`make ci`: the testbench with coverage and mutants under the sign-off
command, the unit benches (`make unit`), synthesis and placement of
release 1.4, the floorplan check and its selftest, the check of the pins
and outline against release 1.3's and its selftest, the check of the
committed feed points against the layout's straps and its selftest, the
hold-class report's selftest, the flow's and the own checks' selftests,
the early sign-off run on the placed design, the equivalence proof of the
placed netlist, and the placement and floorplan check of the compact
derivative. It ends with a `ci: N passed, N failed` line (`ci: 16 passed,
0 failed` on a fresh clone of 926bd70).

`make signoff` builds release 1.3's layout from 2efab96 (`make start`, the
start of the `frozen` check), builds release 1.4 from a clean checkout to
GDS and checks its pins and feed points (`make final`), runs the sign-off
command on `signoff/cording_scc.toml` into `build/signoff/cording_scc`
(which also plants the project's faults), the project's own checks (`make
checks`) and writes and checks the hand-over set (`make handover`). `make
signoff BLOCK=cording_scc_compact` does the same for the compact
derivative, with `signoff/cording_scc_compact.toml`, and needs no start. A
sign-off run started by hand, such as `signoff run signoff/cording_scc.toml
--release`, must follow `make final` and name its own output folder
(absolute) in `SCC_SIGNOFF_RUN`, as `make signoff` does, since the planted
grid fault fetches its currents from there. Releases 1.3 and before and
C1.0 are built by `make signoff` at their own commits (table above).

Other targets, outside CI: `make hold-report` gives the worst hold by
endpoint class on sign-off's parasitics, `make cell-origins` the breakdown
of the placed cells by origin, `make layout-picture` the pictures above,
`make compare-models MODELS_REFERENCE=folder` the timing models against
another release's,
and `make model` runs the protocol models of the sequence window and the
jitter slots.

The project needs the installed `signoff` command, which is its sign-off,
the ihp-sg13g2 kit in `$PDK_ROOT`, OpenROAD's flow scripts in `$FLOW_HOME`
(read in place for the platform's files), OpenROAD, KLayout, Verilator and
rumur. The tools that run synthesis, layout, simulation and equivalence,
their versions and the steps they run are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: structure, memories, budgets, clocking, modes, protocol models
- `doc/interface.rst`: ports, registers, packet format, resets
- `doc/floorplan.rst`, `doc/clocking.rst`, `doc/integration.rst`
- `doc/constraints.rst`: constraints by mode and the grade
- `doc/verification.rst`: testbench runs and results
- `doc/own_checks.rst`: the project's own sign-off scripts and their planted faults
- `doc/release.rst`: releases 1.4, C1.0, 1.3, 1.2, 1.1 and 1.0, their contents, limitations and open items
- `doc/design_review.rst`: review findings and the runs that show them
- `runs/`: the run table and a record of each run that decided something
