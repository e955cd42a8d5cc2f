Run 025: static drop of releases 1.0 and 1.1
=============================================

Sign-off's worst static drop rose from 0.039 % in release 1.0 to 0.049 % in
release 1.1, while the workload power fell from 27.3 to 18.99 mW. The drop
of this grid depends on the current in the busiest via stack, and therefore
on the hottest few tens of micrometres of one rail. It does not follow the
total power. In 1.1 that spot is a row of hold latches at the pin edge of
``u_idx_near.u_sram``, together with the clock buffers that drive them.
Most of the power saved by the clock gates was saved elsewhere on the die.

No layout was rebuilt and no sign-off run was started for this record. The
maps were read from the sign-off folders (``build/signoff/cording_scc``) of
two existing runs:

.. list-table::
   :header-rows: 1

   * - Release
     - Run
     - Commit
     - ``final.def`` md5
     - Files read
   * - 1.0
     - r8 (``make signoff``)
     - e047c5b
     - fecd4a2a...
     - ``report.json``, ``ir/VDD|VSS.voltage.csv``, ``ir/VDD|VSS.current.csv``,
       ``ir/*.tcl``, ``power/instances.tsv``, ``build/flow/final.def``
   * - 1.1
     - r12 (``make signoff``)
     - 660b5b3
     - 5094451f...
     - the same files

The voltage maps of r6, r7 and r9 are byte for byte those of r8, and the
maps of r11 (``build/signoff_record``) and of r14 are those of r12, so the
findings hold for every sign-off run of both releases. The report lines
are:

.. code-block:: text

   r8   drop/VDD 0.03925 % (at most 2), 0.471 mV at clkbuf_leaf_128_clk (1819.27, 952.282)
   r8   drop/VSS 0.035333 % (at most 2), 0.424 mV at clkbuf_leaf_130_clk (1131.06, 707.165)
   r12  drop/VDD 0.043833 % (at most 2), 0.526 mV at clkbuf_leaf_406_clk (1727.59, 1904.84)
   r12  drop/VSS 0.04925 % (at most 2), 0.591 mV at u_idx_near.g_mask.u_mask_hold.g_bit[33].u_latch (1937.87, 1485.35)

What did not change
-------------------

The two layouts have the same supply grid, since the ``SPECIALNETS``
sections of the two ``final.def`` files are identical. Both runs fed VDD at
the same 750 TopMetal1 points and VSS at the same 700, and they used the
same layer and via resistances. The macros draw 1.789 mW in both runs, no
macro power is set in the sign-off configuration, and the supply pins of
the macros sit within 0.014 mV of the feed in both runs. A change in the
macros' power or in the feed points is therefore not the cause.

How the drop arises
-------------------

Away from the macros, every Metal1 rail is tied to TopMetal1 about every
75.6 um by a stack of Via1 to Via4 arrays of five cuts each and a TopVia1
array of two cuts. At the resistances the runs used (20 ohm for each Via1
to Via4 cut and 4 ohm for each TopVia1 cut), one stack comes to 18 ohm.
Over the roughly 8,000 stacks of each net, the drop at a stack's foot fits
19.2 to 19.8 ohm times the stack's current, plus 0.002 mV. No foot whose
stack carries under 1 uA is more than 0.04 mV from the feed. The TopMetal1
stripes and the feed points thus add little, and the worst pin lies on the
rail next to the busiest stack. In r12 the current in that stack is 30.5
uA, which gives 0.555 mV at its foot. A further 0.036 mV is lost along the
Metal1 rail to the latch, for 0.591 mV in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r8)
     - 1.1 (r12)
   * - Power, workload, typical
     - 27.30 mW
     - 18.99 mW
   * - Flip-flops
     - 18.32 mW (9,871)
     - 7.88 mW (8,610)
   * - Hold latches at the macro inputs
     - none
     - 3.22 mW (1,051)
   * - Clock tree buffers
     - 6.77 mW (1,756)
     - 5.62 mW (1,908)
   * - Clock gates
     - 0.06 mW (47)
     - 0.18 mW (140)
   * - Macros
     - 1.79 mW (10)
     - 1.79 mW (10)
   * - Current up the Metal1 via stacks of one net
     - 21.26 mA
     - 14.34 mA
   * - Mean pin drop, VDD / VSS
     - 0.057 / 0.056 mV
     - 0.038 / 0.037 mV
   * - Busiest stack
     - 24.0 uA, VDD, (1761.6, 952.6)
     - 30.5 uA, VSS, (1951.2, 1485.5)
   * - The stack at (1951.2, 1485.5)
     - 12.2 uA
     - 30.5 uA
   * - VSS rail at y 1485.54 um, x 1838 to 2064 um
     - 52.7 uW, 13 flip-flops and 1 leaf buffer
     - 106.5 uW, 17 hold latches, 5 clock buffers, 1 flip-flop, 1 clock gate
   * - VDD rail at y 1905.12 um, x 1648 to 1800 um
     - 35.4 uW, 8 flip-flops and 1 leaf buffer
     - 58.4 uW, 8 hold latches, 3 leaf buffers, 3 flip-flops

The mean drop fell with the power, by a third. The worst drop rose with the
busiest stack: 0.591 / 0.471 mV is 1.25, and 30.5 / 24.0 uA is 1.27.

Where the power went
--------------------

The power was summed per 150 um tile of the die, with each cell counted at
its supply pin and the macros left out. The standard-cell power fell in 114
tiles, by 11.75 mW in all. The largest falls, 0.42 to 0.43 mW a tile, are
in the middle of the die (x 1050 to 1350 um). In the five tiles with the
largest falls, the flip-flops of ``scc_rebuild``, ``scc_jitter_ctrl`` and
``scc_rx``, among the groups that run 021 gated, went from 1.61 to
0.01 mW, and the clock buffers from 0.57 to 0.11 mW. The power rose in 77
tiles, by 3.44 mW in all. The largest rises, up to 0.57 mW, are in the
channel between ``u_ivb_q1.u_sram`` and ``u_ivb_q2.u_sram`` (x 1650 to
1950 um, y 1800 to 2100 um), where ``u_bist_hold`` is placed. The hottest
tile went from 0.54 to 0.73 mW.

The hold latches take ``clk`` on every cycle and are not gated. Each draws
3.07 uW on average (3.74 uW in ``u_bist_hold``), against 0.91 uW for the
average flip-flop of 1.1. They are placed in rows at the pin edges of the
macros, together with the buffers that clock them. On the worst VSS rail,
the span from x 1914 to 1988 um around the busiest stack holds 56.0 uW:
20.9 uW in hold latches and 35.1 uW in clock buffers. Two of those
buffers are ``sg13g2_buf_8``, the leaf ``clkbuf_leaf_37_clk`` and the
upper-level ``clkbuf_2_0_0_clk``, the latter 2.4 um from the stack. In
1.0 the same stretch of that rail held write-data, mask and BIST registers
of ``u_idx_near`` at about 3.6 uW each, and the stretch of the worst VDD
rail held registers of ``u_mbist``.

The pattern holds across the whole die. In 1.1, every one of the 20 busiest
stacks of each net has a hold latch within 76 um along its rail or the next
rail, and so do 97 (VDD) and 96 (VSS) of the 100 busiest. Only 9 % of all
stacks have one (726 of 8,073 on VDD, 871 of 8,079 on VSS). Drops at fixed
points confirm the move:

.. list-table::
   :header-rows: 1

   * - Point
     - 1.0 (r8)
     - 1.1 (r12)
   * - 1.0's worst VDD, (1819, 952)
     - 0.471 mV
     - 0.339 mV
   * - 1.0's worst VSS, (1131, 707)
     - 0.424 mV
     - 0.301 mV
   * - 1.1's worst VDD, (1728, 1905)
     - 0.283 mV
     - 0.526 mV
   * - 1.1's worst VSS, (1938, 1485)
     - 0.227 mV
     - 0.591 mV

Cause
-----

The rise comes from the hold latches of release 1.1 and their clock
buffers. These are ungated cells placed densely in rows beside the macro
pins, so they raise the current in the via stacks of those rows. The worst
stack, on VSS at (1951.2, 1485.5) and 65 um above the top edge of
``u_idx_near.u_sram``, went from 12.2 to 30.5 uA. The power saved by the
clock gates was spread over the rest of the die and does not reach these
rows. The drop stays at a fortieth of the specification's 2 % limit, so
nothing was changed.

Not checked
-----------

- No what-if run was made, for example with the latches spread out or
  with added stacks beside the macros. The share of the latches against
  the clock buffers at the worst stack is therefore taken from the
  power table and not from a solve.
- The voltages inside a via stack are not in the maps, which hold pins
  only. The 18 ohm of a stack is computed from the cut counts and matches
  the fitted slope, but its split by via level was not read.
- The latches' power was taken from the power report. Its make-up
  (clock pin against data activity) was not examined.
- The reading script was not kept in the repository. Power per tile,
  window and rail places each cell at its supply pin.
- Dynamic drop was not analysed. The current density of the 30.5 uA stack
  is left to the own grid check, which passed (worst 0.094 of the limit on
  Metal1, run 024).
