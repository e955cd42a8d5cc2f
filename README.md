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

The routed block of run 012, 3.84 by 2.26 mm: the interval buffer along the
north edge, the jitter buffer along the south edge, the two index tables at
the centre and the logic bands between the rows.

**Status: not signed off.** Sign-off run r2 passed every item of every
check on the layout of run 012, but its verdict is FAIL, because its pending
list still named checks that then passed and three kinds of structure item
were not yet allowed. Those are mended, and no whole run has been made
since. The clock-net rule of the grade is not met (see below).

## Targets and results

Figures of sign-off run r2 (`signoff run signoff/cording_scc.toml -j 8
--out build/signoff/r2`) on the layout of run 012, which `make final` built
at commit 3370714, unless another run is named. Run records are in `runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow, `func` (5% OCV and 6% aging) | slack >= 0 | +0.967 ns | r2 slack |
| Setup, slow, `func_unaged` | slack >= 0 | +1.572 ns | r2 slack |
| Hold, slow and fast, all four modes | slack >= 0 | +0.004 ns (fast, `func`) | r2 slack |
| Scan shift at 20 MHz, `shift` and `shift_unaged` | slack >= 0 | +22.0 ns setup | r2 slack |
| Drain, interval end to last packet word, 63 E1 fully active | 3,440 cycles | 2,849 cycles | r2 bench, `workload` |
| Playout, request to data | 5 cycles | 5 cycles | r2 bench, `workload` |
| Core skew, `clk`, macros included | 0.6 ns | 0.574 ns (slow) | own check on r2's parasitics |
| Slew at every clock-tree pin, every corner and mode | 0.4 ns | 0.235 ns | own check on r2's parasitics |
| Slew at register clock pins, typical | 150 ps | 103 ps | r2 clocks |
| Clock nets above the leaves on Metal4/Metal5, 0.4 um wide | no wire off the rule | 326 pieces off the rule on 465 nets | own check on run 012 |
| Static IR drop per rail | 2% | 0.038% | r2 ir (fed over the TopMetal1 pins) |
| Grid current density | LEF DC limit | 0.093 of the limit | own check on r2's currents |
| Scan chains balanced | within 5% | 1,233 to 1,234 flip-flops | own check on run 012 |
| DRC, LVS, antennas, router | no marker | 0, clean, 0, 0 | r2 drc (main and extra rules), lvs, antenna, routing |
| Standard cells | about 32,000 planned | 38,734 synthesized, 57,621 placed | r2 size, run 012 |
| Coverage, lines and branches | 90% | 98.7% and 97.5% | r2 coverage |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | r2 mutants |

The cell count is above the plan's estimate: the design review expected
over 33,000 at 128 groups, the block is built at 64 (run 005), and hold
repair at the SRAM inputs added about 5,300 buffers (run 012).

## What is closed and what is open

Closed on the layout of run 012 (r2): setup and hold in all four modes at
the slow, typical and fast corners, clocks, electrical limits, constraints
and exceptions, equivalence with the synthesized netlist and with the RTL,
gate-level simulation, crossings, placement, macros, the power grid,
antennas, routing, DRC with the kit's main and extra rules, LVS, power and
static drop. The project's own checks of clock slew, skew, scan shift,
reset to known outputs, grid current density and the absence of TopMetal2
pass on the same layout.

Open, each listed with its figure in `signoff/pending`:

- the clock-net rule: 326 pieces of clock wire on 465 nets above the leaves
  are off Metal4/Metal5 or narrower than 0.4 um, mostly short nets between
  neighbouring tree buffers that the router wires on Metal2 and Metal3
  (runs 010 and 013 record the attempts);
- the record of the main figures (`runs/signoff.csv`), written by a run
  with `--record` that left DRC out.

Since run 012 the flow gives the macros a smaller clock advance (run 013,
flow commit ffe20ed): skew 0.483 ns and hold +0.076 ns at fast in a sign-off
run of slack, electrical limits and clocks only. `make signoff` now builds
that layout, and no whole sign-off run has read it yet.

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
the sign-off command and the project's own checks (`make checks`). `make
model` runs the protocol models of the sequence window and the jitter
slots, outside CI.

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
