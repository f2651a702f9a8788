r21: release 1.1 signed off
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit fe2e02f with an empty ``build/`` and an empty HOME, with the flow at 8 threads and the sign-off command on 12 cores. It rebuilt both levels of release 1.0 from RTL to GDS and views, checked their final DEFs against those of run r17, made the chamber mask ECO on the routed 1.0 top, ran the sign-off command on the partition, the 1.0 top and the ECO'd top with ``--record``, and then every own check on the 1.0 top and again on the ECO'd top. It took 9,633 s, with the release runs of run r22 and a CI run beside it for most of that time. The release runs of each configuration (run r22) started as its sign-off run ended, beside the rest of this run.

::

    release10-layouts: PASS, both final DEFs equal those of release 1.0
    SIGNOFF PASS station_queue: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 1351 s
    SIGNOFF PASS readout_router: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 2135 s
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  frozen       6 of 6 items passed, 689 s
    PASS  drc          3 of 3 items passed, 2631 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS readout_router-eco1: 31 passed; not applicable: rebuilt, faults, record

The ECO'd top's final DEF has the same checksum (``e3b27014…``) as the work tree's layout of run r19, attempt R9, whose sign-off figures it repeats. Its abstract LEF equals that of the 1.0 top byte for byte. The figures of all three configurations went to ``runs/signoff.csv``.

The ECO stage
-------------

Against the 1.0 DEF and fill aside (``scripts/eco_cells.py``, and the sign-off command's frozen check): 434 cells added, among them the 32 mask flops, 14 removed, 35 resized and 12 moved of the 30,889 placed cells. The patch had 328 cells, 11 pins of 1.0 registers taking the new netlist's logic, and 132 layout nets cut plus 3 cuts at a register output; the repair added the rest. The sign-off command counts 1,494 rerouted signal nets against the limit of 1,636 and 12 moved cells against 617. The trunk, the regional gates and every clock net above the leaves are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure, ns
     - 1.0 (r17)
     - After routing
     - After repair, round 1
     - After repair, round 2
   * - ``core_clk`` setup WNS, the stage's view
     - +0.359
     - -1.087
     - +0.068
     - +0.203
   * - Setup TNS in mode ``func``, the stage's view
     - 0
     - -161.318
     - 0
     - 0
   * - Hold WNS, the stage's view
     - +0.056
     - +0.056
     - +0.056
     - +0.056
   * - Setup WNS over all clocks, sign-off command
     - +0.395
     - not run
     - not run
     - +0.166
   * - Hold WNS over all clocks, sign-off command
     - +0.059
     - not run
     - not run
     - +0.059

The repair rounds added or resized 42 and then 19 cells, of them 23 and 13 start cells. Hold was not repaired, since no path failed it.

Worst paths through the new logic, slow corner for setup and fast corner for hold:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack, the stage's view
     - Slack, sign-off command
   * - ``u_reg_file.chamber_mask[22]`` to ``u_filter.entry_key[245]`` (mask, cut gate, kept-chamber OR, eligibility, history key)
     - +0.20 (to ``entry_key[106]``)
     - +0.166, the block's worst setup path
   * - ``u_cfg_port.access_address[0]`` to ``u_cfg_port.result[1]`` (read-back multiplexer, under the register port's maximum delay)
     - +0.84
     - +0.809
   * - Reset release to ``u_lane3.word[16]`` (recovery, through three slew buffers that the ECO added to the core-side reset tree)
     - +1.64
     - not among the worst
   * - Hold into ``u_filter.drop_no_station[2]``
     - +0.14 after routing
     - above the block's worst hold path, a 1.0 port slice path at +0.059

The picture shows the ECO's region, between the map SRAMs of lanes 0 and 1 and the partition column, with the new cells outlined:

.. image:: ../doc/images/readout_router_eco1.png
   :width: 150

Own checks
----------

Every own check passed on the 1.0 top (the first column) and again on the ECO'd top (the second), with the sign-off command's extraction of each where a check reads it.

.. list-table::
   :header-rows: 1

   * - Own check
     - 1.0 top, rebuilt
     - ECO'd top
   * - Flat timing, flow's extraction, func and shift, slow and fast
     - PASS: setup +0.217 ns, hold +0.052 ns
     - PASS: setup +0.203 ns, hold +0.052 ns
   * - Flat timing on the sign-off command's extraction
     - PASS: setup +0.323 ns, hold +0.059 ns
     - PASS: setup +0.164 ns, hold +0.059 ns
   * - Clock insertion, flat, slow
     - PASS: ``core_clk`` 3.101 ns, skew 0.488 ns; ``rd_clk`` 2.529 ns, skew 0.353 ns
     - PASS: ``core_clk`` 3.202 ns at a mask flop, skew 0.590 ns; ``rd_clk`` 2.529 ns, skew 0.353 ns
   * - Trunk latency, slow and fast
     - PASS: 16 gates within 1.5 ns
     - PASS: 16 gates within 1.5 ns
   * - Regional gate clock pins against 1.0
     - not applicable
     - PASS: within 0.006 ns (slow) and 0.002 ns (fast), tolerance 0.05 ns
   * - Utilization and channels
     - PASS: partition 52.0%, channels 20 um, middle of the spine 43.8%
     - PASS: channels 20 um, middle of the spine 44.8%
   * - Scan shift
     - PASS: 2 chains of the partition, 11 of the block (20,393 flops), 256 bits through each
     - PASS: 11 chains of the block (20,425 flops), 256 bits through each
   * - Flops behind a regional gate
     - PASS: 97.2% (19,821 of 20,393)
     - PASS: 97.2% (19,853 of 20,425)
   * - Four-state reset check
     - PASS, RTL and netlist
     - PASS, netlist
   * - Idle power share
     - PASS: 3.5% (4.978 of 141.186 mW)
     - PASS: 3.5% (4.986 of 141.294 mW)
   * - Placed cells of the whole block
     - PASS: 97,081 (75,251 without buffers, delay cells and ties), 12 SRAMs
     - PASS: 97,501 (75,565 without buffers, delay cells and ties), 12 SRAMs
   * - Timing views against flat timing
     - PASS
     - PASS
   * - Plain constraints against the source constraints
     - PASS for the block and the partition, both modes, largest difference 0.000 ps
     - PASS, both modes, largest difference 0.000 ps
   * - Gate activity bench, twelve runs
     - PASS
     - PASS, on the patched sources
   * - Unit testbench of the clock control
     - PASS
     - not applicable (the clock control is unchanged)

The failure cases of the ECO's scripts ran at the end: the patch finder fails without the cut points and on swapped mask write logic, and gives an empty patch for the 1.0 netlist against its own layout; the gate latency comparison fails on the register gate 0.1 ns late; the 1.0 layout comparison fails on a moved cell.
