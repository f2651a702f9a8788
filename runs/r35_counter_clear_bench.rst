r35: counter clears read back one by one
========================================

The full run of the sign-off bench now reads each cause's four counters back after every single counter clear in the idle clears, and the later causes' counters after each cause's last clear, where every counter holds an exact count of its own (commit 42204a1). The RTL, constraints and flow did not change. This run checks that the release 2.2 build still signs off with the changed bench.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 42204a1, with an empty ``build/`` and an empty HOME, at 8 threads. The clone had no ``../shared/lock`` when the two sign-off runs of ``make signoff`` started, so their lock check had nothing to compare (N/A). A copy of the locked limits was then put beside the clone, and the two ``--release`` runs followed on the same build, side by side, each with ``-j 5`` and a folder of its own under ``build/release/``, while the own checks were still running. Their lock check compared the limits and passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/station_queue.toml``
     - SIGNOFF PASS, 28 passed (lock N/A)
   * - ``signoff run signoff/readout_router.toml``
     - SIGNOFF PASS, 29 passed (lock N/A): setup +0.306 ns, hold +0.069 ns, 50.377 mW in the workload run
   * - own checks of ``make signoff``
     - every one passed, the gate activity bench's three failing cases and ``bench-clear-case`` each failed for its own reason; ``make signoff`` exited 0 after 12,059 s
   * - ``--release``, ``station_queue``
     - SIGNOFF PASS, 30 passed (record and lock included), 1,261 s
   * - ``--release``, ``readout_router``
     - SIGNOFF PASS, 31 passed (record, lock and levels included), 1,742 s

``runs/signoff.csv`` as this run recorded it is byte-equal to that of run r34. The final DEFs are ``fb18a7f9…`` (top) and ``ce362ee9…`` (partition), those of run r34.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Mutants of the block, sign-off bench
     - 29 of 30 (survivor: ``grant[s] && !in_reset[s]`` stuck at 1 at the station arbiter's pointer update) and 20 of 20, as in run r34
   * - Coverage of the block / partition
     - lines 99.7% / 98.7%, branches 99.6% / 98.2%
   * - Mutants of the partition
     - 96.7% / 95.0% (general / control)
   * - Flat timing, sign-off extraction
     - +0.306 / +0.059 ns (func, slow setup / fast hold)
   * - Idle share and full load
     - 7.3%, 67.559 mW
   * - ``bench-clear-case``
     - the full run on the RTL copy whose no-station counter clears are decoded to the other lanes failed on 10 no-station counter checks and on nothing else, first ``DROP_NO_STATION[1] (after the write to counter 0) expected 3 seen 0``

The same fault passes the full run of the bench at commit 7590fdd (run by hand on this machine, with the bench of that commit and the faulty RTL copy).

CI on this machine
------------------

``.ci/run`` passed from a clean clone with an empty HOME at commit 42204a1 in 2,260 s, and at commit 7590fdd, the bench before the change, in 2,165 s, each alone on the machine. The top's mutant runs took 1,843 s and 1,811 s of those. So the CI aim of about 20 minutes is missed on this machine with or without the change; CI took 743 s at commit 6ee3c14 on the machine of run r34.
