Run 021: clock gates on rarely loading registers
================================================

Sign-off's power figure of the release 1.0 run (r8) is 27.3 mW at the
workload at typical, of which 18.3 mW is sequential and 6.9 mW the clock,
with 47 clock gates for 9,871 registers. The free-running registers outside
the SRAM wrappers and ``scc_mbist`` take most of it, although most of them
change in fewer than one cycle in a hundred.

Each register's power was read from the instance table of that run's power
report, with its share of the leaf buffers (0.82 uW a register), and the
load rate of each group from the workload activity of its enable's source
registers (``activity.tcl`` of the same run, whose set-up is included:
32,365 of 519,121 cycles). The groups below were chosen for width, a rare
load and an enable a few gates from registers. Registers on ``reg_clk``
were left free (about 1 mW), since their tree is balanced to ``clk`` with
buffer stages at the crossing registers.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Gates
     - Loads per cycle
     - Estimated saving (mW)
     - Hold multiplexer
   * - ``scc_rebuild`` ``expected``
     - 504
     - 63
     - 0.0007 over all E1s
     - 2.0
     - removed
   * - ``scc_jitter_ctrl`` ``slot``, ``count``, ``running``
     - 378
     - 8
     - 0.0002
     - 1.5
     - kept
   * - ``scc_rx`` ``word_count``
     - 378
     - 8
     - 0.003 per gate
     - 1.4
     - kept
   * - ``scc_counters`` ``counters``
     - 256
     - 8
     - 0.0007 (two counters), none (six)
     - 1.1
     - kept
   * - ``scc_rebuild`` ``held``
     - 132
     - 2
     - below 0.026
     - 0.5
     - removed
   * - ``scc_rebuild`` ``expected_valid``
     - 63
     - 1
     - 0.0008
     - 0.25
     - kept
   * - ``scc_rx`` ``short_interval``
     - 63
     - 1
     - 0.00001
     - 0.25
     - removed
   * - ``scc_idx_access`` ``idx_rdata``
     - 32
     - 1
     - none
     - 0.14
     - removed
   * - ``scc_drain`` ``sequence_number``
     - 16
     - 1
     - 0.00001
     - 0.06
     - removed

The estimate is about 7 mW and some 1,000 cells fewer, since the gates
whose enable is the exact load condition remove the register's hold
multiplexer. These figures are estimates from release 1.0's records. The
results of the layout are in the release 1.1 run records.

Checks made on the RTL
----------------------

* All twelve runs of the top-level testbench pass with the gates.
* The equivalence checker proves the synthesized netlist of the gated RTL
  equal to the RTL without the gates (the hold latches of release 1.1 in
  both), with ``scan_en`` held at 0 and registers matched freely. This
  covers every load condition: a gate that missed a cycle in which the
  register would have changed gives a difference at an output or a macro pin.
* Dropping ``rst`` from the counter gates fails ``reset_alone`` (6 errors),
  ``reset_transfer`` and ``overrun_ready,counter_carry``; dropping
  ``count_close`` from the word-count gates fails ``workload``, ``random``
  and ``reset_alone``. Both were tried on a copy and not kept.
