r14: the top signed off
=======================

With the partition run again in full at commit fffeec8 (SIGNOFF PASS, 1,052 s, every figure as in r08) and the top's pending row removed, one whole run of the sign-off command with ``--record`` on the top of commit 5f653b2, from the files of commit c7ecd40, gave SIGNOFF PASS in 1,796 s at 12 cores. Its figures are in ``runs/signoff.csv``.

::

    PASS  bench        19 of 19 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  slack        45 of 45 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  gatesim      24 of 24 items passed, 363 s
    PASS  power        7 of 7 items passed, 470 s
    PASS  ir           2 of 2 items passed, 585 s
    PASS  mutants      2 of 2 items passed, 660 s
    PASS  lvs          11 of 11 items passed, 855 s
    PASS  drc          3 of 3 items passed, 1790 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS readout_router: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, every mode and corner
     - +0.395 ns (``u_lane0.word_cand[39]`` to ``u_filter.entry_key[60]``, func, slow)
   * - Hold slack, every mode and corner
     - +0.059 ns (``u_busy_sync`` of station 3 to ``u_slice3.port_req[12]`` scan input, fast)
   * - Power, workload, typical corner
     - 101.6 mW
   * - Static IR drop, VDD / VSS
     - 0.086% / 0.100% (limit 1.5%)
   * - DRC
     - 862 rules of the kit's deck with its extra sets, 0 violations; density not checked
   * - LVS
     - 132,842 instances, 35,346 nets and 475 ports compared, 0 faults; partitions and map SRAMs as black boxes
   * - Mutants caught, general / control
     - 28 of 30 / 19 of 20 (bars 85% and 70%)
   * - Coverage, lines / branches
     - 99.67% / 99.05% (bar 90%)
   * - Cells, synthesized, buffers and ties aside
     - 19,966 (21,076 with them)

The three survivors are those that r12 answered: ``u_xbar.busy`` stuck at 0, bit 3 of the read gates' work-or-hold term stuck at 1, and the register-port request synchronizer not reset. None is visible at the ports. The unit testbench of the clock control does catch the second: run on a copy of the clock control with that mutant, it failed 102 checks, station 3's read clock running through every idle window. The sign-off command's mutation check runs only the top's testbench, so its count does not show that.

CI (``.ci/run``) passed on a clean clone of commit c7ecd40 with an empty HOME in 579 s.
