Clock nets above the leaves on Metal4 and Metal5
================================================

In run 008 the project's clock-net check found 337 pieces of wire off the
clock rule on the 457 nets above the leaves. The global router keeps these
nets on Metal4 and Metal5 (``set_routing_layers -clock`` from the grade's
clock rule), but a net whose pins lie a few microns apart, such as a tree
buffer next to the two buffers it drives, gets no guide on those layers,
and the detailed router wires it on Metal2 and Metal3:

.. code-block:: text

   - clknet_3_0_0_clk ( clkbuf_3_0_0_clk X ) ( clkbuf_4_0_0_clk A ) ( clkbuf_4_1_0_clk A ) + USE CLOCK + NONDEFAULTRULE scc_clock
     + ROUTED Metal3 ( 1308000 1518300 ) ( 1312800 * )
     NEW Metal2 ( 1303680 1518300 ) ( * 1528260 )

OpenROAD's commands give no layer range for single nets. The router's own
per-net layer limit was tried in a scratch folder, as a hook of one line
sourced before global route that gives every net above the leaves the clock
rule's layers. It is a command of the router alone, so it is kept with the
tools (``tools/hooks/clock_net_layers.tcl``, described in
``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - Route
     - Pieces off the rule
     - On Metal2 or Metal3
     - Tapers of 0.2 um on Metal4 or Metal5
     - Router violations
   * - Run 008 as committed
     - 337
     - 284
     - 53
     - 0
   * - Run 008's global route, clock nets routed first
     - 333
     - not counted
     - not counted
     - 0
   * - Run 008's tree, per-net layer limit
     - 47
     - not counted
     - not counted
     - 0
   * - Run 008's tree, per-net layer limit, tree buffers padded by 4 sites
     - 51
     - 1
     - 50
     - 0
   * - Run 009 as committed
     - 328
     - 280
     - 48
     - 0
   * - Run 009 from placement, per-net layer limit
     - 50
     - 1
     - 49
     - 0

With the limit, 48 of the pieces left are tapers of 2.31 um on Metal4
beside the via stack at a buffer pin, where the router narrows the wire to
keep its spacing, and one is a 6.7 um taper on Metal5 at the ``reg_clk``
port, whose neighbours on the north edge stand two tracks away. Vias kept
inside their pins on Metal1 changed nothing. On the flow's own extraction
the run with the limit met setup by 1.115 ns at slow and hold by 0.027 ns
at fast, against 1.109 and 0.039 ns for run 009 as committed, with no router
violation.

The flow now sources every file named in ``FLOW_ROUTE_HOOKS`` before global
route and again in the ECO round, so that the limit can be kept with the
router's other commands under ``tools/``. Until that hook is in place the
flow routes as in run 009, and the check fails with 328 pieces. The tapers
are not cured by either route, and the check's 1.5 um landing-pad length is
shorter than these 2.31 um tapers.
