Run 019: shared tie cells and a scan-enable tree
================================================

Release 1.1 must bring the placed standard cells from 59,646 down to 53,000
at most. Two of the causes that run 015 found lie in the layout flow: tie
cells and the buffers on ``scan_en``. This run changes both and judges them
at placement, and then takes the placement through the clock tree and global
route stages to see what the later repairs make of it.

Causes
------

The floorplan gives every tied pin a tie cell of its own (10,406 for the
10,401 tied-high pins and 5 tied-low pins), and the placement's repair then
merges those whose loads a neighbour serves. It left 1,950 ties at placement.
The 512 ``A_BM`` pins of the eight ``BIT_MASK(0)`` macros kept one tie each,
because a tie beyond the 40 um halo carries far more wire than pin, and the
repair parts such a tie again. The other 1,425 held reset pins.

``scan_en`` was left free during placement, so that the placement's repair
grew a tree on it. That tree had 2,106 buffers and inverters for 9,918 SCE
pins (9,871 registers and 47 clock gates), where a tree at the fanout limit
of 8 needs about 1,420::

  fanout                 scan_en                                           2106   9918     5253

Holding ``scan_en`` by case analysis alone did not help, because the
placement's own repair still built the same kind of tree on it.

Fix
---

Both changes run in the placement stage (flow commits 4a4b432 and dadc57e),
after the scan chains are stitched and before the incremental placement
takes the new cells in. The points are split along their longer side into
groups of at most eight (the kit's ``default_max_fanout``), so the number
of groups is the least that the limit allows unless a span bound asks for
more. Each new cell is put at the centre of its group, moved out of any
macro halo, and legalised.

* Ties. All tie cells and their nets are removed, and the tied pins of each
  level are grouped within 150 um. Each group gets one tie cell, named
  ``tie_high_N`` or ``tie_low_N``, under ``dont_touch`` so that the repair
  neither parts nor merges it. The scheme takes any tied pin wherever it
  lies, including the reset pins of the hold latches that the RTL is about
  to add.
* Scan enable. The ``scan_en`` net stays under ``dont_touch`` through the
  first placement. Leaves of up to eight register SCE pins within 150 um
  are then built, and levels of up to eight buffers above them, up to one
  root beside the ``scan_en`` pin. Every link longer than 600 um takes
  repeaters. The cells are named ``scan_enable_tree_*``. After the
  incremental placement the root goes back beside the pin, and each buffer
  is given the smallest size that keeps the slew at its loads under 0.5 ns
  (leaves) or 0.25 ns (the trunk, which every path passes). The tree's cells
  and nets are put under ``dont_touch``. The stage stops if a tree net breaks
  a slew, capacitance or fanout limit. The case
  ``tests/cases/flow/weak_scan_enable_tree.tcl`` (the smallest buffer only)
  stops it with 5 nets at up to 2.2 ns.
* The 47 clock gates get a branch of their own (7 buffers) from the root.
  The clock tree stage moves clock gates by hundreds of microns towards
  their registers, and their clock arrives about 1 ns before the registers'
  clock. In an earlier trial, with the gates on ordinary leaves, their SCE
  slew reached 1.20 ns at the tree stage. This branch is released to the
  repairs after sizing.

``make cell-origins`` counts the tree as the class ``scan / enable tree``
(commit e47788f). Its ``--last-stage`` option sorts an earlier stage, which
gave the tables below. The damaged case still fails it.

The stage logs of the placement read::

  ties high: 10401 pins on 10401 sg13g2_tiehi cells now share 1376, at most 8 pins within 150.0 um each (0 kept on ports)
  ties low: 5 pins on 5 sg13g2_tielo cells now share 3, at most 8 pins within 150.0 um each (0 kept on ports)
  scan-enable tree: 9871 register pins, 1499 buffers in 5 levels (1292 + 162 + 21 + 3 + 1, leaves first) and 20 repeaters; 47 clock gate pins, 7 buffers in 2 levels
  scan-enable tree: sizes sg13g2_buf_16 7 sg13g2_buf_1 1306 sg13g2_buf_4 28 sg13g2_buf_2 159 sg13g2_buf_8 6
  scan-enable tree: 1500 nets, worst slew 0.679 ns, 0 over a limit

Results
-------

Before is the flow at a10f778, whose placement rerun from the same
``3_pdn.odb`` gave the same repair counts and slacks as the run 016 layout's
``4_place.odb``. After is the flow at dadc57e. Both used the netlist and
constraints committed at a10f778. They ran in a separate build folder with 4
threads. The tree stage and the global route stage are the flow's own
scripts, unchanged.

.. list-table:: Placed cells by origin
   :header-rows: 1

   * - Class
     - Placement before
     - Placement after
     - Global route before
     - Global route after
   * - Tie cells
     - 1,950
     - 1,379
     - 1,943
     - 1,379
   * - Scan-enable buffers
     - 2,106
     - 1,506
     - 2,213
     - 1,504
   * - Hold buffers at SCE pins
     - 0
     - 0
     - 4
     - 0
   * - Other placement repair
     - 10,619
     - 10,655
     - 11,420
     - 10,470
   * - Setup repair
     - 0
     - 0
     - 137
     - 455
   * - Clock cells
     - 55
     - 55
     - 1,831
     - 1,789
   * - Other hold buffers
     - 0
     - 0
     - 4,943
     - 5,079
   * - Synthesized logic and registers
     - 35,639
     - 35,614
     - 35,554
     - 35,590
   * - Antenna diodes
     - 0
     - 0
     - 3
     - 2
   * - Total placed
     - 50,369
     - 49,209
     - 58,048
     - 56,268

At placement the two changes remove 1,160 cells. Ties go from 1,950 to
1,379, of which 1,258 hold eight pins, and the 512 ``A_BM`` pins now sit on
124 ties, 122 of them shared with nearby reset pins. The scan-enable tree
goes from 2,106 to 1,506 cells (1,499 in the register tree and 7 on the
clock gates). The 10 buffers that the repair added to the clock gates'
branch at placement are counted in other placement repair. In the old flow
the global route's repair added 107 buffers to the ``scan_en`` tree and the
hold repair 4 at SCE pins. In this run the tree kept its 1,504 cells and no
hold buffer went onto an SCE pin, so at global route the two classes stay
1,277 cells below the old flow.

The rest of the difference at global route is not due to the two classes.
At the tree stage the setup repair of this run removed 1,167 buffers and
rebuilt 457 (``setup repair / buffers rebuilt``). With the old placement it
removed none. Hold buffers grew by 132: 86 more on SCD pins, 22 on D pins and
75 at output ports, with 55 fewer at macro address pins. The scan chains are
stitched from the first placement, and that placement no longer sees a
``scan_en`` tree, so the chains and the clock tree differ from run to run.
This run does not separate the two effects.

.. list-table:: Timing and limits (slow corner unless named)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placement, ``func``: setup / hold (ideal clocks) (ns)
     - 0.619 / -0.627
     - 0.892 / -0.632
   * - Placement, ``shift``: setup (ns)
     - 22.590
     - 22.449
   * - Placement, ``scan_en`` to SCE with the net free: setup / hold (ns)
     - 1.10 / 0.83
     - 1.77 / 0.91
   * - Placement: slew, capacitance and fanout violations
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Tree stage, flow: setup / hold slow / hold fast (ns)
     - 0.865 / 0.187 / 0.086
     - 0.956 / 0.226 / 0.092
   * - Tree stage, ``shift``: setup / hold slow / hold fast (ns)
     - 22.191 / 0.192 / 0.100
     - 22.060 / 0.232 / 0.091
   * - Tree stage, ``scan_en`` paths: setup / hold fast (ns)
     - 1.575 / 0.198
     - 1.151 / 0.404
   * - Global route, repaired: setup / hold slow / hold fast (ns)
     - 0.918 / 0.240 / 0.100
     - 0.971 / 0.246 / 0.100
   * - Global route, ``shift``: setup / hold slow / hold fast (ns)
     - 22.643 / 0.240 / 0.100
     - 22.361 / 0.246 / 0.099
   * - Global route: antenna nets left after repair
     - 0
     - 0

Each stage log gives its own flow figures. The ``shift`` rows and the
``scan_en`` rows come from a session that reads the stage database, the
constraints in that mode and the clocks as the stage leaves them, with the
placement estimate (global route estimate for the last stage). Shift setup
and shift hold stay met at both corners. At the tree stage the worst
``scan_en`` path now goes through eight buffer stages to
``u_ivb_q3.bist_mem_wdata[61]`` in the far corner. Its 1.15 ns is still
above the design's worst setup slack.

Each repair reports 126 tie cells as holding too many pins or too much
wire, and leaves them as they are because they are under ``dont_touch``.
Which ties these are was not listed. Tie nets have a median half perimeter
of 63 um (128 um for those that reach macro pins), and no tie or tree cell
lies in a halo.

Trials that shaped the fix
--------------------------

* With the tree built after the incremental placement and ``scan_en`` held
  through both placements, the chains were not timed in the incremental
  placement. The total was 49,963, of which 11,436 were other placement
  repair (10,655 in this run).
* Freed of ``dont_touch``, 616 of the leaf nets, each at the fanout limit,
  were split again by the placement's repair.
* While the root was left where the placement drew it, the ``scan_en`` net
  from the pin was long enough for an antenna fault at global route. The
  router's repair could not mend it, because a net under ``dont_touch``
  takes no diode.

Not checked
-----------

* Detailed route, the finish stage, the ECO round and sign-off were not run,
  and neither was the hold repair on sign-off's parasitics. A later antenna
  fault on a tree net would stop the finish stage, because a net under
  ``dont_touch`` takes no diode. Only global route was checked for this.
* No equivalence or scan shift check was run. The changes only move tied
  pins to other tie cells of the same level and put buffers on
  ``scan_en``.
* The netlist with the new hold latches was not run. The scheme takes any
  tied pin and any load of ``scan_en``, but its counts are not known.
* The stage inputs of the placement in the Makefile do not yet list
  ``flow/clusters.tcl``, ``flow/tie_share.tcl`` or
  ``flow/scan_enable_tree.tcl``. Until they do, a change to those files
  alone does not rerun the placement.
* ``make flow-selftest`` was not run as a whole. The new case was run alone
  as the target runs it.
* The removal of buffers by the tree stage's setup repair, and the added
  hold buffers at output ports, were not traced to a cause.
