Capture registers over their pins
=================================

Run 001 left the ``A_DOUT`` capture registers free inside a four-row strip
along each macro's pin edge, and kept the read nets from repair. Nine read
nets of the index macros then broke the 64 fF output limit of the macro
view. At flow commit f53b7aa the placement stage puts each capture register
over its own pin after the second global placement, alternating between the
two rows of the strip nearest the halo, and lets repair see the read nets
again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 003
   * - Worst setup slack, all paths (ns)
     - 0.823
     - 0.665
   * - Worst setup slack, 2048x64 read paths (ns)
     - 0.823
     - 0.893
   * - Worst setup slack, reads of u_ivb_q0 and u_idx_far (ns)
     - not measured
     - 2.547 and 3.248
   * - Slew, capacitance and fanout violations
     - 9
     - 0
   * - Global-route overflow (tracks)
     - 115
     - 83
   * - Worst hold slack (ns), total (ns)
     - -0.632, -1,039
     - -0.655, -1,061

The read paths gain 70 ps. The worst path of the design is now logic in
the rebuild unit, which the new placement happens to stretch:

.. code-block:: text

   Startpoint: u_inbound.u_rebuild.header_e1[4]$_DFFE_PP_
   Endpoint: u_inbound.u_rebuild.packet_lost[7]$_DFFE_PP_
   ...
                                    10.250   data arrival time
                                     0.665   slack (MET)

That path has about 40 cells and 9.7 ns of derated delay between two
registers, above the 8 ns at which the specification cuts logic stages. Its
slack comes from placement alone and will shrink once the clock tree adds
skew, so it is the first setup risk outside the macro read paths.

The floorplan check passed all 23 items, and its selftest failed each of
the five damaged copies of this DEF on the item it damages.

``make equivalence`` did not pass on this netlist. The equivalence script
takes ``scan_out`` off the netlist's port list only where it is followed by
a comma and a space on the same line, and the placement writes one port a
line, so the checker refused the netlist as unreadable: ``scan_out`` was
left in its port list without a direction. With that header line also
deleted, in a copy of the script, the same netlist was proven equal to the
RTL with ``scan_en`` held low and the ten macros compared at their pins.
The script itself is not changed here.
