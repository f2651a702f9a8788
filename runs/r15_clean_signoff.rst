r15: one make signoff from a clean checkout
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 91ce59e with an empty ``build/`` and an empty HOME, with the flow at 8 threads and the sign-off command on 8 cores. It rebuilt both levels from RTL to GDS and views, ran the sign-off command at both levels, and then every own check. It took 5,163 s. The locked limits of this commit hold the frozen outline as a goal on the die area of each level.

::

    SIGNOFF PASS station_queue: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 1529 s
    SIGNOFF PASS readout_router: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS  goals        3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2339 s
    flat-readout_router: PASS
    flat-timing-signoff-parasitics: PASS
    UTILIZATION PASS (both levels)
    SCAN SHIFT PASS (both levels)
    GATED SHARE PASS
    X CHECK PASS (RTL and netlist)
    unit-clock-control: PASS
    IDLE POWER PASS

Nothing failed, so no class of failure was left to fix. The lock check was not applicable because the clone stood where no locked copy could be found beside it. The routed databases equal those of run r14 (the final DEF of each level has the same checksum), so every layout figure of r14 stands: setup +0.395 ns, hold +0.059 ns, DRC 0, LVS clean. The mutation check kept the survivors that r12 and r14 list (top 28 of 30 and 19 of 20, partition 27 of 30 and 18 of 20), which the testbench changes after this run answer.
