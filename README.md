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

The routed block of release 1.1 (run 023), 3.81 by 2.25 mm: the interval
buffer along the north edge, the jitter buffer along the south edge, the two
index tables at the centre and the logic bands between the rows.

## Releases

| Release | Commit | Sign-off | Placed cells | Record |
|---|---|---|---|---|
| 1.1 | 660b5b3 | r12 (`make signoff`, clean checkout) and r14 (`--release`, second clean checkout): `SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels` | 52,524 | `runs/024-release-1.1.rst` |
| 1.0 | e047c5b | r8 (`make signoff`, clean checkout) and r9 (`--release`): `SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels` | 59,646 | `runs/018-release.rst` |

Both releases have the same outline, pins, port budgets and supply feed
points; 1.1 is a drop-in replacement for 1.0 at the chip, which must now
keep the duty cycle of `clk` between 45% and 55% (`doc/integration.rst`).
Release 1.0 stays buildable from its commit.

**Release 1.1: signed off.** `make signoff` on a clean checkout of commit
660b5b3 (run r12, 86 minutes) built the block from the RTL to GDS and
printed `SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels`. Every one of the project's own checks passed,
and the hand-over set was written with its abstract and model checks
passing. `SCC_SIGNOFF_RUN=<its folder> signoff run
signoff/cording_scc.toml --release` on the same layout, rebuilt from the
same commit in a second clean checkout (run r14, final.def identical),
printed the same line; a first attempt without `SCC_SIGNOFF_RUN` (r13)
failed only its grid fault's clean copy. `lock` is not applicable in a
clean checkout; `signoff lock` in the working folder passes. `bash
.ci/run` on a fresh clone of 6c5255d with an empty home folder ended
`ci: 11 passed, 0 failed`. The main figures were renewed with `--record`
(r11) on the same layout before the release commit. Later commits change
the README, the release document, the integration notes (brought to the
figures of the release layout and r11) and the run records only. The release is described in `doc/release.rst`.

## Targets of release 1.1

Figures of sign-off run r11 and of the own checks on the same layout
(run 023), unless another run is named; r12 and r14 gave the same figures
(their `record` check compares them within 2%, and the own checks of r12
printed the same lines).

| Figure | Release 1.0 (r8) | Target of 1.1 | Release 1.1 | Source |
|---|---|---|---|---|
| Placed standard cells, fill not counted | 59,646 | at most 53,000 | 52,524 | r11 placement, `make cell-origins` (run 023) |
| Cell area | 1,092,960 um2 | lower | 980,299 um2 | r11 placement |
| Power, workload at typical | 27.3 mW | lower | 18.99 mW (11.1 sequential, 5.9 clock) | r11 power |
| Setup, slow, `func` | +0.943 ns | at least +0.80 ns | +0.927 ns | r11 slack |
| Hold, fast, `func` | +0.079 ns | at least +0.05 ns | +0.098 ns | r11 slack |
| Core skew, `clk`, macros included, own check | 0.480 ns | at most 0.6 ns | 0.522 ns | own check |
| Drain, playout | 2,849 / 5 cycles | unchanged | 2,849 / 5 cycles | r11 bench, `workload` |
| Outline, pins, port budgets, feed points | as 1.0 | identical | identical pins, outline, budgets and feed points; abstract pins equal to 1.0's | `doc/integration.rst` |

## All targets

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow, `func` (5% OCV and 6% aging) | slack >= 0 | +0.927 ns | r11 slack |
| Setup, slow, `func_unaged` | slack >= 0 | +1.618 ns | r11 slack |
| Hold, slow, typical and fast, all four modes | slack >= 0 | +0.098 ns (fast, `func`) | r11 slack |
| Scan shift at 20 MHz, `shift` and `shift_unaged` | slack >= 0 | +18.744 ns setup | r11 slack |
| Drain, interval end to last packet word, 63 E1 fully active | 3,440 cycles | 2,849 cycles | r11 bench, `workload` |
| Playout, request to data | 5 cycles | 5 cycles | r11 bench, `workload` |
| Core skew, `clk`, macros included | 0.6 ns | 0.522 ns (slow) | own check |
| Slew at every clock-tree pin, every corner and mode | 0.4 ns | 0.229 ns | own check |
| Slew at register clock pins, typical | 150 ps | 110 ps | r11 clocks |
| Clock nets above the leaves on Metal4/Metal5, 0.4 um wide, 0.42 um apart | no wire off the rule | none off the rule on 781 nets | own check |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2% | 0.049% | r11 ir |
| Grid current density | LEF DC limit | 0.094 of the limit | own check on r11's currents |
| Scan chains balanced | within 5% | 1,076 to 1,077 flip-flops | own check |
| LVS, antennas, router | clean, 0, 0 | clean, 0, 0 | r11 lvs, antenna, routing |
| DRC, kit's main and extra rules | no marker | 0 markers | r11 drc |
| Die area, fixed outline | 8,561,000 um2 | 8,560,597 um2 | r11 goals |
| Coverage, lines and branches | 90% | 98.9% and 97.7% | r11 coverage |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | r11 mutants |
| Planted faults caught by the own checks | all | 6 of 6 | r11 faults |

The cell count of release 1.1 came from hold latches at the SRAM inputs and
one BIST stage for all macros (run 022), 93 clock gates (run 021), shared
tie cells and a built scan-enable tree (run 019), scan chains regrouped by
clock leaf (run 022) and a clock tree with shorter hops (run 023).

## What is closed and what is open

Closed on the layout of run 023 (r11): setup and hold in all four modes at
the slow, typical and fast corners, clocks, electrical limits, constraints
and exceptions, equivalence with the synthesized netlist and with the RTL,
gate-level simulation, crossings, placement, macros, the power grid,
antennas, routing, DRC, LVS, power, static drop at the chip's feed points,
the die-area goal and the planted faults. The project's own checks of
clock slew, skew, the clock-net rule, scan shift, reset to known outputs,
grid current density and the absence of TopMetal2 pass on the same layout.
The hand-over set is complete, its abstract passes the abstract check and
its eight timing models pass the model check.

Open or not checked:

- `signoff/pending` is empty.
- The eight timing models of the release layout pass the model check
  without its known-differences list. On the run 022 layout the model of
  `tdm_pl_e1[1]` gave 20.2 ps more hold slack than flat timing at slow in
  `func_unaged`, over the 20 ps bound, with the cause read as the model
  writer's on a long port wire but not traced further (run 020). Release
  1.2 removes that entry, the list's only one, because the release 1.1
  models are 3.3 to 4.5 ps pessimistic there (the check run again on the
  release 1.1 hand-over set with the list empty) and an entry that the
  layout does not need would hide a later regression at that port. The
  list is now empty, and the check prints how many entries it read. The
  models of `s_axil_bready` and `s_axil_rready` differ from flat timing
  only where both inputs change at one edge (run 020, `doc/integration.rst`).
- `A_BIST_EN` has no timing arc in the macros' Liberty and its path is
  untimed, as in release 1.0. Until release 1.2 no netlist check traced the
  hold latches' clock to `clk`. `make check-latch-clocks` now does, and it
  passes on the release 1.1 netlist (own sign-off checks, section Latch
  clocks).
- An equivalence proof from the release 1.0 RTL to the 1.1 netlist was
  tried and fails at the macro pins, which the checker compares per cycle
  while the latches move each change into the low phase.
- Sign-off's rtl check rests 17 of 29,991 compare points on 20,000 random
  cycles rather than a proof.
- The mux selects of the drain and the expander and the synchronous reset
  were not given duplicated driving registers; the estimated saving is
  small at the kit's fanout limit of 8 (`doc/release.rst`).
- DRC ran without the density rules; metal fill is left to the chip.
- The flow times with Liberty graded from the kit's cell library revision
  0.1.4, sign-off with the platform's 0.1.3.
- The counters wrap modulo 2^32, which no run reaches. The other limits of
  the testbench are listed in `doc/verification.rst`.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, so the doubled clock spacing rests on the project's clock-net
  check.

RTL: frozen at commit 3370714 for release 1.0; release 1.1 changed it in
772dbb2 (hold latches and the BIST stage, from run 015) and 4d32475 (clock
gates, from run 021).

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs
`make ci`: the testbench with coverage and mutants under the sign-off
command, synthesis and placement, the floorplan check and its selftest,
the check of the committed feed points against the layout's straps and its
selftest, the hold-class report's selftest, the flow's and the own checks'
selftests, the early sign-off run
on the placed design and the equivalence proof of the placed netlist. It
ends with a `ci: N passed, N failed` line.

`make signoff` builds every result from a clean checkout to GDS, then runs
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
- `doc/release.rst`: releases 1.1 and 1.0, their contents, limitations and open items
- `doc/design_review.rst`: review findings and the runs that show them
- `runs/`: the run table and a record of each run that decided something
