r30: clean make signoff of 29ef49a, stopped at the ECO's sign-off
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 29ef49a, with an empty ``build/`` and an empty HOME, at 8 threads. It rebuilt both levels of 2.0 and the ECO of 2.1, and its layouts are those of the later release run: the final DEFs of both 2.0 levels equal those of run r27 (``7506ef60…`` and ``ce362ee9…``), and the ECO's final DEF equals that of trial 19 of run r29 (``f0829a2e…``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Both levels of 2.0 and the ECO, to GDS and views
     - built in 16 minutes
   * - ``signoff run signoff/station_queue.toml``
     - SIGNOFF PASS, 29 passed, setup +0.380 ns, hold +0.073 ns
   * - ``signoff run signoff/readout_router.toml``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/readout_router_eco2.toml``
     - FAIL at ``design``: 21 named files do not exist, the first ``build/readout_router_eco2/src/rtl/router_pkg.sv``; ``mutants`` in error on the extra bench's missing files
   * - ``signoff run signoff/station_queue.toml --release``, started beside it
     - SIGNOFF PASS, 30 passed

The ECO's configuration reads the patched sources under ``build/readout_router_eco2/src`` and the netlist synthesized from them, which only ``make eco-src`` and ``make synth-eco2`` built. In the work tree they were there from earlier runs, so every trial sign-off of the ECO had passed. Nothing in ``make signoff`` asked for them, so the clean build lacked them. Commit 24b4866 makes ``handoff-eco2`` build the synthesis of the patched sources, and with it the sources, and commit 2be0dd4 runs the sign-off of the two tops side by side once the partition's report is written, which shortens ``make signoff`` by about the length of one top's sign-off. The run was stopped once the fault was clear, with the block's ``--release`` run under way, and the release run (r31) started from a clean clone of commit 2be0dd4.
