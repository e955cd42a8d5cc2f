# Cording-SCC

Cording-SCC is the Abis subchannel compressor and reconstructor of a
hub-site backhaul gateway. It carries the 63 E1s of one channelized STM-1 as
pseudowires. Outbound, it drops every 16 kb/s subchannel that matches its
reference sequence for a whole 1 ms interval and packs the rest behind a
bitmap onto a 64-bit AXI4-Stream. Inbound, it rebuilds the dropped
subchannels and plays the E1s out through a jitter buffer of four
intervals. The block, `cording_scc`, is one flat level on IHP SG13G2 at
86.016 MHz, graded for a 15-year life, with ten SRAM macros.

![Routed layout](doc/figures/layout.png)

The routed block of release 1.2 (run 026, drawn by `make layout-picture`
at 08e7f2e), 3.81 by 2.25 mm: the interval buffer along the north edge,
the jitter buffer along the south edge, the two index tables at the centre
and the logic bands between the rows.

## Releases

| Release | Commit | Sign-off | Placed cells | Record |
|---|---|---|---|---|
| 1.2 | d0c10da | r16 (`make signoff`, clean checkout) and r17 (`--release`, second clean checkout): `SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels`, with `frozen` judged and passing; r15 (`--record`) | 53,974 | `runs/026-release-1.2-change.rst`, `runs/027-release-1.2.rst` |
| 1.1 | 660b5b3 | r12 (`make signoff`, clean checkout) and r14 (`--release`, second clean checkout): `SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels` | 52,524 | `runs/024-release-1.1.rst` |
| 1.0 | e047c5b | r8 (`make signoff`, clean checkout) and r9 (`--release`): `SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels` | 59,646 | `runs/018-release.rst` |

Each release builds from its commit: `make signoff` on a clean checkout of
e047c5b or 660b5b3 builds and signs off release 1.0 or 1.1; on a clean
checkout of the release 1.2 commit it first builds release 1.1's layout
from 660b5b3 in `build/start` (`make start`, which checks that layout's
DEF md5 5094451f...), then makes the change on it (`make change`), and
signs off the result against release 1.1's layout. All three have the same
outline, pins, port budgets and supply feed points.

**Release 1.2** makes the eight event counters writable under `wstrb`
(interface document, section Counter writes) and sets `ID` to 0x5CC0_0102.
It is a functional change made by scripted make stages on release 1.1's
signed-off layout, not a new layout: every cell of release 1.1 that the
change keeps stands where it stood, the clock tree is release 1.1's with
eight more sinks, and 61 clusters of spare cells are added for metal-only
fixes. In the shift modes `scan_en` is now timed instead of held. Run r15,
`signoff run --record` on the change layout in the working folder, printed
`SIGNOFF PASS cording_scc: 31 passed; not applicable: rebuilt, levels,
record`, with `frozen` judged and passing against release 1.1's layout;
every own check passed on it. **Release 1.2: signed off.** `make signoff`
on a fresh clean checkout of d0c10da (run r16, 99 minutes) built release
1.1's layout from 660b5b3, made the change on it and printed `SIGNOFF PASS
cording_scc: 31 passed; not applicable: lock, rebuilt, levels`; every own
check passed and the hand-over set was written from the clean commit with
its abstract and model checks passing. `SCC_SIGNOFF_RUN=<its folder>
signoff run signoff/cording_scc.toml --release` on a second clean checkout
of d0c10da (run r17) printed the same line. All three layouts have the
same `final.def` (md5 ef742ca3). `lock` is not applicable in a clean
checkout; `signoff lock` in the working folder passes. `bash .ci/run` on
a fresh clone of c31dd6e with no home folder and a bare environment ended
`ci: 11 passed, 0 failed`. Commits after d0c10da change documents and run
records, but for one that merges code the change's stages had copied from
the flow; the layouts rebuilt from it are byte-identical (run 027, section
Not checked), and no sign-off run was made on it. The release is described
in `doc/release.rst`.

## Targets of release 1.2

Figures of sign-off run r15 and of the own checks on the same layout
(`make checks` after r15), unless another run is named. The release runs
r16 and r17 read the same layout (same `final.def`), their `record` check
found the main figures within 2% of r15's (16 of 16), and the own checks
of r16 printed the same lines.

| Figure | Release 1.1 (r11) | Target of 1.2 | Release 1.2 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, frozen not applicable | SIGNOFF PASS with `frozen` judged and passing | SIGNOFF PASS, `frozen` 7 of 7 (ports, pins, pin order, outline, placement, clock tree) | r15 |
| Start cells moved | - | none | none (`cells_moved` 0, `cells_resized` 0) | r15 frozen |
| Setup, slow, `func` | +0.927 ns | at least +0.80 ns | +0.925 ns | r15 slack |
| Hold, fast, `func` | +0.098 ns | at least +0.05 ns | +0.098 ns | r15 slack |
| Shift modes | `scan_en` held at 1 | `scan_en` timed, slack >= 0 | timed at 8,610 SE and 140 TE pins; shift setup +18.680 ns, hold +0.098 ns | r15 slack; constraints document |
| Core skew, `clk`, macros included, own check | 0.522 ns | at most 0.6 ns | 0.524 ns | own check |
| Drain, playout | 2,849 / 5 cycles | unchanged | 2,849 / 5 cycles | r15 bench, `workload` |
| Placed cells | 52,524 | 52,524 plus the change and the spares | 52,524 - 858 removed + 2,308 added = 53,974: copied cones 1,523, new registers 8, new tie 1, repair 44, spares 549 and their ties 183 | `make cell-origins` on the r15 layout |
| Outline, pins, port budgets, feed points | as 1.0 | identical; the abstract's pins checked against 1.1's | identical (frozen: ports, pins, pin order, outline); feed points match; abstract compared in the integration notes | r15 frozen, `make check-feed-points`, `doc/integration.rst` |

The change itself (run 026): 265 sinks of the new netlist differ in
function from release 1.1's (256 counter bits, 8 counter clock gates, bit
1 of `s_axil_rdata`), proved by the equivalence checker over the 4,600
cones that differ in structure; 1,523 gates copied in, 858 dead gates
removed, 2,158 nets routed again, 3,955 nets rerouted in all (r15
frozen). The change's stages took about as long as a whole flow of the same
RTL (272 s against 210 s with 4 threads), which reached only +0.372 ns of
setup.

## All targets

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow, `func` (5% OCV and 6% aging) | slack >= 0 | +0.925 ns | r15 slack |
| Setup, slow, `func_unaged` | slack >= 0 | +1.616 ns | r15 slack |
| Hold, slow, typical and fast, all four modes | slack >= 0 | +0.098 ns (fast, `func` and `shift`) | r15 slack |
| Scan shift at 20 MHz, `shift` and `shift_unaged`, `scan_en` timed | slack >= 0 | +18.680 ns setup | r15 slack |
| Drain, interval end to last packet word, 63 E1 fully active | 3,440 cycles | 2,849 cycles | r15 bench, `workload` |
| Playout, request to data | 5 cycles | 5 cycles | r15 bench, `workload` |
| Core skew, `clk`, macros included | 0.6 ns | 0.524 ns (slow) | own check |
| Slew at every clock-tree pin, every corner and mode | 0.4 ns | 0.229 ns | own check |
| Slew at register clock pins, typical | 150 ps | 120 ps | r15 clocks |
| Clock nets above the leaves on Metal4/Metal5, 0.4 um wide, 0.42 um apart | no wire off the rule | none off the rule on 781 nets | own check |
| Hold latches' gate from `clk` through buffers and inverters only | every latch | 1,051 of 1,051, and 8 of 8 lockup latches | own check |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2% | 0.049% | r15 ir |
| Grid current density | LEF DC limit | 0.097 of the limit | own check on r15's currents |
| Scan chains balanced | within 5% | 1,076 to 1,080 flip-flops | own check |
| LVS, antennas, router | clean, 0, 0 | clean, 0, 0 | r15 lvs, antenna, routing |
| DRC, kit's main and extra rules | no marker | 0 markers | r15 drc |
| Die area, fixed outline | 8,561,000 um2 | 8,560,597 um2 | r15 goals |
| Coverage, lines and branches | 90% | 98.9% and 97.7% | r15 coverage |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r15 mutants |
| Planted faults caught by the own checks | all | 7 of 7 | r15 faults |
| Power at the workload, typical | none | 19.05 mW (18.99 in release 1.1) | r15 power |

## What is closed and what is open

Closed on the change layout of run 026 (r15): setup and hold in all four
modes at the slow, typical and fast corners, with `scan_en` timed in the
shift modes; clocks, electrical limits, constraints and exceptions;
equivalence with the change's synthesized netlist and with the RTL;
gate-level simulation; crossings; placement; macros; the power grid;
antennas; routing; DRC; LVS; power; static drop at the chip's feed points;
the die-area goal; the planted faults; and `frozen` against release 1.1's
layout. The project's own checks of clock slew, skew, the clock-net rule,
scan shift, the hold latches' clocks, reset to known outputs, grid current
density and the absence of TopMetal2 pass on the same layout.

Open or not checked:

- `signoff/pending` is empty.
- The change does not save run time on this block: most of both the change
  and the whole flow is detailed routing over the whole block (run 026).
- The change's netlist is synthesized under a constraint mode of its own
  (6 ns less into the counters), because the change can only size and
  buffer on the fixed layout; the whole-flow netlist of the same RTL is
  synthesized under the functional mode.
- The bench's runs take 221 s against the 40 s that `design.json` gives
  them; sign-off notes it. Release 1.1 was already at 176 s
  (`doc/verification.rst`).
- Counter writes are placed at the edges of `RX_DROPS`, `SLIP_DELETE`,
  `OVERRUN` and `SHORT` events by no bench case; those counters are written
  only away from their own events (`doc/verification.rst`).
- `A_BIST_EN` has no timing arc in the macros' Liberty and its path is
  untimed, as in release 1.0.
- An equivalence proof from the release 1.0 RTL to a later netlist fails at
  the macro pins, which the checker compares per cycle while the hold
  latches move each change into the low phase.
- Sign-off's rtl check rests some compare points on random cycles rather
  than a proof (17 of 29,991 in release 1.1).
- The mux selects of the drain and the expander and the synchronous reset
  were not given duplicated driving registers (`doc/release.rst`).
- DRC ran without the density rules; metal fill is left to the chip.
- The flow times with Liberty graded from the kit's cell library revision
  0.1.4, sign-off with the platform's 0.1.3.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, so the doubled clock spacing rests on the project's clock-net
  check.
- The model check's known-differences list is now empty (the
  `tdm_pl_e1[1]` entry, which the released layouts did not need, was
  removed); the static drop's rise in release 1.1 is traced to the hold
  latches beside the macro pins (run 025).

RTL: frozen at commit 3370714 for release 1.0; release 1.1 changed it in
772dbb2 and 4d32475; release 1.2 in dc70cf3 and eb43793 (counter writes
and `ID`).

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs
`make ci`: the testbench with coverage and mutants under the sign-off
command, synthesis and placement, the floorplan check and its selftest,
the check of the committed feed points against the layout's straps and its
selftest, the hold-class report's selftest, the flow's and the own checks'
selftests, the early sign-off run
on the placed design and the equivalence proof of the placed netlist. It
ends with a `ci: N passed, N failed` line.

`make signoff` builds every result from a clean checkout to GDS (for
release 1.2 the start layout of release 1.1 and the change on it), then runs
the sign-off command (which also plants the project's faults), the
project's own checks (`make checks`) and writes and checks the hand-over
set (`make handover`). A sign-off run started by hand, such as
`signoff run signoff/cording_scc.toml --release`, must name its own output
folder (absolute) in `SCC_SIGNOFF_RUN`, as `make signoff` does, since the
planted grid fault fetches its currents from there; without it the fault
check fails on its clean copy. `make hold-report` gives the worst hold by endpoint
class on sign-off's parasitics, `make cell-origins` the breakdown of the
placed cells by origin, and `make model` runs the protocol models of the sequence
window and the jitter slots, outside CI. On a change layout it counts the start's
cells by their origin in the start's own flow, less those that the change
removed, and the change's own cells by class (copied cones, new registers and
ties, repair by change stage, antenna diodes, spares). A start cell that is
gone without being in the change's list of removed cells fails it.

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
- `doc/release.rst`: releases 1.2, 1.1 and 1.0, their contents, limitations and open items
- `doc/design_review.rst`: review findings and the runs that show them
- `runs/`: the run table and a record of each run that decided something
