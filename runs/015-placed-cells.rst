Run 015: origins of the placed cells
====================================

The layout of run 014 has 58,642 placed standard cells (276,225 fill cells
besides), where the specification plans about 32,000. Synthesis gives 38,734.
``make cell-origins`` sorts every placed cell by origin. It reads the ten stage
databases of build/flow (1_floorplan to 9_eco and final) through the layout
tool, takes the stage at which each instance first appears and the name prefix
that the repair step gave it, and reads the synthesized netlist to assign each
synthesized cell to its RTL unit. Each cell that synthesis made is given to the
unit whose cells take most of its output, or else most of its inputs. Each hold
buffer is traced forward, through buffers and logic, to the nearest endpoint
pin. The target fails when a single cell has no known origin, and it must see
the damaged case in tests/cases/cell_origins (a buffer named ``spare42`` that
first appears in the ECO stage) fail in the same way.

The figures below are from the run 014 layout (final.odb sha256 3511e225...),
which did not change while this run was made.

Breakdown
---------

.. list-table::
   :header-rows: 1

   * - Group
     - Class
     - Cells
     - First stage
   * - synthesized
     - logic
     - 25,683
     - floorplan
   * -
     - registers (scan flops after the swap)
     - 9,871
     - floorplan
   * -
     - tie cells
     - 1,943
     - floorplan (8 lockup ties at placement)
   * - placement repair
     - fanout
     - 7,844
     - placement 7,607, global route 237
   * -
     - long wires (tree span above 400 um)
     - 2,183
     - placement
   * -
     - slew and capacitance
     - 1,849
     - placement 1,839, global route 5, ECO 5
   * -
     - SRAM pins
     - 963
     - placement
   * -
     - ports
     - 627
     - clock tree stage
   * -
     - design and setup repair at the tree stage
     - 172
     - clock tree stage
   * - setup repair
     - logic rebuilt
     - 137
     - clock tree stage
   * - clock
     - tree buffers
     - 1,756
     - clock tree stage
   * -
     - RTL clock gates
     - 47
     - floorplan
   * -
     - macro clock taps and stages
     - 15
     - clock tree stage
   * -
     - reg_clk balance stages
     - 5
     - clock tree stage
   * -
     - scan lockup latches
     - 8
     - placement
   * - hold
     - macro data and mask inputs
     - 3,697
     - tree 3,493, global route 92, ECO 112
   * -
     - macro address and control inputs
     - 258
     - tree 231, global route 21, ECO 6
   * -
     - register scan data (SCD)
     - 1,127
     - tree 694, global route 160, ECO 273
   * -
     - register data (D)
     - 436
     - tree 96, global route 156, ECO 184
   * -
     - register scan enable
     - 4
     - global route
   * -
     - output ports
     - 14
     - ECO
   * - physical
     - antenna diodes
     - 3
     - global route
   * -
     - tap and endcap cells
     - 0
     -
   * - total
     -
     - 58,642
     -

The groups add up to 37,497 synthesized, 13,638 placement repair, 137 setup
repair, 1,831 clock, 5,536 hold and 3 antenna diodes. Unclassified: 0.

Synthesis gave 38,734 cells, of which 3,133 are gone from the layout: the
2,777 buffers and 268 inverters that synthesis put in, which the placement's
repair took out and grew again as its own trees, and 88 small gates. The one
tie cell of each kind out of synthesis was replaced by one per tied pin
(10,406) at the floorplan, and the placement then removed 8,456 whose loads a
neighbour serves.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic
     - Registers
   * - u_inbound
     - 11,185
     - 2,694
   * - u_outbound
     - 10,709
     - 3,165
   * - u_regs
     - 1,798
     - 493
   * - u_counters
     - 789
     - 271
   * - u_mbist
     - 556
     - 226
   * - u_idx_access
     - 158
     - 36
   * - ten SRAM wrappers
     - 486
     - 2,982
   * - u_reset
     - 2
     - 4

67 cells feed or are fed by more than one unit and are counted with the
majority.

Causes
------

Fanout repair is the largest class added after synthesis. The kit's Liberty
sets ``default_max_fanout : 8``, and the constraints set no other limit, so
every net with more than eight loads is split into a tree. The timing-driven
global placement does most of this itself (``rebuffer`` cells, 11,204 in all),
and names no reason, so its buffers are sorted by the tree that they form:
more than eight loads is fanout, a load on an SRAM pin is SRAM pins, a span of
more than 400 um is a long wire, and the rest is slew and capacitance. The
trees with most buffers are::

  fanout   scan_en                                          2213 buffers  9918 loads
  fanout   u_outbound.u_drain.u_match.upper_valid            150           772
  fanout   u_outbound.u_drain.u_compact.halves.head_half     133           641
  fanout   u_inbound.u_expand.line_half                      119           644
  fanout   u_reset.rst                                        96           549

``scan_en`` alone draws 2,213 buffers, because it is left free while placing so
that its net gets a tree to every SCE pin. The next three are the selects of
the 64-bit and 128-bit multiplexers in the drain and the expander, each on
some 320 ``a22oi`` cells. Of the 7,607 fanout buffers of the placement, 2,399
are in trees of 9 to 16 loads, 1,463 in 17 to 64, 1,249 in 65 to 256 and
2,711 in larger trees.

Hold buffers stand mostly at the SRAM inputs: 3,955 of 5,536, and 3,697 of
these on data and mask pins (A_BIST_DIN 1,153, A_DIN 1,129, A_BIST_BM 1,126,
A_BM 289). The macros' hold time at these pins is about 0.97 ns at the slow
corner and 0.36 to 0.41 ns at the fast corner, against a clock-to-output of
about 0.35 ns of the register that drives each pin through no logic. The flow
repairs hold at both corners with a margin of 0.1 ns. Each pin then needs
about 0.6 ns more, so it gets a ``dlygate4sd3_1`` and a buffer (2,587
``dlygate4sd3_1`` are in the hold class). The clock is meant to arrive at the
macros 0.25 ns ahead of the registers, but in the sign-off report of run 014
the tap of u_ivb_q0 comes 0.11 ns after the launching register::

  2.3821 ^ u_ivb_q0.mem_wdata[10]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  3.2973 ^ hold31955/X (sg13g2_dlygate4sd3_1)
  3.4391 ^ hold33272/X (sg13g2_buf_1)
  2.4916 ^ u_ivb_q0.u_sram/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
  0.9698    3.1829   library hold time
  0.2567   slack (MET)

The BIST inputs cost as much as the functional ones, because every wrapper has
its own BIST register stage (143 to 145 registers per macro, 1,442 in all)
that drives A_BIST_DIN and A_BIST_BM directly.

The 1,127 hold buffers on SCD pins sit in the scan chains, whose shift path is
timed in the functional mode because scan_en is left free after the tree.

Of the tie cells, 1,418 hold the RESET_B pins of registers without a reset
(the kit has no scan flop without one), 512 hold A_BM of the eight macros
whose wrappers have BIT_MASK(0), one cell per pin, and 10 hold A_DLY.

Savings
-------

None of these changes was made or run. Each estimate is taken from the counts
above.

.. list-table::
   :header-rows: 1

   * - Change
     - Estimated saving
     - Basis
   * - fanout limit of 32 for the repair (constraint), instead of the kit's 8
     - up to 6,000, less what slew and load repair adds back
     - 2,399 buffers in trees of 9 to 16 loads go, and trees above 32 loads need about a quarter as many
   * - scan_en held by case analysis during placement, its tree built at a fanout of 32
     - about 1,900 (part of the line above)
     - 2,213 buffers for 9,918 loads
   * - macro clock earlier by about 0.6 ns than the registers that drive its inputs (setup at A_DIN is negative)
     - up to 3,700
     - hold buffers on data and mask pins
   * - BIST register stage per macro group (three groups) instead of per macro
     - about 1,000 registers, and up to 1,600 hold buffers if each shared register takes its delay before the split
     - 1,442 BIST registers, 2,279 hold buffers at A_BIST_DIN and A_BIST_BM
   * - BIST data and mask taken through the functional registers (A_DIN, A_BM) instead of the A_BIST pins
     - up to 1,280 registers and 2,279 hold buffers, less the multiplexers and ties that it adds
     - same counts
   * - one tie cell for the 64 A_BM pins of each BIT_MASK(0) macro
     - about 500
     - 512 tie cells
   * - hold margin of 0.05 ns instead of 0.1 ns
     - unknown, not estimated from these counts
     -
   * - one wrapper module for the three near copies of the SRAM wrapper
     - none
     - the three differ only in address width, and synthesis flattens them, so the cells stay the same
   * - no buffer on every switching port
     - 627
     - port buffers, kept since run 009 for the port timing

The savings overlap (the scan_en line is part of the fanout line, and the two
BIST lines exclude each other), so they must not be added.

Final layout
------------

The layout that is signed off is that of run 016, whose ECO round repairs
hold on parasitics extracted as sign-off extracts them. Up to the finish
stage it is run 014's, so ``make cell-origins`` on it (build/flow rebuilt
at commit 04bd93f, final.def identical to run 016's) differs only in the
hold class and four cells of the ECO stage. It has 59,646 placed standard
cells and 275,884 fill cells, none unclassified.

.. list-table::
   :header-rows: 1

   * - Hold class
     - Run 014
     - Run 016
   * - macro data and mask inputs
     - 3,697
     - 4,114
   * - macro address and control inputs
     - 258
     - 306
   * - register scan data (SCD)
     - 1,127
     - 1,560
   * - register data (D)
     - 436
     - 520
   * - register scan enable
     - 4
     - 5
   * - output ports
     - 14
     - 39
   * - total
     - 5,536
     - 6,544

The other groups are 37,497 synthesized, 13,634 placement repair, 137
setup repair, 1,831 clock and 3 antenna diodes (total 59,646).

Planned size
------------

The plan's "about 32,000 standard cells as placed" is nearer the synthesized
logic and registers alone. From this breakdown of the final layout the
planned size reads about 59,600 standard cells as placed: 37,500 synthesized
(25,700 logic, 9,900 registers, 1,900 tie cells), 13,800 repair (13,634
placement, 137 setup), 1,800 clock and 6,500 hold, with 276,000 fill cells
besides.

Not checked
-----------

* No change in the savings list was made, and no layout was run with one. The
  estimates are counts, not results.
* The split of the placement's ``rebuffer`` trees by reason rests on this
  run's own rule (more than eight loads, an SRAM pin, a span above 400 um). The
  tool does not record why it put each buffer in.
* At the clock tree stage, the design repair (94 buffers by its log) and the
  setup repair (78 buffers) use the same name prefixes. The 172 cells are kept
  together.
* Resizing is not counted: hold repair turned 296 of the 377 input port
  buffers and 56 ``rebuffer`` cells into delay cells, and these stay in their
  first class.
* A hold buffer whose nearest endpoints are of more than one class is counted
  with the first class in the order of the table (71 cells). The detail column of
  build/cell_origins/cell_origins.csv names the others.
* The unit of a synthesized cell is inferred from connectivity, since the
  netlist names only registers and clock gates by their RTL path.
* Positions were written to the cell list but not studied beyond the trees'
  spans.
