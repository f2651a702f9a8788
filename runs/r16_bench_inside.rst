r16: the sign-off bench reached inside the design
=================================================

The first ``make signoff`` of a clean clone of commit d322ef0, with the gate checks of review item R4 in the testbench, stopped at the partition::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 4 places where the bench reaches inside the design: tb/readout_router_tb.sv:1052 bind sg13g2_slgcp_1, ...
    SIGNOFF FAIL station_queue (not signed off): 28 passed; failed: design; not applicable: frozen, rebuilt, levels, faults, record

Every other check of the partition passed. The probes that watch the regional gates are bound into the clock gate cells, the partitions and the map SRAMs, and the sign-off bench may not reach inside the design. The runs with ``--only bench,coverage,mutants,gatesim`` that had tried the probes do not include the design check, so they had not shown it.

Commit 30f9ed2 moves the probe module and its bind statements to ``tb/gate_probes.sv``. The sign-off bench no longer has them, and says in its log that gate activity is not checked there. The gate activity bench is the same testbench with the probes built in (``tb/run.sh`` with ``GATE_PROBES=1``, ``make gate-activity``, in CI with a failing case). Both levels list it as a second bench, whose runs count for coverage and mutants except at a release. With it, the design, bench, coverage, mutants and gatesim checks of both levels passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, general
     - Mutants, control
     - Survivors
   * - top
     - 29 of 30
     - 19 of 20 (two proved equal and replaced)
     - ``u_xbar.busy`` stuck at 0, the register-port request synchronizer not reset
   * - partition
     - 28 of 30
     - 20 of 20
     - ``read_pointer_landed`` not reset, the last stage of one write-pointer synchronizer not reset
