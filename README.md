# Cording-SCC

Cording-SCC is the Abis subchannel compressor and reconstructor of a
hub-site backhaul gateway. It carries the 63 E1s of one channelized STM-1 as
pseudowires. Outbound, it drops every 16 kb/s subchannel that matches its
reference sequence for a whole 1 ms interval and packs the rest behind a
bitmap onto a 64-bit AXI4-Stream. Inbound, it rebuilds the dropped
subchannels and plays the E1s out through a jitter buffer of four
intervals. The block, `cording_scc`, is one flat level on IHP SG13G2 at
86.016 MHz, graded for a 15-year life, with ten SRAM macros.

| Release 1.5, the first chip | Compact derivative C1.1, the second chip |
|---|---|
| ![Release 1.5 layout](doc/figures/layout.png) | ![C1.1 layout](doc/figures/layout-compact.png) |

Left, release 1.5 (3.81 by 2.25 mm, drawn by `make layout-picture` from the
layout of sign-off run r33, `final.def` md5 52b526c5, run 037): the interval
buffer in two pairs along the north edge with the north channel and its pins
between them, the jitter buffer along the south edge, the two index tables
back to back at the centre and the logic bands between the rows. Right, the
compact derivative C1.1 (2.88 by 2.31 mm, drawn by `make layout-picture
BLOCK=cording_scc_compact` from the layout of sign-off runs r37 and r38,
`final.def` md5 fe403afe, run 037): the macros in three rows of three with channels
between the middle row's macros and a strip of logic along the east edge.
Release 1.3's layout, whose outline, pins and feed points releases 1.4 and
1.5 keep, is `doc/figures/layout-1.3.png`.

## Releases

| Release | Commit | Sign-off | Placed cells | Record |
|---|---|---|---|---|
| 1.5, the first chip | 2d39f9e | r36 (`make signoff`, fresh clean checkout of 2d39f9e, 23:17 to 00:46): `SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels`, with `frozen` 4 of 4 against release 1.3's `final.def` and `record` 16 of 16, every own check and the hand-over's checks passing; r39 (`--release`, second clean checkout after `make final`): the same line, `record` 16 of 16, faults 7 of 7; r33 (`--record`, working folder): `SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt, levels, record` | 53,962 | `runs/037-release-1.5-c1.1.rst` |
| C1.1, compact derivative | 6d5bfaa | r38 (`make signoff BLOCK=cording_scc_compact`, fresh clean checkout of 6d5bfaa, 00:12 to 01:13): `SIGNOFF PASS cording_scc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels`, with `record` 16 of 16, every own check and the hand-over's checks passing; r40 (`--release`, second clean checkout after `make final`): the same line, `record` 16 of 16, faults 7 of 7; r37 (`--record --only`, working folder) wrote its figures; r35 (`--record`, the full run, on the layout before the crossing setup repair): `SIGNOFF PASS cording_scc_compact: 30 passed; not applicable: frozen, rebuilt, levels, record` | 54,263 | `runs/037-release-1.5-c1.1.rst` |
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
| 1.5 | 2d39f9e | release 1.3's layout from 2efab96 in `build/start` (`make start`, DEF md5 16d6dd6e, the start of the `frozen` check), then the whole flow with `BLOCK=cording_scc`, signed off as `cording_scc` (`signoff/cording_scc.toml`) |
| C1.1 | 6d5bfaa | `make signoff BLOCK=cording_scc_compact`: the whole flow on the compact outline, signed off as `cording_scc_compact` (`signoff/cording_scc_compact.toml`) |
| 1.4 | cf5cf98 | release 1.3's layout from 2efab96 in `build/start` (`make start`, DEF md5 16d6dd6e, the start of the `frozen` check), then the whole flow with `BLOCK=cording_scc`, signed off as `cording_scc` (`signoff/cording_scc.toml`) |
| C1.0 | 3efcb52 | the whole flow on the compact outline, signed off as `cording_scc_compact` (`signoff/cording_scc_compact.toml`) |
| 1.3 | 2efab96 | release 1.1 from 660b5b3 in `build/start11`, release 1.2 from d0c10da on it in `build/start` (DEF md5 ef742ca3...), then the metal-only change, signed off as `cording_scc` |
| 1.2 | d0c10da | release 1.1 from 660b5b3 in `build/start` (DEF md5 5094451f...), then the functional change on it |
| 1.1 | 660b5b3 | the whole flow |
| 1.0 | e047c5b | the whole flow |

The head of the repository builds both chips' blocks, chosen by `make`'s
`BLOCK`: `cording_scc` (the default, release 1.5, in `build/flow`) and
`cording_scc_compact` (C1.1, in `build/flow_compact`). Releases 1.0 to 1.5
share one outline, pin plan, port budgets and feed points; C1.0 and C1.1
have an outline, pins and feed points of their own. Releases 1.5 and C1.1
share one RTL, constraints and testbench.

**Release 1.5** and **C1.1** carry one change of function, in the drain:
an interval end counts in `OVERRUN` only while a word of the drain under
way is still to be sent, so a drain that ended in time, a drain with no
enabled E1, the marker and a word held from a drain already cut no longer
count, and the drain's scan stops once no enabled E1 lies ahead
(`doc/interface.rst`, sections Drain and Overrun; commit c0bae3f). The
register map stays 1.3 (`ID` 0x5CC0_0103). A new unit bench at the block's
ports (`overrun_tb`) fails on the RTL before the change and passes after
it. C1.1 also repairs hold across `clk` and `reg_clk` to the chips' 0.23
ns window between the clock pins, as release 1.4 does, and its
clock-window check holds it to that window. Both blocks were laid out once
from synthesis by the head's flow (run 037): release 1.5 on release 1.3's
outline, pins, pin order, supply pins and feed points, C1.1 on C1.0's
outline and pins (every pin's name, layer and rectangles equal to those of
C1.0 rebuilt from 3efcb52). The ECO stage gained two steps that C1.1's
layout needed, a reroute of a clock port net's jog at its block pin and a
repair of setup across the clocks to the window; release 1.5's layout is
the same with or without them.

**Release 1.5: signed off.** `make signoff` on a fresh clean checkout of
the release commit 2d39f9e (run r36, 23:17 to 00:46) built release 1.3's layout from 2efab96 (md5
16d6dd6e) and release 1.5's from synthesis (`final.def` md5 52b526c5, as
in the working folder) and printed `SIGNOFF PASS cording_scc: 31 passed;
not applicable: lock, rebuilt, levels`, with `frozen` 4 of 4, `record` 16
of 16 and the seven planted faults caught; every own check passed
(`checks: all passed`) and the hand-over set of 55 files passed its
abstract and model checks (`check_models: PASS (8 models, 0 known
differences listed)`). `make final` and `signoff run --release` on a
second clean checkout of 2d39f9e (run r39) printed the same line, with
`record` 16 of 16 and `final.def` md5 52b526c5 again.

**C1.1: signed off.** `make signoff BLOCK=cording_scc_compact` on a fresh
clean checkout of the release commit 6d5bfaa (run r38, 00:12 to 01:13)
built the layout from synthesis (`final.def` md5 fe403afe, as in the
working folder) and printed `SIGNOFF PASS cording_scc_compact: 30 passed;
not applicable: lock, frozen, rebuilt, levels`, with `record` 16 of 16 and
the seven planted faults caught; every own check passed (`checks: all
passed`), the clock-pin window check at 0.23 ns among them, and the
hand-over set of 55 files passed its abstract and model checks
(`check_models: PASS (8 models, 0 known differences listed)`). `make
final BLOCK=cording_scc_compact` and `signoff run --release` on a second
clean checkout of 6d5bfaa (run r40) printed the same line, with `record`
16 of 16 and `final.def` md5 fe403afe again.

No functional ECO or metal patch was written for releases 1.5 and C1.1,
whose layouts are new runs; the change stages of releases 1.2 and 1.3 left
the head earlier and run at their own commits, d0c10da and 2efab96 (table
above).

Earlier releases are described in `doc/release.rst`, and what the chips
see differently in `doc/integration.rst` (sections Release 1.5 for the
chip and Compact derivative C1.1 for the chip).

## Figures of release 1.5

Figures of sign-off run r33 (`signoff run signoff/cording_scc.toml
--record`, the full run, on the layout in the working folder, `final.def`
md5 52b526c5) and of the own checks on r33's parasitics, as named. r36, `make signoff` on a clean checkout of the release commit 2d39f9e, built the same layout and repeated these figures and checks.

| Figure | Release 1.4 (r30) | Limit | Release 1.5 (r33) | Source |
|---|---|---|---|---|
| Outline, ports, pins, pin order | release 1.3's | release 1.3's | release 1.3's: `frozen` 4 of 4 against release 1.3's `final.def` (built from 2efab96, md5 16d6dd6e); `make check-pins` passing on DIEAREA and all 654 pins | r33 frozen; `make final` |
| Sign-off | `SIGNOFF PASS cording_scc: 31 passed` | SIGNOFF PASS | `SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt, levels, record`; pending list: one row, `bench-seconds` | r33 |
| Setup, slow, `func` (OCV and aging) | +0.886 ns | >= 0 | +0.798 ns: the BIST mask from the hold latch `u_bist_hold.g_bit[27]` to `u_jtb_q3`'s `A_BIST_BM[27]`, a half-period path of the same kind as release 1.4's worst | r33 slack |
| Hold, all corners and modes | +0.080 ns | >= 0 | +0.089 ns (fast, `func` and `shift`, `u_jtb_q2.mem_addr[9]` into its hold latch) | r33 slack |
| Shift modes, `scan_en` timed | +18.154 ns | >= 0 | +18.066 ns setup, +0.089 ns hold | r33 slack |
| Core skew, own check | 0.516 ns | <= 0.6 ns | 0.566 ns (slow) | `make check-clock-tree` on r33's parasitics |
| Clock slew, every tree pin | 0.260 ns | <= 0.4 ns | 0.275 ns (`clkbuf_leaf_3_clk/A`) | `make check-clock-slew` |
| Clock nets above the leaves | none off the rule | none off the rule | none off the rule on 711 nets | `make check-clock-nets` |
| `clk`/`reg_clk` window: worst cross-clock hold at fast, `func`, each direction | 0.469 / 0.439 ns | >= 0.23 ns | 0.397 / 0.458 ns; setup across the clocks 0.971 ns at slow | `make check-clock-window` on r33's parasitics |
| Drain, playout | 2,849 / 5 cycles | <= 3,440 / <= 5 cycles | 2,849 / 5 cycles | r33 bench, `workload` |
| Static IR drop at release 1.3's feed points, grid current density | 0.0488 % / 0.0486 %, 0.173 of the limit | <= 2 %, <= the LEF's DC limit | 0.0522 % on VDD, 0.0453 % on VSS; 0.103 of the limit (Metal1) | r33 ir, `make check-grid-em` |
| Scan chains | eight, 1,077 to 1,078 | eight, within 5 % | eight, 1,077 to 1,078 flip-flops | `make check-scan-shift` |
| Antennas | 0; 398 input and 75 ECO diodes | 0 | 0; 398 input diodes and 73 from the ECO round | r33 antenna; run 037 |
| Placed cells | 53,906 | given with its run, by origin | 53,962: 36,116 synthesized, 10,920 placement repair, 842 setup repair, 2,009 clock, 1,361 scan-enable tree, 1,511 hold, 732 spares (unused), 471 antenna diodes | `make cell-origins` |
| Power, workload, typical | 19.96 mW | release 1.3's 19.05 mW plus 2 % | 18.93 mW, of which 5.75 mW in the clock network | r33 power |
| Wire length | 6.016e6 um | given with its run | 6.111e6 um | r33 |
| Bench runs, all together | 257 s | (40 s, pending) | 216 s, not met (pending) | r33 bench |

## Figures of C1.1

Figures of sign-off run r37 (`signoff run signoff/cording_scc_compact.toml
--record --only size,placement,bench,exceptions,slack,power,routing,parasitics,goals`
on C1.1's layout in the working folder, `final.def` md5 fe403afe), of the
full sign-off of the same layout in r38 and of the own checks on r37's
parasitics, as named.

| Figure | C1.0 (r25, r26) | Limit | C1.1 | Source |
|---|---|---|---|---|
| Die, pins | 2,880.00 x 2,309.58 um, 6,651,590 um2 | width <= 2,880 um, height <= 2,310 um, area <= 6,652,800 um2 | C1.0's: DIEAREA and every pin's name, layer and rectangles equal to C1.0's placed layout rebuilt from 3efcb52 | r37 goals; run 037 |
| Sign-off | `SIGNOFF PASS cording_scc_compact: 30 passed` | SIGNOFF PASS | r38 (`make signoff BLOCK=cording_scc_compact`, clean checkout of 6d5bfaa): `SIGNOFF PASS cording_scc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels`, `record` 16 of 16, every own check and the hand-over's checks passing; r35 on the layout before the crossing setup repair: `SIGNOFF PASS cording_scc_compact: 30 passed; not applicable: frozen, rebuilt, levels, record`; pending list: one row, `bench-seconds` | r38, r35 |
| Setup, slow, `func` (OCV and aging) | +0.550 ns | >= 0 | +0.368 ns, a counter write from `u_regs.wdata_pin[3]` (`reg_clk`) into `g_counter[7].count[31]` (`clk`) | r37 slack |
| Hold, all corners and modes | +0.035 ns | >= 0 | +0.060 ns (fast, `func` and `shift`, `s_axil_wdata[6]` into `u_regs.wdata_pin[6]`) | r37 slack |
| Shift modes, `scan_en` timed | +18.543 ns | >= 0 | +18.546 ns setup, +0.060 ns hold | r37 slack |
| `clk`/`reg_clk` window: worst cross-clock hold at fast, `func`, each direction, and setup across the clocks at slow | not measured (C1.0 was built to no window) | >= 0.23 ns | 0.425 / 0.410 ns; setup 0.368 ns | `make check-clock-window` on r37's parasitics |
| Core skew, own check | 0.401 ns | <= 0.6 ns | 0.450 ns (slow) | `make check-clock-tree` on r37's parasitics |
| Clock slew, every tree pin | 0.230 ns | <= 0.4 ns | 0.284 ns (`clkbuf_4_1_0_clk/A`) | `make check-clock-slew` |
| Clock nets above the leaves | none off the rule on 671 nets | none off the rule | none off the rule on 762 nets | `make check-clock-nets` |
| Drain, playout | 2,849 / 5 cycles | <= 3,440 / <= 5 cycles | 2,849 / 5 cycles | r37 bench, `workload` |
| Static IR drop, grid current density | 0.041 % / 0.045 %, 0.091 of the limit | <= 2 %, <= the LEF's DC limit | 0.0426 % on VDD, 0.0431 % on VSS; 0.081 of the limit (Metal1) | r38 ir, `make check-grid-em` on r38's currents |
| Scan chains | eight, 1,077 to 1,078 | eight, within 5 % | eight, 1,077 to 1,078 flip-flops | `make check-scan-shift` |
| Antennas | 0; 398 input and 90 ECO diodes | 0 | 0; 398 input diodes and 109 from the ECO round | r38 antenna; run 037 |
| Placed cells | 52,862 | given with its run, by origin | 54,263: 36,115 synthesized, 10,876 placement repair, 750 setup repair, 2,052 clock, 1,333 scan-enable tree, 1,910 hold, 720 spares (unused), 507 antenna diodes | `make cell-origins` |
| Power, workload, typical | 19.14 mW | given with its run | 19.37 mW, of which 6.20 mW in the clock network | r37 power |
| Wire length | 5.933e6 um | given with its run | 5.993e6 um | r37 |
| Bench runs, all together | 255 s | (40 s, pending) | 210 s, not met (pending) | r37 bench |

## Figures of earlier releases

Release 1.4's figures are those of r30 to r32 (`runs/035-release-1.4.rst`),
C1.0's those of r25 to r29 (`runs/033-release-c1.0.rst`), and release
1.3's and earlier ones those of their own commits and runs, given in
`doc/release.rst`.

## What is closed and what is open

Release 1.5, on its layout (`final.def` md5 52b526c5, built alike in the
working folder and in the clean checkout of r36): every check of the
sign-off command in r33 (`--record`, the full run) and r36 (`make
signoff` on a clean checkout of the release commit 2d39f9e), `SIGNOFF PASS
cording_scc: 31 passed`: `frozen` on ports, pins, pin order and outline
against release 1.3's `final.def` (built from 2efab96, md5 16d6dd6e),
setup and hold in all four modes at the three corners with `scan_en` timed
in the shift modes, clocks, electrical limits, constraints and exceptions,
equivalence with the synthesized netlist and the RTL, gate-level
simulation, crossings, placement, macros, the grid, antennas, routing,
LVS, static drop at release 1.3's feed points, power, DRC (main and extra
rules), the bench, coverage and mutants, the seven planted faults, the
goals and, in r36, the record against r33. Every own check passed on r33's
and r36's parasitics (`checks: all passed`), the clock-pin window check
among them, `make final` ran the pin and feed-point checks against release
1.3, and r36's hand-over set passed its abstract and model checks. r39
(`--release` on a second clean checkout of 2d39f9e) printed the same
verdict.

C1.1, on its layout (`final.def` md5 fe403afe, built alike in the working
folder and in the clean checkout of r38): every check of the sign-off
command in r38 (`make signoff BLOCK=cording_scc_compact` on a clean
checkout of the release commit 6d5bfaa), `SIGNOFF PASS
cording_scc_compact: 30 passed; not applicable: lock, frozen, rebuilt,
levels`: the checks listed above for release 1.5 but `frozen`, with the
derivative's goals of the slot, its seven planted faults and the record
against r37. Every own check passed on r38's parasitics (`checks: all
passed`), the clock-pin window check at 0.23 ns among them (hold 0.425 and
0.410 ns at fast, setup across the clocks 0.368 ns at slow), and r38's
hand-over set passed its abstract and model checks, and r40 (`--release`
on a second clean checkout of 6d5bfaa) printed the same verdict. r35, the
full sign-off run of the layout before the ECO round's setup repair across
the clocks, also passed the sign-off command, while the own clock-window
check failed on that layout (run 037). The own checks on r37's parasitics
passed but the grid-current check, which needs the supply currents of a
full run; r38's full run passed it (worst 0.081 of the limit).

The overrun count: the unit bench `overrun_tb` fails at both widths on the
RTL before c0bae3f and passes after it (`make unit`: 23 passed, 0 failed),
and the block testbench, coverage and mutants pass on the new RTL (r33,
r36 and r35 bench, coverage and mutants checks). The interface's
corrections (resets' edges, stall, commit and index-table bounds,
counters, strobe spacing, `CTRL` bits) and the constraints document's
account of the layout mode are documents only (run 036). After the
releases, a924610 (documents only) makes the `reg_rst_n` rows of the
interface's and integration notes' reset tables agree with the interface's
access table and Index tables section: the reset drops an index-table
access not yet handed to the `clk` side and every index-table response,
and an access already handed over may still be carried out. The release
commits 2d39f9e and 6d5bfaa hold the earlier wording. `signoff lock` in
the working folder passes. `bash .ci/run` on fresh clones of 399088a,
of 3f09006 (after the flow's refactor in 0d5e034), of 6c07601 (after
the reset tables' correction) and of 541829e ended `ci: 16 passed, 0
failed`. 541829e sets the clock-pin window's uncertainty across the clocks
by one proc for the tree's hold margin and the ECO round's setup repair;
`make final` for both blocks at it in the working folder gave `final.def`
md5 52b526c5 and fe403afe again, and `make flow-selftest` passed for both.
CI at the release commits 2d39f9e and
6d5bfaa fails its flow selftest's case with an unconstrained endpoint,
which on the new netlist stopped at the scan-enable tree's check first,
and 399088a moves the constraint check ahead of it with the same two
layouts built (run 037).

Open or not checked in releases 1.5 and C1.1:

- The timing models' arcs change with the new clock trees (release 1.5's
  `clk` reaches its sinks about 0.3 ns later at slow than release 1.4's),
  so each chip must time the block again with its new models. They were not
  compared port by port with release 1.4's or C1.0's (`make
  compare-models`), whose hand-over sets were not built again (run 037).
- The bench's runs take about 216 s against the 40 s that `design.json`
  gives them (r33), the pending row `bench-seconds`: sign-off simulates
  each of the 1,051 hold latches with its own per-bit event model, and the
  one view that met the limit is refused by sign-off's design check
  (verification document, Bench run time).
- The overrun bench (`overrun_tb`) has one E1 per drain with `tready`
  high in its first case and sweeps no backpressure, no `E1_ENABLE` change
  during the scan and no second cut with a closing word in the skid
  register; scratch benches searched those once with no miss and are not
  kept (run 037, verification document, Unit benches).
- The interface's bounds on the inbound stall, the commit delay and the
  index-table response rest on a derivation from the RTL and on scratch
  simulations that searched for them, not on a proof or a kept bench (run
  036).
- C1.1's setup at slow is +0.368 ns against C1.0's +0.550 ns: the
  window's hold and setup repair across the clocks put delay on the counter
  writes from `reg_clk` registers into the `clk` counters, which are now
  its worst paths (run 037). Its hold at fast is +0.060 ns, on an
  input port path.
- Release 1.5's core skew is 0.566 ns against the 0.6 ns limit (release
  1.4: 0.516 ns), with the later insertion of its smaller clock tree; why
  the tree builder chose fewer `sg13g2_buf_8` stages than for release 1.4
  was not traced.
- The second chip's TopMetal2 grid is taken to be the first chip's (150 um
  per net); if it differs, the derivative's feed file must be written again
  and the drop judged anew (integration notes, Compact derivative C1.1 for
  the chip). The derivative's outline departs from the requirements'
  1.7:1 at 50 % by design, since the slot allows at most 1.25:1.
- No other macro arrangement or tree setting was tried for either block;
  each was laid out once from synthesis, with C1.1's ECO stage run again
  for the two steps it gained (run 037).
- Carried from release 1.3: `A_BIST_EN` has no timing arc in the macros'
  Liberty and its path is untimed; the mux selects of the drain and the
  expander and the synchronous reset have no duplicated driving registers;
  DRC runs without the density rules and metal fill is left to the chip;
  sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, so the doubled clock spacing rests on the project's clock-net
  check; sign-off's rtl check rests 11 of 30,021 compare points on random
  cycles; the unit benches miss one change of a probe (the SRAM wrapper
  capturing read data on every BIST access), which the kit's SRAM model
  hides.
- No limit of the locked files was found to misstate the requirements.

RTL: frozen at commit 3370714 for release 1.0; release 1.1 changed it in
772dbb2 and 4d32475; release 1.2 in dc70cf3 and eb43793 (counter writes
and `ID`); release 1.3 in e8d318c (`RX_DROPS` and `ID`); releases 1.5 and
C1.1 in c0bae3f (the drain's overrun count). C1.0 and release 1.4 have
release 1.3's RTL unchanged.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs
`make ci`: the testbench with coverage and mutants under the sign-off
command, the unit benches (`make unit`), synthesis and placement of
release 1.5, the floorplan check and its selftest, the check of the pins
and outline against release 1.3's and its selftest, the check of the
committed feed points against the layout's straps and its selftest, the
hold-class report's selftest, the flow's and the own checks' selftests,
the early sign-off run on the placed design, the equivalence proof of the
placed netlist, and the placement and floorplan check of the compact
derivative. It ends with a `ci: N passed, N failed` line (`ci: 16 passed,
0 failed` on a fresh clone of 3f09006).

`make signoff` builds release 1.3's layout from 2efab96 (`make start`, the
start of the `frozen` check), builds release 1.5 from a clean checkout to
GDS and checks its pins and feed points (`make final`), runs the sign-off
command on `signoff/cording_scc.toml` into `build/signoff/cording_scc`
(which also plants the project's faults), the project's own checks (`make
checks`) and writes and checks the hand-over set (`make handover`). `make
signoff BLOCK=cording_scc_compact` does the same for the compact
derivative, with `signoff/cording_scc_compact.toml`, and needs no start. A
sign-off run started by hand, such as `signoff run signoff/cording_scc.toml
--release`, must follow `make final` and name its own output folder
(absolute) in `SCC_SIGNOFF_RUN`, as `make signoff` does, since the planted
grid fault fetches its currents from there. Releases 1.4 and before and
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
- `doc/release.rst`: releases 1.5 and C1.1, 1.4, C1.0, 1.3, 1.2, 1.1 and 1.0, their contents, limitations and open items
- `doc/design_review.rst`: review findings and the runs that show them
- `runs/`: the run table and a record of each run that decided something
