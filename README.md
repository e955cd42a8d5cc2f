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

The routed block of run 013, 3.84 by 2.26 mm: the interval buffer along the
north edge, the jitter buffer along the south edge, the two index tables at
the centre and the logic bands between the rows.

**Status: not signed off.** On the layout of run 013, which `make signoff`
builds from this checkout, the whole sign-off run (`--out
build/signoff/cording_scc`, 71 minutes) passed every item of every check,
DRC with the kit's main and extra rules and LVS included. Its verdict was
still FAIL, only because the pending list that it read named checks that
then passed; that list now holds one row. No run has yet printed SIGNOFF
PASS, and the project's check of the grade's clock-net rule fails (see
below).

## Targets and results

Figures of sign-off run r3 (`signoff run signoff/cording_scc.toml -j 8
--only ... --record --out build/signoff/r3`, every check but `drc`) on the
layout of run 013 (flow commit ffe20ed, RTL and netlist of commit 3370714),
and of the project's own checks on the same layout with r3's parasitics and
currents, unless another run is named. Run records are in `runs/`, the
sign-off excerpts in `runs/012-signoff.rst` and `runs/013-signoff.rst`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, slow, `func` (5% OCV and 6% aging) | slack >= 0 | +0.935 ns | r3 slack |
| Setup, slow, `func_unaged` | slack >= 0 | +1.542 ns | r3 slack |
| Hold, slow and fast, all four modes | slack >= 0 | +0.076 ns (fast, `func`) | r3 slack |
| Scan shift at 20 MHz, `shift` and `shift_unaged` | slack >= 0 | +22.3 ns setup | r3 slack |
| Drain, interval end to last packet word, 63 E1 fully active | 3,440 cycles | 2,849 cycles | r3 bench, `workload` |
| Playout, request to data | 5 cycles | 5 cycles | r3 bench, `workload` |
| Core skew, `clk`, macros included | 0.6 ns | 0.491 ns (slow) | own check |
| Slew at every clock-tree pin, every corner and mode | 0.4 ns | 0.230 ns | own check |
| Slew at register clock pins, typical | 150 ps | 101 ps | r3 clocks |
| Clock nets above the leaves on Metal4/Metal5, 0.4 um wide | no wire off the rule | 306 pieces off the rule on 470 nets | own check |
| Static IR drop per rail | 2% | 0.038% | r3 ir (fed over the TopMetal1 pins) |
| Grid current density | LEF DC limit | 0.090 of the limit | own check on r3's currents |
| Scan chains balanced | within 5% | 1,233 to 1,234 flip-flops | own check |
| LVS, antennas, router | clean, 0, 0 | clean, 0, 0 | r3 lvs, antenna, routing |
| DRC, kit's main and extra rules | no marker | 0 markers | whole run of run 013 |
| Standard cells | about 32,000 planned | 38,734 synthesized, 59,014 placed | r3 size and placement |
| Coverage, lines and branches | 90% | 98.7% and 97.5% | r3 coverage |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | r3 mutants |

The cell count is above the plan's estimate: the design review expected
over 33,000 at 128 groups, the block is built at 64 (run 005), and hold
repair at the SRAM inputs added about 5,900 buffers (run 013).

## What is closed and what is open

Closed on the layout of run 013 (r3): setup and hold in all four modes at
the slow, typical and fast corners, clocks, electrical limits, constraints
and exceptions, equivalence with the synthesized netlist and with the RTL,
gate-level simulation, crossings, placement, macros, the power grid,
antennas, routing, DRC, LVS, power, static drop and the record of the
main figures. The project's own checks of clock slew, skew, scan shift, reset to
known outputs, grid current density and the absence of TopMetal2 pass on
the same layout.

Open, each listed with its figure in `signoff/pending` where it fails:

- the clock-net rule: 306 pieces of clock wire on 470 nets above the leaves
  are off Metal4/Metal5 or narrower than 0.4 um, mostly short nets between
  neighbouring tree buffers that the router wires on Metal2 and Metal3
  (runs 010 and 013 record the attempts);
- one whole sign-off run that ends in SIGNOFF PASS, with the pending list
  as it stands now.

Static drop is judged by sign-off with each rail fed over its TopMetal1 pin
shapes. With feeds at a 150 um TopMetal2 pitch, the flow's own analysis at
placement gave 0.55% on VDD and 0.47% on VSS (run 007).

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
