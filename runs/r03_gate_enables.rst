r03, r04: regional gate enables
===============================

The first top placement met every clock with ideal clocks (``core_clk`` +0.418 ns). The placed-timing stage also reports each regional gate's enable slack less the planned lead of the gate over the leaves that launch the enable, 3.5 ns on ``core_clk`` and 2.8 ns on ``rd_clk``. Four gates missed::

    u_gate_regs    -1.33 ns  from u_filter.drop_duplicate[0]   13 stages, 8 of logic
    u_gate_filter  -0.67 ns  from u_filter.entry_live[4]       11 stages, 7 of logic
    u_gate_lane2   -0.51 ns  from u_reset_core release flop    through the reset buffer tree
    u_gate_lane3   -0.21 ns  same start

The register gate took the OR of every drop pulse, including the 32 staging-full bits of the partitions, and the filter gate the OR of the 16 live bits of the history. The lane gates took their reset term from the synchronized reset net, whose buffer tree is deep.

The fix is in the RTL. Each source now reaches its gate as one flop whose input is the OR of the next state it summarizes, each gate has a reset-pending flop of its own, and every drop counter runs on the gated clock of the region it counts, so drops no longer open the register gate. Nothing changes at the ports, and the testbench gives the same results before and after.

.. list-table::
   :header-rows: 1

   * - Gate
     - Before
     - After
   * - ``u_gate_regs``
     - -1.334
     - +2.421
   * - ``u_gate_filter``
     - -0.667
     - +1.616
   * - ``u_gate_lane2``
     - -0.514
     - +2.690
   * - ``u_gate_lane3``
     - -0.207
     - +1.222
   * - worst station core gate
     - +0.542
     - +1.234

The top then synthesized to 21,156 cells and placed at 43.1% with ``core_clk`` at +0.479 ns. The slack is with ideal clocks and a planned lead, so it is checked again on the built trunk.
