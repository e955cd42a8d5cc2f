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

The routed block of release 1.3 (run 029, drawn by `flow/picture.tcl`,
the script of `make layout-picture`, from the layout built at 0e868fb,
whose `final.def` r23 and r24 rebuilt byte for byte), 3.81 by 2.25 mm: the interval buffer along the north edge,
the jitter buffer along the south edge, the two index tables at the centre
and the logic bands between the rows. It is release 1.2's layout with 8
nets routed anew on Metal2 and Metal3.

## Releases

| Release | Commit | Sign-off | Placed cells | Record |
|---|---|---|---|---|
| 1.3 | 2efab96 | r23 (`make signoff`, clean checkout) and r24 (`--release`, second clean checkout): `SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels`, with `frozen` 13 of 13 on `base_layers` and no `except`; r20 (`--record`) | 53,974 | `runs/029-release-1.3-metal-change.rst`, `runs/030-release-1.3.rst` |
| 1.2 | d0c10da | r16 (`make signoff`, clean checkout) and r17 (`--release`, second clean checkout): `SIGNOFF PASS cording_scc: 31 passed; not applicable: lock, rebuilt, levels`, with `frozen` judged and passing; r15 (`--record`) | 53,974 | `runs/026-release-1.2-change.rst`, `runs/027-release-1.2.rst` |
| 1.1 | 660b5b3 | r12 (`make signoff`, clean checkout) and r14 (`--release`, second clean checkout): `SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels` | 52,524 | `runs/024-release-1.1.rst` |
| 1.0 | e047c5b | r8 (`make signoff`, clean checkout) and r9 (`--release`): `SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels` | 59,646 | `runs/018-release.rst` |

Each release builds from its commit with `make signoff` on a clean
checkout:

| Release | Checkout | What `make signoff` builds |
|---|---|---|
| 1.0 | e047c5b | the whole flow |
| 1.1 | 660b5b3 | the whole flow |
| 1.2 | d0c10da | release 1.1 from 660b5b3 in `build/start` (DEF md5 5094451f...), then the functional change on it |
| 1.3 | 2efab96 | release 1.1 from 660b5b3 in `build/start11`, release 1.2 from d0c10da on it in `build/start` (DEF md5 ef742ca3...), then the metal-only change |

All four have the same outline, pins, port budgets and supply feed points.

**Release 1.3** leaves out of `RX_DROPS` the inbound packets refused
because `CTRL.rx_enable` is clear at the header's sampling edge, and sets
`ID` to 0x5CC0_0103 (interface document, sections Checks and Registers).
It is a metal-only change on release 1.2's signed-off layout, made by
scripted make stages: two spare multiplexers of release 1.2's clusters
are wired in, 8 nets are routed again on Metal2 and Metal3 with every other
wire held, and no cell is added, removed, moved or resized. Four masks
change: Via1, Metal2, Via2 and Metal3 (run 029). Run r20, `signoff run
--record` on the layout in the working folder, printed `SIGNOFF PASS
cording_scc: 31 passed; not applicable: rebuilt, levels, record`, with
`frozen` 13 of 13 against release 1.2's layout and no `except`, and every
own check passed on it. **Release 1.3: signed off.** `make signoff` on a fresh clean checkout of
2efab96 (run r23, 00:46 to 02:57) built release 1.1's layout from
660b5b3, release 1.2's from d0c10da and the metal change on it, and
printed `SIGNOFF PASS cording_scc: 31 passed; not applicable: lock,
rebuilt, levels`; every own check passed (`checks: all passed`) and
`make handover` wrote the hand-over set of 57 files from the clean commit, with its abstract, abstract-pins and model checks passing. `SCC_SIGNOFF_RUN=<its folder> signoff run
signoff/cording_scc.toml --release` on a second clean checkout of 2efab96
(run r24) printed the same line, with `record` 16 of 16. All layouts have
the same `final.def` (md5 16d6dd6e). `lock` is not applicable in a clean
checkout; `signoff lock` in the working folder passes. `bash .ci/run` on a
fresh clone of 2efab96 with no home folder and a bare environment ended
`ci: 12 passed, 0 failed`. Commits after 2efab96 change documents and run
records only. The release is described in `doc/release.rst`.

**Release 1.2** makes the eight event counters writable under `wstrb`
(interface document, section Counter writes) and sets `ID` to 0x5CC0_0102.
It is a functional change on release 1.1's layout; r15 (`--record`), r16
(`make signoff`, clean checkout) and r17 (`--release`) printed `SIGNOFF
PASS` with `frozen` judged against release 1.1 (runs 026 and 027,
`doc/release.rst`).

## Targets of release 1.3

Figures of sign-off run r20 (`signoff run --record` on the release 1.3
layout in the working folder), of r19 (`frozen`) and of the flow's own
reports, as named.

| Figure | Release 1.2 (r15) | Target of 1.3 | Release 1.3 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, `frozen` 7 of 7 | SIGNOFF PASS with `frozen` judged on `base_layers` and passing, no `except` | `frozen` 13 of 13 (ports, pins, pin order, outline, placement, `base_layers`, clock tree, layers Via3 to TopMetal1), no `except`; SIGNOFF PASS in r20, r23 and r24 | r19, r20, r23, r24 |
| Cells added, removed, moved, resized | 2,308 / 858 / 0 / 0 | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | r19 frozen |
| Changed masks | - | metal and via layers only, listed | Via1, Metal2, Via2, Metal3 | `make masks` (run 029) |
| Setup, slow, `func` | +0.925 ns | at least +0.80 ns | +0.925 ns | r20 slack |
| Hold, fast, `func` | +0.098 ns | at least +0.05 ns | +0.098 ns | r20 slack |
| Shift modes, `scan_en` timed | +18.680 ns | slack >= 0 | +18.680 ns setup, +0.098 ns hold | r20 slack |
| Core skew, own check | 0.524 ns | at most 0.6 ns | 0.524 ns | own check on r20 |
| Drain, playout | 2,849 / 5 cycles | unchanged | 2,849 / 5 cycles | r20 bench, `workload` |
| Placed cells | 53,974 | 53,974 | 53,974 (547 spares unused, 2 in use) | `make cell-origins` |
| Bench runs, all together | 216 s | under 40 s | 220 s, not met (pending) | r20 bench; verification document |
| New logic, setup slow / hold fast (`func`) | - | - | drop gate +2.606 / +0.176 ns, `ID` gate +14.317 / +1.396 ns | `make new-logic-paths` on r20's parasitics (run 029) |

## All targets

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow, `func` (5% OCV and 6% aging) | slack >= 0 | +0.925 ns | r20 slack |
| Setup, slow, `func_unaged` | slack >= 0 | +1.616 ns | r20 slack |
| Hold, slow, typical and fast, all four modes | slack >= 0 | +0.098 ns (fast, `func` and `shift`) | r20 slack |
| Scan shift at 20 MHz, `shift` and `shift_unaged`, `scan_en` timed | slack >= 0 | +18.680 ns setup | r20 slack |
| Drain, interval end to last packet word, 63 E1 fully active | 3,440 cycles | 2,849 cycles | r20 bench, `workload` |
| Playout, request to data | 5 cycles | 5 cycles | r20 bench, `workload` |
| Core skew, `clk`, macros included | 0.6 ns | 0.524 ns (slow) | own check on r20 |
| Bench runs, all together | 40 s | 220 s, not met | r20 bench (pending list) |
| LVS, antennas, router | clean, 0, 0 | clean, 0, 0 | r20 lvs, antenna, routing |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2% | 0.049% | r20 ir |
| Die area, fixed outline | 8,561,000 um2 | 8,560,597 um2 | r20 goals |
| Slew at every clock-tree pin, every corner and mode | 0.4 ns | 0.229 ns | own check on r20 |
| Clock nets above the leaves on Metal4/Metal5, 0.4 um wide, 0.42 um apart | no wire off the rule | none off the rule on 781 nets | own check |
| Hold latches' gate from `clk` through buffers and inverters only | every latch | 1,051 of 1,051, and 8 of 8 lockup latches | own check |
| Grid current density | LEF DC limit | 0.097 of the limit | own check on r20's currents |
| Scan chains balanced | within 5% | 1,076 to 1,080 flip-flops | own check |
| DRC, kit's main and extra rules | no marker | 0 markers | r20 drc |
| Coverage, lines and branches | 90% | 98.9% and 97.7% | r20 coverage |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r20 mutants |
| Planted faults caught by the own checks | all | 7 of 7 | r20 faults |
| Power at the workload, typical | none | 19.05 mW | r20 power |

## What is closed and what is open

Closed on the release 1.3 layout (r20, `signoff run --record` in the
working folder: `SIGNOFF PASS cording_scc: 31 passed; not applicable:
rebuilt, levels, record`): setup and hold in all four modes
at the slow, typical and fast corners, with `scan_en` timed in the shift
modes; clocks, electrical limits, constraints and exceptions; equivalence
with the synthesized netlist and with the RTL; gate-level simulation;
crossings; placement; macros; the power grid; antennas; routing; LVS;
static drop; power; DRC; the bench, coverage and mutants; the planted
faults; and `frozen` against release 1.2's layout with no exception. The
project's own checks pass on r20's parasitics. Run 030 gives the release
runs on clean checkouts.

Open or not checked:

- The bench's runs take 220 s against the 40 s that `design.json` gives
  them (r20; 216 s in release 1.2). The cause is sign-off's per-bit event
  model of the 1,051 hold latch cells; the one view that met the limit
  (20.5 s) is refused by sign-off's design check, and `signoff/pending`
  holds the item (verification document, Bench run time).
- Sign-off's `frozen` table names in `layers` the layers that must stay
  unchanged, so it lists Via3 to TopMetal1; the layers where the change
  routes (Metal1 to Metal3, Via1, Via2) are judged by `base_layers`, the
  project's DEF check of the change and the mask list.
- The metal patch (`flow/metal_patch.tsv`) is written by hand against the
  release 1.2 layout netlist; the equivalence proof of the final netlist
  against the RTL and sign-off's `equiv` and `rtl` checks judge it.
- `scan_in[2]` has no antenna diode and its abstract figure is 194.8
  against 200 (run 028): the chip must put a diode or jumper beside that
  pin, as for releases 1.1 and 1.2.
- The unit benches in `tests/unit` still expect `ID` 0x5CC0_0100 and are
  in no make target.
- The bench never saw the design take the "later header" outcome inside
  the `rx_enable` window, nor an undecided `SLIP_DELETE` (verification
  document, Not shown by the bench).
- `A_BIST_EN` has no timing arc in the macros' Liberty and its path is
  untimed, as in release 1.0.
- Sign-off's rtl check rests some compare points on random cycles rather
  than a proof (15 of 30,015 in r20).
- The mux selects of the drain and the expander and the synchronous reset
  were not given duplicated driving registers (`doc/release.rst`).
- DRC runs without the density rules; metal fill is left to the chip.
- The flow times with Liberty graded from the kit's cell library revision
  0.1.4, sign-off with the platform's 0.1.3.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, so the doubled clock spacing rests on the project's clock-net
  check.
- Release 1.2's refactor of the change's stages (f2a5d05) had no full
  sign-off run of its own. Release 1.3 keeps of it the shared procedures
  that the metal stages use (the fill and check procedure, the routed-stage
  reader, the plan's cone walk), which the release 1.3 runs sign off; the
  functional-change stages themselves left the tree, and release 1.2 is
  built from d0c10da, which predates the refactor.

RTL: frozen at commit 3370714 for release 1.0; release 1.1 changed it in
772dbb2 and 4d32475; release 1.2 in dc70cf3 and eb43793 (counter writes
and `ID`); release 1.3 in e8d318c (`RX_DROPS` and `ID`).

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs
`make ci`: the testbench with coverage and mutants under the sign-off
command, synthesis and placement, the floorplan check and its selftest,
the check of the committed feed points against the layout's straps and its
selftest, the hold-class report's selftest, the flow's and the own checks'
selftests, the metal change's two checks on small layouts
(`make metal-selftest`), the early sign-off run on the placed design and
the equivalence proof of the placed netlist. It ends with a
`ci: N passed, N failed` line.

`make signoff` builds every result from a clean checkout to GDS, then runs
the sign-off command (which also plants the project's faults), the
project's own checks (`make checks`) and writes and checks the hand-over
set (`make handover`). For release 1.3 the build is: release 1.1's layout
from 660b5b3 in `build/start11`, release 1.2's from d0c10da on it in
`build/start` (`make start`, each checked by its DEF md5), the plan of the
sinks that differ (`make metal-plan`), the metal change (`make metal`) and
the GDS with the list of changed masks (`make masks`). A sign-off run
started by hand, such as `signoff run signoff/cording_scc.toml --release`,
must name its own output folder (absolute) in `SCC_SIGNOFF_RUN`, as
`make signoff` does, since the planted grid fault fetches its currents from
there; without it the fault check fails on its clean copy.

Other targets, outside CI: `make hold-report` gives the worst hold by
endpoint class on sign-off's parasitics, `make new-logic-paths` the setup
and hold through each gate that the metal change wired, `make cell-origins`
the breakdown of the placed cells by origin (release 1.1's cells by their
stage in its own flow, release 1.2's change apart, spares in use or not),
and `make model` runs the protocol models of the sequence window and the
jitter slots. `LAYOUT_BUILD=full` runs the whole flow on the current RTL
instead of the metal change.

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
- `doc/release.rst`: releases 1.3, 1.2, 1.1 and 1.0, their contents, limitations and open items
- `doc/design_review.rst`: review findings and the runs that show them
- `runs/`: the run table and a record of each run that decided something
