Run 028: scan input antenna figures and clock pin wire extraction, 1.1 against 1.2
====================================================================================

Two differences between the release 1.1 layout and the release 1.2 layout
(run 026) had been left untraced. The antenna figures of ``scan_in[1]`` and
``scan_in[2]`` in the hand-over abstract changed, and the extraction gives
the pin wires of ``clk`` and ``reg_clk`` more capacitance in 1.2 although
those wires are the same. Both come from the change's router. Where the new
cells and nets of the change crowd an area, the detailed router of
``change_route`` moves wires of old nets as well, and both ports lie in
such areas: the two scan inputs end among the new counter cones, and the
clock pin wires run beside the AXI address pin registers, whose nets gained
loads in the change.

No layout was built for this record. It read the two layouts below and
the hand-over abstracts of both releases, copied into
``build/trace13/inputs`` and checked by md5.

.. list-table::
   :header-rows: 1

   * - Release
     - ``final.def`` md5
     - Abstract
   * - 1.1
     - 5094451f... (the change's start)
     - ``build/handover_1.1/cording_scc.lef``
   * - 1.2
     - ef742ca3... (run 026, sign-off r15)
     - ``build/handover/cording_scc.lef``

The layout tool's abstract command, run again on the ``final.odb`` of
each release in a scratch folder, wrote both abstracts again with no
difference but the header line. The ``ANTENNA`` figures therefore belong to
these two layouts.

Scan inputs: the router dropped a jumper on ``scan_in[1]``
-----------------------------------------------------------

Neither port net is in the change's list of nets routed again
(``c1_touched.txt``, 2,158 nets), and neither connects a cell that
``change_finish`` repaired. Their pins are the same in both layouts:
``scan_in[1]`` drives ``rebuffer22054/A`` (``sg13g2_dlygate4sd3_1``,
gate area 0.1092 um2) and the diode ``ANTENNA_4`` (``sg13g2_antennanp``,
diffusion area 2.0154 um2), and ``scan_in[2]`` drives
``rebuffer22055/A`` alone. The restitch did not touch the head of either
chain, since the ``write_armed`` registers entered the chains among the
``clk`` flip-flops, and the nets behind the two buffers (``net22054`` and
``net22055``) are also unchanged.

The router moved both nets near their sinks. The DEF of ``c2_route.odb``,
written by the layout tool, holds the same routes as the final DEF, so it
was ``change_route`` that moved them. In release 1.1, ``scan_in[1]``
rose from its buffer on Metal4 at x = 1738.08 um and crossed a 0.52 um
Metal5 jumper 2.1 um north of the pin access. The repair in
``change_edit`` added the fanout buffers ``fanout30965`` and
``fanout30950``, and their nets now use that place. ``net30917`` runs on
the same Metal4 track from y = 1779.96 to 1783.32 um, across 1.26 um of
the old wire, and ``net30902`` runs on Metal5 at y = 1785.00 um, 0.29 um
from the centre of the jumper's upper via. The router routed the last
5 um again with two Metal4 jogs and no jumper:

.. code-block:: text

   release 1.1                                     release 1.2
   Metal5 ( 1738080 1784195 ) ( * 1784715 )
   Metal4 ( 1738080 1784715 ) ( * 1787100 )        Metal4 ( 1738080 1784580 ) ( * 1787100 )
   Metal4 ( 1738080 1782060 ) ( * 1784195 )        Metal4 ( 1737600 1783740 ) ( * 1784580 )
                                                   Metal4 ( 1737120 1782060 ) ( * 1783740 )
   Metal3 ( 1736640 1782060 ) ( 1738080 * )        Metal3 ( 1736640 1782060 ) ( 1737120 * )

The jumper had kept the 224 um Metal4 run between the buffer and the first
Via4 (at y = 2004.66 um) apart from the gate until Metal5 was made. Without
it, the gate sees all of that run at Metal4, and the Metal4 ratio rises
from 4.47 to 411.77. The total wire length of the net is unchanged. The
net never broke a rule: the diode raises its cumulative limit to 40,308
(the tech LEF's ``ANTENNACUMDIFFAREARATIO`` at 2.0154 um2), so the change's
router found nothing to repair there. Release 1.1's route stage had put
jumpers on 350 nets (``GRT-0302 Inserted 353 jumpers for 350 nets``), and
``scan_in[1]`` was probably one of them before its diode was added.

``scan_in[2]`` kept its jumper, which moved north by 65 nm. New Metal3
wires of the change lie on the tracks on both sides of its old pin access
(``net30906`` at y = 1758.96 um, ``eco__04685_`` at 1759.80 um and
``eco_u_counters.write_armed_7_`` at 1760.22 um). The access now climbs
1.26 um on Metal2 and leaves on Metal3 at y = 1760.64 um. The Metal4 piece
below the jumper became shorter and the Metal2 piece longer, and the
Metal5 ratio fell by 0.65.

OpenROAD's antenna check of both nets (gate ``rebuffer22054/A`` and
``rebuffer22055/A``):

.. list-table::
   :header-rows: 1

   * - Net and layer
     - 1.1, partial / cumulative
     - 1.2, partial / cumulative
   * - ``scan_in[1]`` Metal2
     - 5.24 / 5.24
     - 5.24 / 5.24
   * - ``scan_in[1]`` Metal3
     - 3.20 / 8.44
     - 1.44 / 6.68
   * - ``scan_in[1]`` Metal4
     - 4.47 / 12.90
     - 411.77 / 418.44
   * - ``scan_in[1]`` Metal5
     - 284.93 / 297.83
     - 283.44 / 701.89
   * - ``scan_in[2]`` Metal2
     - 1.33 / 1.33
     - 2.87 / 2.87
   * - ``scan_in[2]`` Metal3
     - 4.95 / 6.28
     - 4.95 / 7.82
   * - ``scan_in[2]`` Metal4
     - 3.70 / 9.98
     - 1.51 / 9.33
   * - ``scan_in[2]`` Metal5
     - 181.61 / 191.59
     - 181.61 / 190.94

The abstract's ``ANTENNAMAXAREACAR`` on Metal5 changes by the same amounts,
+404.06 and -0.65. In both releases it stands 3.87 above the checker's
cumulative ratio. The wires and the abstract lines:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - ``scan_in[1]`` wire, Metal2 / Metal3 / Metal4 / Metal5 (um)
     - 2.55 / 1.44 / 463.28 / 154.12
     - 2.55 / 0.48 / 464.76 / 153.60
   * - ``scan_in[1]`` Via4 cuts
     - 10
     - 8
   * - ``scan_in[1]`` Metal4 on the gate at Metal4 (um2)
     - 0.49
     - 44.97
   * - ``scan_in[1]`` ``ANTENNAPARTIALMETALAREA`` / ``SIDEAREA``, Metal5
     - 31.114 / 140.913
     - 30.952 / 140.004
   * - ``scan_in[1]`` ``ANTENNAMAXAREACAR`` / ``MAXSIDEAREACAR``, Metal5
     - 301.70 / 1362.78
     - 705.75 / 3179.39
   * - ``scan_in[1]`` ``ANTENNAGATEAREA`` / ``ANTENNADIFFAREA`` (um2)
     - 0.1092 / 2.0154
     - 0.1092 / 2.0154
   * - ``scan_in[2]`` wire, Metal2 / Metal3 / Metal4 / Metal5 (um)
     - patch / 61.40 / 485.96 / 98.00
     - 1.26 / 61.40 / 484.70 / 98.00
   * - ``scan_in[2]`` ``ANTENNAMAXAREACAR`` / ``MAXSIDEAREACAR``, Metal5
     - 195.46 / 883.11
     - 194.81 / 880.18
   * - ``scan_in[2]`` ``ANTENNAGATEAREA``, no diffusion
     - 0.1092
     - 0.1092

The chip's antenna check
------------------------

The chip's result does not change. The figures that a top-level check reads
for these two pins have changed, and the chip must read the release 1.2
abstract.

* A checker that adds a pin's ``ANTENNAMAXAREACAR`` to the top's own ratio
  on Metal5 starts ``scan_in[1]`` at 706 in place of 302. With the pin's
  diffusion area the limit is 40,308, so the top may add
  (40,308 - 706) x 0.1092 = 4,325 um2 of metal up to Metal5 on that net,
  against 4,369 um2 before. That is about 21 mm of minimum-width wire, and
  the die is 3.8 mm wide.
* ``scan_in[2]`` has no diffusion, so its limit is 200. At 194.8 such a
  checker leaves the top 0.57 um2 (0.50 um2 in release 1.1), under 3 um of
  minimum-width Metal5. The chip's own wire to that pin will exceed it
  unless the chip puts a diode or a jumper near the pin. This margin is
  nearly the same in both releases, so it is a standing integration risk
  and not a change of 1.2.
* OpenROAD's antenna checker takes only ``ANTENNAGATEAREA`` and
  ``ANTENNADIFFAREA`` from a block pin. A top with 10.3 um of Metal4 and
  10 um of Metal5 on each port, checked with either abstract, gave the same
  report (cumulative 37.37 against 40,308 on ``scan_in[1]`` and against 200
  on ``scan_in[2]``). A chip checked with that tool is therefore not
  affected, and it also does not see the block's own ratios.

Clock pin wires: coupling to the change's new wires
---------------------------------------------------

The ``clk`` and ``reg_clk`` nets from the port to ``clkbuf_0_*`` are the
same in both DEFs, 334.32 um of Metal4 and 4.80 um of Metal5 on ``clk``,
and 337.68 um of Metal4 and 16.32 um of Metal5 on ``reg_clk``. The SPEFs of
sign-off runs r11 (1.1, ``build/signoff_record``) and r15 (1.2,
``build/signoff/cording_scc``) give them:

.. code-block:: text

   r11  *D_NET clk 0.0335037    *D_NET reg_clk 0.0352298    (*C_UNIT 1.12 PF at slow)
   r15  *D_NET clk 0.0345269    *D_NET reg_clk 0.0356885

That is +1.023 fF and +0.459 fF nominal, or +1.146 fF and +0.514 fF at
slow. The integration notes give 1.0 and 0.5 fF at slow, but at slow the
``clk`` figure is 1.15 fF, which matches the driver's load in the timing
reports (53.8 to 54.9 fF). Sign-off's script, rules and cut resistances
are the same in both runs. An extraction made the same way from each DEF
(``scripts/trace_extract.tcl``, with the rules file, cut resistances and
single corner of sign-off's script and of the flow's procedure that
``scripts/check_clock_extract.tcl`` calls) gives the same figures to the
fourth decimal. Nothing in the extraction changed. Its context did.

The extraction measures coupling to neighbours, but these rules give no
coupling capacitance. Every coupling pair is written to the SPEF with 0 fF
and its share goes to ground, even with ``-coupling_threshold 0``. Each
neighbour's share was therefore found by extracting copies of the 1.2
layout with neighbours' routes put back to 1.1's. 56 nets have wires
within 3 um of the two pin wires that differ between the layouts. With all
56 put back, the 1.2 layout gives exactly 1.1's 33.5037 and 35.2298 fF,
so these nets account for the whole difference.

.. list-table::
   :header-rows: 1

   * - Neighbours, put back together
     - ``clk`` (fF, nominal)
     - ``reg_clk`` (fF, nominal)
   * - 30 nets on the change's list (address and state pins of ``u_regs``,
       ``wdata_pin[7]``, ``net10354``)
     - +0.818
     - +0.260
   * - 16 new nets (the edit's fanout buffer nets ``net30898`` to
       ``net30937``, ``eco_*`` nets, one spare tie)
     - +0.222
     - +0.251
   * - ``net19311``, removed with its buffer
     - -0.021
     - -0.022
   * - 9 nets that the router moved on its own
     - 0.000
     - 0.000
   * - Change, 1.1 to 1.2
     - +1.023
     - +0.459

The four groups add up to 1.019 and 0.488 fF.
One net gives more than half of the ``clk`` figure.
``u_regs.awaddr_pin[11]`` gained loads of the copied decode to the west.
In 1.1 it crossed the clock wires once on Metal3 at y = 2036.58 um. It now
comes up on Metal4 at x = 1907.52 um from y = 1944.60 to 2036.58 um, beside
``clk``'s Metal4 at x = 1908.96 um, for 92 um at a gap of 1.14 um, and
then crosses on Metal3 as before. Put back alone, it removes 0.566 fF
from ``clk`` and nothing from ``reg_clk``, which is 2.9 um further east.
The largest single shares:

.. code-block:: text

   neighbour                 state           clk    reg_clk
   u_regs.awaddr_pin\[11\]   rerouted    +0.5656    +0.0000
   u_regs.araddr_pin\[7\]    rerouted    +0.1465    -0.0120
   u_regs.araddr_pin\[8\]    rerouted    -0.0779    +0.0125
   net30900                  new         +0.0429    +0.0422
   net30922                  new         +0.0302    +0.0422
   net30918                  new         +0.0305    +0.0386
   net30905                  new         +0.0355    +0.0227
   net30906                  new         +0.0234    +0.0312
   u_regs.araddr_pin\[12\]   rerouted    +0.0051    +0.0413
   net19311                  removed     -0.0209    -0.0224
   sum of the shares                     +0.9162    +0.3049

``araddr_pin[7]`` moved an 11 um Metal4 jog from 2.1 um to 0.66 um west of
``clk``. ``araddr_pin[8]`` moved a shorter one to the east side at the same
gap. The new nets cross both pin wires on Metal3 or Metal5, which run
2.9 um apart, and add 0.02 to 0.04 fF a crossing. The ``reg_clk`` figure
is made of such crossings. The single shares add up to less than the
whole change (0.916 of 1.023 fF on ``clk`` and 0.305 of 0.459 fF on
``reg_clk``) because neighbours shield one another in the extractor's
context, so taking one away while the others stay removes less than its
part.

How the figures were made
-------------------------

The five scripts below are one-off analysis scripts, not checks, and no
make target runs them. Each was run on the copies in ``build/trace13/inputs``
(``$I`` below):

.. code-block:: text

   python3 scripts/trace_wires.py lengths $I/1.1/final.def $I/1.2/final.def 'scan_in[1]' 'scan_in[2]' clk reg_clk
   python3 scripts/trace_wires.py near $I/1.1/final.def $I/1.2/final.def 'scan_in[1]' --window 1736.0,1781.5,1738.6,1787.6 --shapes
   python3 scripts/trace_wires.py near $I/1.1/final.def $I/1.2/final.def 'scan_in[2]' --window 1730.3,1758.8,1733.8,1762.2 --shapes
   TRACE_DEF=$I/<release>/final.def TRACE_NETS='scan_in[1] scan_in[2]' openroad -no_splash -exit scripts/trace_antenna.tcl
   TRACE_ABSTRACT=$I/<release>/cording_scc.lef TRACE_PORTS='scan_in[1] scan_in[2]' TRACE_TOP_WIRE_UM=10 \
       openroad -no_splash -exit scripts/trace_top_antenna.tcl
   python3 scripts/trace_neighbour_caps.py $I/1.1/final.def $I/1.2/final.def clk reg_clk --within 3 --jobs 4 \
       --listed $I/1.2/c1_touched.txt --work build/trace13/caps

The DEF of ``c2_route.odb`` and the two abstracts were written again by
the layout tool (``read_db`` with ``write_def`` or
``write_abstract_lef -bloat_occupied_layers``) in ``build/trace13``. The
last command above ran 61 extractions of one thread each
(``scripts/trace_extract.tcl``, about 20 minutes at 4 jobs) and wrote the
clock tables. Its output is kept in ``build/trace13/caps.txt``.

Not checked
-----------

* The 3.87 by which the abstract's ``ANTENNAMAXAREACAR`` exceeds OpenROAD's
  cumulative ratio in both releases was not traced. It does not change the
  differences.
* That release 1.1's route stage put the jumper on ``scan_in[1]`` before
  ``ANTENNA_4`` was added is inferred from its log. The stage databases
  before and after were not compared.
* The router keeps no list of the violations that led it to take up each
  net, so the spacing that moved ``scan_in[2]``'s pin access is not known.
  The new wires on both sides of it are known.
* The part of the clock figures that appears only when several neighbours
  are put back together (0.107 fF on ``clk``, 0.154 fF on ``reg_clk``) was
  not divided further.
* No commercial antenna checker was run. The hierarchical case above
  follows the LEF definition of ``ANTENNAMAXAREACAR``. The open tool's case
  was run on a top with one straight wire per port, not on a chip.
* Crosstalk on the clock pin wires was not analysed. The extraction grounds
  all coupling, so sign-off's timing sees the added capacitance but no
  aggressor.
