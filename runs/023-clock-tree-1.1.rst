Run 023: clock tree of release 1.1
==================================

The sign-off record run of layout F of run 022 (the flow at cdea734) passed
every sign-off check but ``faults``, where three own checks failed on the
clean copy. The scan-shift check was at fault and is mended (it took the
new hold latches for lockup latches). The other two were real:

* ``check-clock-tree``: 0.605 ns of ``clk`` skew at slow against 0.6 ns,
  between the macro clock pins (from 1.686 ns) and a register at 2.290 ns.
* ``check-clock-nets``: ``clknet_0__01819_`` had 1.68 um of wire on Metal3,
  below the clock layers, and the flow's clean-up rounds rebuilt it each
  time.

Causes
------

The latest sinks are registers behind clock gates, ``u_expand.line_frame``
first. Its branch runs from the gate at y 964 um through a 253 um hop and a
580 um hop to a leaf at y 1497 um. Sign-off's extraction gives that path
0.3 ns more than the estimate on which the tree stage placed the macro taps
(latest register 2.065 ns estimated, 2.34 to 2.39 ns extracted), so the
macros, set 0.2 to 0.25 ns before the mean, end up more than 0.6 ns before
the latest register::

  clkbuf_3_3__f__01797_/X (sg13g2_buf_16)     0.175   2.268
  clkbuf_leaf_12__01797_/X (sg13g2_buf_2)     0.365   2.633
  u_inbound.u_expand.line_frame[1]$_DFF_P_/CLK        2.633

The Metal3 pieces are stubs from a buffer's input pin to the nearest track
that the doubled clock spacing leaves free, 1.88 um away. The clock-net
check allows a landing pad of up to 1.5 um near a pin, and the router,
given the net again, finds the same track.

Trials
------

Each trial is the whole flow from the netlist of 4d32475 in a work tree,
judged by the own checks with the flow's sign-off-like extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew (ns)
     - Clock-net misses
     - Setup, slow (ns)
     - Placed cells
   * - F: hops up to 600 um, advance 0.25 ns
     - 0.605
     - 1
     - 0.869
     - 51,926
   * - advance 0.2 ns
     - 0.641
     - 3
     - 0.882
     - not counted
   * - tree buffers eight sites apart, macros no earlier than the latest
       register less 0.5 ns (estimated), advance 0.25 ns
     - 0.647
     - 0
     - 0.724
     - not counted
   * - as above, hops up to 300 um
     - 0.467
     - 0
     - 0.767
     - 52,889
   * - hops up to 450 um
     - 0.485
     - 2
     - 0.553
     - 51,969
   * - hops up to 300 um, advance 0.3 ns
     - 0.522
     - 5
     - 0.883
     - 52,524
   * - the same, jogged cells moved off (43ebe14)
     - 0.522
     - 0
     - 0.883
     - 52,524

Shorter hops took the estimate error out of the late branches, at the cost
of about 600 tree buffers and 0.8 ns more insertion delay. The worst setup
path moved with the advance between the read into the capture registers
and the shared BIST latches, and 0.3 ns gave the best of both. The skew
bound on the macro target did not bind in any trial, since the estimate
saw no late register. The jog clean-up now moves the cell whose pin starts
a jog that the rounds leave along its row, by the stub's length and only
into free space, and routes its nets again: three cells moved, and no jog
was left.

Not checked
-----------

* The jog clean-up moved three cells in the kept layout. A moved cell that
  found no free place would leave its jog to the clock-net check.
* The trials' setup figures are the flow's; sign-off's were 0.04 ns higher
  on layout F.
