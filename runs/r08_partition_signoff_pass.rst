r08: partition signed off
=========================

The partition was rebuilt with the scan stitching that ends no chain on a synchronizer's second stage (commit 3db9c55), and one whole sign-off run with ``--record`` gave SIGNOFF PASS in 34 minutes on a shared machine. The figures went into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r08
   * - Verdict
     - FAIL (bench, crossings, record)
     - PASS
   * - Setup slack, worst corner
     - +0.333 ns
     - +0.324 ns
   * - Hold slack, worst corner
     - +0.086 ns
     - +0.077 ns
   * - Clock latency / skew, ``core_clk``
     - 0.963 / 0.062 ns
     - 0.980 / 0.068 ns
   * - Utilization, final
     - 52.3%
     - 52.0%
   * - Power, workload, typical corner
     - not run
     - 19.99 mW (8.07 mW clock)
   * - Static IR drop
     - not run
     - 0.048% (0.58 mV), limit 1.5%
   * - DRC markers / router violations
     - 0 / 0
     - 0 / 0

The verdict lines of the run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 91 s
    PASS  rtl          6 of 6 items passed, 380 s
    PASS  lvs          10 of 10 items passed, 809 s
    PASS  placement    3 of 3 items passed, 845 s
    PASS  grid         7 of 7 items passed, 1225 s
    PASS  power        4 of 4 items passed, 1254 s
    PASS  electrical   19 of 19 items passed, 1299 s
    PASS  parasitics   3 of 3 items passed, 1300 s
    PASS  corners      12 of 12 items passed, 1301 s
    PASS  slack        42 of 42 items passed, 1301 s
    PASS  routing      6 of 6 items passed, 1373 s
    PASS  equiv        6 of 6 items passed, 1390 s
    PASS  macros       7 of 7 items passed, 1408 s
    PASS  crossings    3 of 3 items passed, 1418 s
    PASS  exceptions   3 of 3 items passed, 1524 s
    PASS  constrained  19 of 19 items passed, 1525 s
    PASS  clocks       16 of 16 items passed, 1525 s
    PASS  sdc          23 of 23 items passed, 1525 s
    PASS  ir           2 of 2 items passed, 1550 s
    PASS  bench        16 of 16 items passed, 1819 s
    PASS  coverage     3 of 3 items passed, 1836 s
    PASS  drc          3 of 3 items passed, 1866 s
    PASS  gatesim      24 of 24 items passed, 1962 s
    PASS  mutants      2 of 2 items passed, 2054 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS station_queue: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The drop is small because the partition is fed at every one of its TopMetal1 supply pins. The drop of the whole block, fed at the top's TopMetal2 pins, is measured at the top.
