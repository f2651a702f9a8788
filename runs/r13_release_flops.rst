r13: release flops for the read and neighbor gates
==================================================

The unit testbench of the clock control (``make unit-clock-control``, commit 1c617db) counts every gated clock's pulses around resets, bursts of work, overrides and scan. On the RTL of commit a2930ed it failed 18 of its 1,686 checks, all on the four station read gates and the two neighbor gates around the power-up reset and around each domain's reset alone::

    ERROR: ... power-up reset: station_rd_clk[0] around the power-up reset: saw 1111111111111111111000000..., expected 11111111111111111111-000000...
    ERROR: ... domain resets: nbrw_storage_clk around nbrw_rst_n alone: saw 0111111111111111111100000..., expected 011111111111111111111-00000...
    UNIT FAIL: 18 of 1686 checks failed

These gates took the synchronized reset net itself as their reset term, so they closed at the edge that released the reset, while the gate-enable rule keeps a gate open one edge after its last source falls. Commit 5f653b2 gives each of them a release flop of its own on its free-running clock, as the core gates have (review item R3). The testbench then passed all 1,686 checks, the twelve testbench runs passed, and the bench still fails on the copy with the fault of review item D12.

The top was rebuilt from synthesis to GDS at that commit. The partition's netlist came out unchanged, so its layout and views were kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 88329b8
     - Commit 5f653b2
   * - Cells, synthesized / final
     - 21,148 / 30,983
     - 21,076 / 30,889
   * - Global-route edges over adjusted capacity, all with free tracks
     - 16
     - 9
   * - Detailed route violations
     - 0
     - 0
   * - Flow's final setup / hold slack
     - +0.359 / +0.049 ns
     - +0.359 / +0.056 ns
   * - Flat setup / hold, flow's extraction
     - +0.177 / +0.058 ns (commit d06da86)
     - +0.217 / +0.052 ns
   * - Flat setup / hold, the sign-off command's extraction
     - not run
     - +0.323 / +0.059 ns
   * - Pin to latest leaf, ``core_clk`` / ``rd_clk``, slow
     - 2.96 / 1.87 ns (commit d06da86)
     - 3.10 / 2.53 ns
   * - Skew, ``core_clk`` / ``rd_clk``, slow
     - 0.396 / 0.321 ns (commit d06da86)
     - 0.488 / 0.353 ns
   * - Regional gates from the block pin, slow
     - 1.05 to 1.22 ns (core), 0.79 to 0.80 ns (read)
     - 1.06 to 1.23 ns (core), 0.84 to 1.13 ns (read)
   * - Flops behind a regional gate
     - 97.2%
     - 97.2%
   * - Idle power share
     - 3.6%
     - 3.5% (4.98 of 141.2 mW)

The tree builder now puts a balancing buffer ahead of three of the four read gates and delays the read-side synchronizers to match the partitions' read leaves, which explains the later read gates and the longer ``rd_clk`` insertion. Every figure stays within its limit (1.5 ns to a gate, 4.6 ns to a leaf, 0.7 ns of skew).

Flat timing on the sign-off command's own extraction of both levels (``make flat-timing-signoff-parasitics``) gives about 0.1 ns more setup slack than on the flow's extraction, so the flow's figures, and the partition views written from them, are the more pessimistic ones.

A whole run of the sign-off command with ``--record`` on this layout passed 29 checks, DRC (2,061 s into the run) and LVS among them, and failed two::

    FAIL  levels       0 of 1 items passed, 0 s
            fail station_queue: build/signoff/station_queue/report.json says PASS, but changed since: rtl/clock_control.sv
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row readout_router:record: remove the row
    SIGNOFF FAIL readout_router (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

The partition's report had gone stale because its testbench is the top's, which reads the changed file, so the partition was run again in full. The pending row for the top's record was removed, since the run wrote the top's figures to ``runs/signoff.csv``.
