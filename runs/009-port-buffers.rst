Port buffers, slew margin and the ECO round
===========================================

Run 008 left two electrical faults at sign-off: 90 ports that reach logic
without a buffer, and four pins just over the 1 ns slew limit on long
nets of repair buffers. The flow at commit a7f6b61 buffers every switching
port before the tree is built (377 inputs and 250 outputs; ``scan_en``, held
by case analysis in the modes, keeps the tree that placement built), keeps
10% of each slew limit in hand in the repairs after the tree and after
global route, and changes the ECO round so that it repairs setup and hold
only where they miss. An earlier form of that round padded every hold end
under 0.05 ns and added 488 buffers for two slew misses.

Sign-off's parasitics are about 11% above the flow's nominal extraction at
the slow corner, so the margin on estimates alone did not reach all nets.

.. list-table::
   :header-rows: 1

   * - Layout
     - Ports without buffer
     - Pins over 1 ns slew (worst)
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
   * - Run 008
     - 90
     - 4 (1.055 ns)
     - 1.125
     - 0.046
   * - Ports buffered, 10% slew margin, earlier ECO round
     - 0
     - 4 (1.019 ns)
     - 1.116
     - 0.058
   * - ECO round on the flow's own extraction
     - 0
     - 2 (1.015 ns)
     - 1.116
     - 0.038

The ECO round was then run on the parasitics of that last sign-off
(``make final SIGNOFF_OUT=build/signoff_timing3``), which are newer than
the layout they were extracted from:

.. code-block:: text

   eco: parasitics from sign-off
   timing eco: setup slow 1.098 (tns 0.000), hold slow 0.205, hold fast 0.004 (tns 0.000)
   eco: 0 setup, 0 hold, 2 slew, 0 load and 0 fanout misses, 0 pins named
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   eco: 0 cells removed, 2 nets routed again
   gds: 586807 vias in the DEF routes, 586807 via instances in the GDS

Timed again on the same parasitics, the resized driver leaves no pin over
the limit. A named-pin round was also run on a copy of a routed layout,
with ``eco_buffer_pins`` set to put an ``sg13g2_dlygate4sd1_1`` before one
register's D pin: two nets were routed again, the router and antenna checks
stayed clean, and the DEF changed. The same round with nothing to repair
writes nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - Standard cells, fill not counted
     - 57,082
     - 57,055
   * - Cell area (um2)
     - 1,068,398
     - 1,066,216
   * - Utilization, cells and macros over the core
     - 52.1 %
     - 52.1 %
   * - Hold buffers
     - 5,196
     - 4,758
   * - Global-route overflow over the adjusted capacity
     - 51 tracks on 48 edges
     - 47 tracks on 42 edges
   * - Router violations
     - 0
     - 0
   * - Signal wire (mm) and vias
     - 6,014 and 487,599
     - 6,023 and 489,891

Full sign-off
-------------

The whole sign-off (``signoff run signoff/cording_scc.toml --out
build/signoff/cording_scc``, 71 minutes) read this layout:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 902 s
           fail pending/*: nothing fails under the pending row cording_scc:routing: remove the row
   FAIL  lvs          12 of 13 items passed, 1327 s
           fail pending/*: nothing fails under the pending row cording_scc:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 4217 s
           fail pending/*: nothing fails under the pending row cording_scc:drc: remove the row
           note: density was not checked
   figures: bench_drain_cycles=2849 bench_playout_cycles=5 synth_cells=38595 die_area_um2=8.5584e+06 core_area_um2=8.4272e+06 cell_area_um2=1.0662e+06 wire_length_um=6.0228e+06 power_mw=27.219 period_ns=11.625 setup_slack_ns=1.1157 hold_slack_ns=0.038065 timed_endpoints=89424 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL cording_scc (not signed off): 7 passed; failed: equiv, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions; open: gatesim, rtl, structure, record; not applicable: frozen, rebuilt, levels, faults

Every group listed as failed fails only on its pending row, which must now
be removed: routing, antennas, DRC (with the macros as black boxes and
density left out), LVS, the grid, IR drop (0.04 %), power (27.2 mW),
slack, clocks and the electrical limits all passed. Sign-off's clock
figures were a skew of 0.333 ns, a port skew of 0.106 ns, a latency of
2.289 ns and a clock-pin slew of 104 ps at typical. Four items stay open,
none of them the layout's: ``gatesim`` and ``rtl`` fail the outbound
overrun test and 78 registers of ``u_pack``, because the netlist was
synthesized before the RTL change to the overrun close, which did not yet
pass synthesis; ``structure`` wants the lockup latches, the constant
response outputs and the unread address inputs listed as allowed; and
``record`` wants a recorded run.

The project's own checks on this layout: ``check-clock-tree`` passed (0.534 ns
of ``clk`` skew at slow), ``check-clock-slew`` passed (0.243 ns),
``check-scan-shift`` and ``check-reset-x`` passed, ``check-no-topmetal2``
passed, ``check-clock-nets`` failed with 328 pieces of wire off the clock
rule (run 010), and ``check-grid-em`` failed on 63,172 current segments
that lie inside the cells' own supply pins, where it finds no layout shape,
with the worst ratio to the limit 0.055.
