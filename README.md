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

The routed block of run 014, 3.81 by 2.25 mm: the interval buffer along the
north edge, the jitter buffer along the south edge, the two index tables at
the centre and the logic bands between the rows.

**Status: signed off.** `make signoff` on a clean checkout of commit
dd89f7d (run r5, 75 minutes) built the block from the RTL to GDS, printed
`SIGNOFF PASS cording_scc: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults`, passed every one of the project's own checks and wrote the
hand-over set. An earlier clean checkout of ec8dbb7 (run r4) gave the same
verdict on the same layout, that of run 014. Later commits change documents
and run records only. `lock` was not applicable in the clean
checkout, which has no reference to compare the limits with; `signoff lock`
passes in the working folder, whose limits file has not changed since.

## Targets and results

Figures of sign-off run r5 and of the project's own checks in the same
`make signoff` (layout of run 014, flow commit bab8b4e, RTL frozen at
commit 3370714), unless another run is named; r4 gave the same figures.
Run records are in `runs/`, the sign-off excerpts in
`runs/014-clock-wires.rst`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow, `func` (5% OCV and 6% aging) | slack >= 0 | +0.942 ns | r5 slack |
| Setup, slow, `func_unaged` | slack >= 0 | +1.548 ns | r5 slack |
| Hold, slow, typical and fast, all four modes | slack >= 0 | +0.072 ns (fast, `func`) | r5 slack |
| Scan shift at 20 MHz, `shift` and `shift_unaged` | slack >= 0 | +22.2 ns setup | r5 slack |
| Drain, interval end to last packet word, 63 E1 fully active | 3,440 cycles | 2,849 cycles | r5 bench, `workload` |
| Playout, request to data | 5 cycles | 5 cycles | r5 bench, `workload` |
| Core skew, `clk`, macros included | 0.6 ns | 0.479 ns (slow) | own check |
| Slew at every clock-tree pin, every corner and mode | 0.4 ns | 0.239 ns | own check |
| Slew at register clock pins, typical | 150 ps | 103 ps | r5 clocks |
| Clock nets above the leaves on Metal4/Metal5, 0.4 um wide, 0.42 um apart | no wire off the rule | none off the rule on 470 nets, no gap under 0.42 um | own check |
| Static IR drop per rail | 2% | 0.038% | r5 ir (fed over the TopMetal1 pins) |
| Grid current density | LEF DC limit | 0.091 of the limit | own check on r5's currents |
| Scan chains balanced | within 5% | 1,233 to 1,234 flip-flops | own check |
| LVS, antennas, router | clean, 0, 0 | clean, 0, 0 | r5 lvs, antenna, routing |
| DRC, kit's main and extra rules | no marker | 0 markers | r5 drc |
| Standard cells | about 32,000 planned | 38,734 synthesized (35,950 without buffers and ties), 58,642 placed | r5 size and placement |
| Coverage, lines and branches | 90% | 98.7% and 97.5% | r5 coverage |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | r5 mutants |
| Power, workload at typical | (reported) | 27.3 mW | r5 power |

The cell count is above the plan's estimate: the design review expected
over 33,000 at 128 groups, the block is built at 64 (run 005), and hold
repair at the SRAM inputs added about 5,900 buffers (run 013).

## What is closed and what is open

Closed on the layout of run 014 (r4 and r5): setup and hold in all four modes at
the slow, typical and fast corners, clocks, electrical limits, constraints
and exceptions, equivalence with the synthesized netlist and with the RTL,
gate-level simulation, crossings, placement, macros, the power grid,
antennas, routing, DRC, LVS, power, static drop and the record of the main
figures. The project's own checks of clock slew, skew, the clock-net rule,
scan shift, reset to known outputs, grid current density and the absence of
TopMetal2 pass on the same layout. `make signoff` also writes the hand-over
set (`build/handover`, listed in `doc/integration.rst`).

Open or not checked:

- The locked limits now say how sign-off reads `cells` (the synthesized
  netlist within 1.5 times the setting) and add a die-area goal of at most
  8,561,000 um2; `signoff/pending` is empty. The outline is fixed at
  3812.64 x 2245.32 um (8,560,597 um2); no sign-off run has yet judged the
  goal.
- DRC ran without the density rules, which the sign-off configuration does
  not ask for. Metal fill is left to the chip.
- Static drop is judged by sign-off with each rail fed over its TopMetal1
  pin shapes (0.038%). Fed only at the crossings with TopMetal2 straps every
  150 um for each rail (750 points on VDD, 700 on VSS, in a scratch copy
  of the configuration, `--only ir` on run 014's layout) it was 0.039% on
  VDD and 0.033% on VSS; that configuration is not committed. The flow's own
  estimate at placement was 0.55%, with an activity of 0.1 and the clock
  gates still driving their whole nets (run 007).
- Hold at the fast corner is 72 ps, on sign-off's extraction.
- Sign-off's rtl check rests 11 of 32,723 compare points on 20,000 random
  cycles rather than a proof. One mutant survives (`u_jtb_q0.bist_mem_read`
  stuck at 1), which the ports cannot show with the kit's macro model. The
  limits of the testbench are listed in `doc/verification.rst`.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, so the doubled clock spacing rests on the project's clock-net
  check and the router's own check.

RTL freeze: the RTL was frozen at commit 3370714. A later change needs a
reason from a report, a review or a failing test.

## Building and testing

The test command is `bash .ci/run`. It installs what it needs and runs
`make ci`: the testbench with coverage and mutants under the sign-off
command, synthesis and placement, the floorplan check and its selftest, the
flow's and the own checks' selftests, the early sign-off run on the placed
design and the equivalence proof of the placed netlist. It ends with a
`ci: N passed, N failed` line.

`make signoff` builds every result from a clean checkout to GDS, then runs
the sign-off command, the project's own checks (`make checks`) and writes
the hand-over set (`make handover`). `make model` runs the protocol models
of the sequence window and the jitter slots, outside CI.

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
- `doc/own_checks.rst`: the project's own sign-off scripts
- `doc/design_review.rst`: review findings and the runs that show them
- `runs/`: the run table and a record of each run that decided something
