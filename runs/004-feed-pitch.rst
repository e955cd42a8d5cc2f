Supply drop against the chip's TopMetal2 pitch
==============================================

The block's supply pins are its TopMetal1 straps; the chip feeds them from
TopMetal2 straps that cross them. ``make grid-report`` fed the placed grid
of run 003 at every crossing of a TopMetal1 strap with a TopMetal2 strap,
for TopMetal2 every 150 um and every 300 um, and solved the static drop at
the typical corner with an activity of 0.1 on every net.

.. code-block:: text

   Macro                7.9676e-02 5.0058e-05 1.0297e-05 7.9736e-02  68.2%
   Total                1.0653e-01 1.0434e-02 2.3258e-05 1.1699e-01 100.0%

.. list-table::
   :header-rows: 1

   * - TopMetal2 pitch
     - Feed points VDD, VSS
     - Worst drop VDD, VSS
     - Largest wire or via current
   * - 150 um
     - 765, 750
     - 0.44 %, 0.43 %
     - 0.32 mA
   * - 300 um
     - 357, 350
     - 0.45 %, 0.43 %
     - 0.64 mA

The drop hardly moves with the pitch. Its worst points are the clock gates
(``u_outbound.u_drain.u_compact.u_head_gate`` on VSS, the fill unit's gate
on VDD), each of which drives its whole gated clock net until the clock tree
is built, so the figure overstates their local current. The largest current
sits on a TopMetal1 strap, where the technology LEF allows 15 mA per um of
width (33 mA on a 2.2 um strap). The integration notes ask for TopMetal2 at
150 um or closer, which keeps the strap currents at half of what 300 um
gives and leaves the rest of the drop budget to the chip.

The 0.1 activity and the macro power behind it (about 8 mW a macro, one
access in ten cycles) are assumptions of this report, not the workload's;
sign-off measures the drop on the routed design with the workload's
activity. Current density of every segment against the LEF was not checked
here.
