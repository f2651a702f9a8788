r20: clean sign-off of the first ECO layout
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 80982a9 with an empty ``build/`` and an empty HOME, with the flow at 8 threads and the sign-off command on 12 cores. That commit's ECO stage is attempt R3 of run r19 (patch D). The run was stopped during the own checks of the 1.0 top, once the ECO of commit fe2e02f had met the rerouted-net target on the work tree, so it has no own checks of the ECO'd top and no release run. Its figures were not committed to ``runs/signoff.csv``.

::

    release10-layouts: PASS, both final DEFs equal those of release 1.0
    SIGNOFF PASS station_queue: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS readout_router: 30 passed; not applicable: frozen, rebuilt, faults, record
    OPEN  goals        4 of 5 items passed, 0 s
            fail nets_rerouted: 2414 (at most 1636)
    SIGNOFF OPEN readout_router-eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The ECO'd top of R3 passed every other check of the sign-off command. Its figures: 778 cells added, 197 removed, 7 resized and none moved; 2,414 nets rerouted; setup +0.011 ns at the slow corner in mode ``func`` and hold +0.059 ns at the fast corner; power 101.67 mW on the workload run. Of the own checks, those of the 1.0 top that ran before the stop passed: flat timing on both extractions, clock insertion, trunk latency, utilization at both levels, scan shift at both levels, gated share, the four-state checks, the unit testbench of the clock control and the gate activity bench.
