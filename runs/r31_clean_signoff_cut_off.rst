r31: clean make signoff of 2be0dd4, cut off by the machine's replacement
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 2be0dd4, with an empty ``build/`` and an empty HOME, at 8 threads, after run r30 had stopped on the ECO's missing patched sources.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/station_queue.toml``
     - SIGNOFF PASS, 29 passed, setup +0.380 ns, hold +0.073 ns
   * - ``signoff run signoff/readout_router.toml`` and ``signoff/readout_router_eco2.toml``, side by side
     - SIGNOFF PASS for both, 30 and 31 passed; the ECO'd top at setup +0.306 ns, hold +0.100 ns, 50.551 mW in the workload run
   * - own checks on the 2.0 layouts, then on the ECO'd top
     - under way when the machine was replaced; no result is kept
   * - ``--release`` for ``station_queue``, started beside the own checks
     - SIGNOFF PASS, 30 passed
   * - ``--release`` for ``readout_router`` and ``readout_router-eco2``
     - under way when the machine was replaced; no result is kept

The build folder, the logs and the reports were lost with the machine. What is kept is the clone's ``runs/signoff.csv``, which the three sign-off runs had renewed: it is byte for byte the file that run r32 recorded at commit d3a183e. The sign-off figures above are those that the run printed and that the file holds. Because the run did not finish, and its own checks and two of its release runs have no result, r31 is not the release run of 2.1. Run r32 repeats it at commit d3a183e, whose changes after 2be0dd4 touch only CI, the documents and the run records.
