r34: release 2.2
================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 6c1648f, with an empty ``build/`` and an empty HOME, at 8 threads. The two ``--release`` runs followed on the same build, side by side, each with ``-j 5`` and a folder of its own under ``build/release/``, while the own checks were still running.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/station_queue.toml``
     - SIGNOFF PASS, 29 passed: setup +0.380 ns, hold +0.073 ns, IR drop 0.031%, DRC and LVS clean
   * - ``signoff run signoff/readout_router.toml``
     - SIGNOFF PASS, 30 passed: setup +0.306 ns, hold +0.069 ns, IR drop 0.098%, DRC and LVS clean, 50.377 mW in the workload run
   * - own checks of ``make signoff``
     - every one passed up to ``power-breakdown``, which stopped with ``cannot read /work/clean4/design$bench.json``; ``make signoff`` exited 2 after 3,513 s
   * - ``power-breakdown`` again, with the script of commit b49979f copied into the same tree
     - passed: 67.559 mW of standard cells, the staging entries 20.816 mW (30.8%)
   * - the own checks after it (``pin-order-*``, ``pin-places-readout_router``, ``pin-places-cases``, ``lane-gatesim``) and the gate activity bench's three failing cases
     - every one passed (lane runs: bench 10 of 10, gatesim 6 of 6; each case failed for its own reason), 898 s
   * - ``--release``, ``station_queue``
     - SIGNOFF PASS, 30 passed (record and lock included), 637 s
   * - ``--release``, ``readout_router``
     - SIGNOFF PASS, 31 passed (record, lock and levels included), 973 s

``runs/signoff.csv`` is the file that this run recorded. Its ``station_queue`` rows equal those of run r32, and its ``readout_router-eco2`` rows are those of run r32, which this run did not touch.

Layouts
-------

The final DEFs are ``fb18a7f9…`` (top) and ``ce362ee9…`` (partition), the same as the working build's (run r33, layout 4). ``partition-layouts-2.0`` found the partition's final DEF, GDS and views equal to those of release 2.0, and ``pin-places-readout_router`` every one of the top's 473 signal pins at its 2.1 place.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Flat timing, flow's / sign-off extraction
     - +0.238 / +0.047 ns and +0.306 / +0.059 ns (func, slow setup / fast hold)
   * - Scan hold, both modes, fast corner
     - 20 of 20 pin, clock and mode sets timed in full, worst +0.390 ns (``test_mode`` into ``cfg_clk``); the case on the old constraints fails on ``rd_clk``
   * - ``core_clk`` / ``rd_clk`` insertion and skew, flat, slow corner
     - 3.425 / 1.903 ns, 0.563 / 0.172 ns
   * - Partition port to latest leaf
     - 1.059 / 0.565 ns at most
   * - Regional gate clock pins, slow corner
     - 1.015 to 1.258 ns (``core_clk``), 0.782 to 0.790 ns (``rd_clk``)
   * - Flops behind a regional gate
     - 97.1% (19,857 of 20,441)
   * - Scan shift
     - 11 chains, 20,441 scan flops, every chain passed
   * - Idle share and full load
     - 7.3%, 67.559 mW (limits 15% and 120 mW)
   * - Placed cells
     - 79,818 (+3.7% on 77,000), with 1,125 spare cells aside
   * - Gate activity bench, 15 runs with every reset probe bound
     - passed
   * - Mutants and coverage of the block, sign-off bench
     - 29 of 30 (survivor: ``grant[s] && !in_reset[s]`` stuck at 1 at the station arbiter's pointer update) and 20 of 20; lines 99.7%, branches 99.6%

The routed repair of the top started from setup +0.326 ns and hold +0.005 ns after routing, and one round gave +0.238 ns and +0.064 ns.
