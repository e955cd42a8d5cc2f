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

The routed block of run 016, 3.81 by 2.25 mm: the interval buffer along the
north edge, the jitter buffer along the south edge, the two index tables at
the centre and the logic bands between the rows.

**Release 1.0: signed off.** `make signoff` on a clean checkout of commit
e047c5b (run r8, 94 minutes) built the block from the RTL to GDS and
printed `SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels`. Every one of the project's own checks passed
and the complete hand-over set was written. `signoff run
signoff/cording_scc.toml --release` on the same layout, rebuilt from the
same commit in a second clean checkout (run r9, final.def identical),
printed `SIGNOFF PASS cording_scc: 30 passed; not applicable: lock, frozen, rebuilt, levels`. `lock` is not applicable in a clean checkout,
which has no reference copy of the locked limits; `signoff lock` in the
working folder passes. `bash .ci/run` on a fresh clone of the same commit
ended `ci: 10 passed, 0 failed`. Later commits change the README, `doc/release.rst`, one worst-point name in `doc/integration.rst` and the run records, and two clean-ups that no sign-off run has judged in full: the finish stage no longer writes the final files or an unread extraction (6cea475; the layout rebuilt from it has the same `final.def` and the own checks pass), and the bench's mid-drain runs share one set-up task with the configuration run (27d4224; bench, coverage, mutants and gate simulation pass with the same figures in `build/signoff_tbdedup`), and CI defaults `FLOW_HOME` as it does `PDK_ROOT` (2687f71). `bash .ci/run` with only `PATH` and an empty `HOME` set passes at 2687f71: `ci: 10 passed, 0 failed`. The release is described in
`doc/release.rst`.

## Targets and results

Figures of sign-off run r8 and of the own checks in the same `make
signoff`, on the layout of run 016 (RTL frozen at commit 3370714), unless
another run is named. Run records are in `runs/`, the release run and
excerpts of its reports in `runs/018-release.rst`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow, `func` (5% OCV and 6% aging) | slack >= 0 | +0.943 ns | r8 slack |
| Setup, slow, `func_unaged` | slack >= 0 | +1.548 ns | r8 slack |
| Hold, slow, typical and fast, all four modes | slack >= 0 | +0.079 ns (fast, `func`) | r8 slack |
| Scan shift at 20 MHz, `shift` and `shift_unaged` | slack >= 0 | +22.190 ns setup | r8 slack |
| Drain, interval end to last packet word, 63 E1 fully active | 3,440 cycles | 2,849 cycles | r8 bench, `workload` |
| Playout, request to data | 5 cycles | 5 cycles | r8 bench, `workload` |
| Core skew, `clk`, macros included | 0.6 ns | 0.480 ns (slow) | own check |
| Slew at every clock-tree pin, every corner and mode | 0.4 ns | 0.239 ns | own check |
| Slew at register clock pins, typical | 150 ps | 103 ps | r8 clocks |
| Clock nets above the leaves on Metal4/Metal5, 0.4 um wide, 0.42 um apart | no wire off the rule | none off the rule on 470 nets, no gap under 0.42 um | own check |
| Static IR drop per rail, fed at the chip's TopMetal2 crossings | 2% | 0.039% | r8 ir |
| Grid current density | LEF DC limit | 0.091 of the limit | own check on r8's currents |
| Scan chains balanced | within 5% | 1,233 to 1,234 flip-flops | own check |
| LVS, antennas, router | clean, 0, 0 | clean, 0, 0 | r8 lvs, antenna, routing |
| DRC, kit's main and extra rules | no marker | 0 markers | r8 drc |
| Die area, fixed outline | 8,561,000 um2 | 8,560,597 um2 | r8 goals |
| Standard cells | about 59,600 as placed (specification) | 38,734 synthesized (35,950 without buffers and ties), 59,646 placed | r8 size and placement, run 015 |
| Coverage, lines and branches | 90% | 98.9% and 97.7% | r8 coverage |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | r8 mutants |
| Planted faults caught by the own checks | all | 6 of 6 | r8 faults |
| Power, workload at typical | (reported) | 27.3 mW | r8 power |

The specification first planned about 32,000 cells, which counted logic
and registers only. The breakdown of the placed cells by origin (run 015)
gives 37,497 synthesized, 13,771 from placement and timing repair, 1,831
from the clock tree and 6,544 hold buffers, most of them at the SRAM data
and mask inputs, and the specification now plans about 59,600.

## What is closed and what is open

Closed on the layout of run 016 (r8 and r9): setup and hold in all four
modes at the slow, typical and fast corners, clocks, electrical limits,
constraints and exceptions, equivalence with the synthesized netlist and
with the RTL, gate-level simulation, crossings, placement, macros, the
power grid, antennas, routing, DRC, LVS, power, static drop at the chip's
feed points, the die-area goal, the planted faults and the record of the
main figures. The project's own checks of clock slew, skew, the clock-net
rule, scan shift, reset to known outputs, grid current density and the
absence of TopMetal2 pass on the same layout, and each catches its planted
fault. The hand-over set is complete, its abstract passes the abstract
check and its eight timing models pass the model check.

Open or not checked:

- `signoff/pending` is empty.
- Hold at the fast corner is +0.079 ns on sign-off's extraction. The flow
  now extracts and reads parasitics by corner as sign-off does (run 016),
  but it times with Liberty graded from the kit's cell library (revision
  0.1.4), where sign-off reads the platform's copy (0.1.3), so its hold
  figure is about 10 ps under sign-off's.
- DRC ran without the density rules, which the sign-off configuration does
  not ask for, and the release run without the kit's extra rules (sign-off
  leaves them out of a release of over 10,000 cells; `make signoff` runs
  them). Metal fill is left to the chip.
- The timing models of `s_axil_bready` and `s_axil_rready` are up to 91 ps
  optimistic on hold against flat timing (cause not found); the chip must
  keep 0.1 ns of margin on them (run 017, `doc/integration.rst`).
- Sign-off's rtl check rests 11 of 32,723 compare points on 20,000 random
  cycles rather than a proof. One mutant survives (`u_jtb_q0.bist_mem_read`
  stuck at 1), which the ports cannot show with the kit's macro model.
- The counters wrap modulo 2^32, which no run reaches (no preset, and a
  wrap needs far more cycles than the bench's time). The other limits of
  the testbench are listed in `doc/verification.rst`.
- The cell count is not reduced: the changes that would remove cells are
  listed with their estimated savings in run 015.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, so the doubled clock spacing rests on the project's clock-net
  check.

RTL freeze: the RTL was frozen at commit 3370714. A later change needs a
reason from a report, a review or a failing test.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs
`make ci`: the testbench with coverage and mutants under the sign-off
command, synthesis and placement, the floorplan check and its selftest,
the check of the committed feed points against the layout's straps and its
selftest, the flow's and the own checks' selftests, the early sign-off run
on the placed design and the equivalence proof of the placed netlist. It
ends with a `ci: N passed, N failed` line.

`make signoff` builds every result from a clean checkout to GDS, then runs
the sign-off command (which also plants the project's faults), the
project's own checks (`make checks`) and writes and checks the hand-over
set (`make handover`). `make hold-report` gives the worst hold by endpoint
class on sign-off's parasitics, `make cell-origins` the breakdown of the
placed cells, and `make model` runs the protocol models of the sequence
window and the jitter slots, outside CI.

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
- `doc/release.rst`: release 1.0, its contents, limitations and open items
- `doc/design_review.rst`: review findings and the runs that show them
- `runs/`: the run table and a record of each run that decided something
