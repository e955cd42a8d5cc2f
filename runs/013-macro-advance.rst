Macro clock advance within the skew budget
==========================================

Run 012 left 26 ps of the 0.6 ns skew budget. The macro taps aimed at
0.3 ns ahead of the registers' mean on placement estimates, but the tree's
levels lie about 0.18 ns apart and the tap nets run on the wide Metal4 and
Metal5 wires, so the routed macros ran up to 0.42 ns ahead. At flow commit
ffe20ed the tap climbs to the level nearest a 0.25 ns advance, and a macro
that lands more than 0.05 ns too early gets up to three buffer stages behind
its tap (five of the ten took one). The netlist of run 012 was taken from
the placement to GDS in a separate folder (``make final OUT=build/flow_013``)
and sign-off read it with ``--only slack,electrical,clocks``.

.. code-block:: text

   FAIL  electrical   37 of 38 items passed, 252 s
           fail pending/*: nothing fails under the pending row cording_scc:electrical: remove the row
   FAIL  slack        60 of 61 items passed, 253 s
           fail pending/*: nothing fails under the pending row cording_scc:slack: remove the row
   FAIL  clocks       32 of 33 items passed, 528 s
           fail pending/*: nothing fails under the pending row cording_scc:clocks: remove the row
   figures: period_ns=11.625 setup_slack_ns=0.93522 hold_slack_ns=0.075707

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - ``clk`` skew at slow, the project's check on sign-off's parasitics (ns)
     - 0.574
     - 0.483
   * - Worst clock-tree slew (ns)
     - 0.238
     - 0.226
   * - Setup slack, slow, sign-off (ns)
     - 0.967
     - 0.935
   * - Hold slack, fast, sign-off (ns)
     - 0.004
     - 0.076
   * - Hold buffers
     - 5,267
     - 5,903
   * - Standard cells, fill not counted
     - 57,621
     - 59,014
   * - Cell area (um2)
     - 1,075,865
     - 1,089,360
   * - Global-route overflow over the adjusted capacity
     - 21 tracks on 21 edges
     - 65 tracks on 59 edges
   * - Router violations
     - 0
     - 0
   * - Clock-rule misses, nets above the leaves
     - 326 on 465
     - 306 on 470

The worst setup path is still the 2048x64 read, ``u_jtb_q0.u_sram`` to
``u_jtb_q0.rdata[1]``; the worst hold path at fast is the BIST write data
of ``u_idx_far`` into its macro, and at slow the mask of ``u_idx_near``.
Sign-off's clock figures were a latency of 2.515 ns, a skew of 0.331 ns, a
port skew of 0.143 ns and a clock-pin slew of 101 ps at typical.

The flow's finish left one hold end at fast 8 ps short on its own
extraction, and the ECO round mended it: it added 479 hold buffers, since
it repairs every end under 0.05 ns once one misses, routed 1,067 nets again
and left the router and antenna checks clean. It also counted one fanout
miss, an antenna diode that the router had put on the net of the
``u_idx_far`` tap, which sign-off does not count.

Full sign-off
-------------

The layout was then rebuilt in ``build/flow`` by ``make final``, identical
to the DEF above, and read by the whole sign-off (``signoff run
signoff/cording_scc.toml --out build/signoff/cording_scc``, 71 minutes):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4263 s
           fail pending/*: nothing fails under the pending row cording_scc:drc: remove the row
           note: density was not checked
   FAIL  record       16 of 17 items passed, 0 s
           fail pending/*: nothing fails under the pending row cording_scc:record: remove the row
   figures: bench_drain_cycles=2849 bench_playout_cycles=5 synth_cells=38734 die_area_um2=8.5606e+06 core_area_um2=8.4293e+06 cell_area_um2=1.0894e+06 wire_length_um=6.012e+06 power_mw=27.28 period_ns=11.625 setup_slack_ns=0.93522 hold_slack_ns=0.075707 timed_endpoints=89432 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL cording_scc (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, rebuilt, levels, faults

Every item of every group passed; each group listed as failed fails only on
a pending row under which nothing fails any more. DRC found no violation
(macros as black boxes, density not checked), the IR drop was 0.038 %, the
power 27.3 mW and the router violations 0.

``make checks`` then ran the project's own checks on this layout: clock
slew (0.226 ns), clock tree (0.483 ns of skew), scan shift, reset and grid
current density passed, and the clock-net check failed with 306 pieces of
wire off the clock rule on 470 nets (run 010).
