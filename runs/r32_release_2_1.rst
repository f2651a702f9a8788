r32: release 2.1
================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit d3a183e, with an empty ``build/`` and an empty HOME, at 8 threads, on a machine that had just been replaced (run r31 was cut off with the old one). The three ``--release`` runs followed on the same build, side by side, each with ``-j 5`` and a folder of its own under ``build/release/``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - exit 0 after 7,689 s
   * - ``signoff run signoff/station_queue.toml``
     - SIGNOFF PASS, 29 passed: setup +0.380 ns, hold +0.073 ns, IR drop 0.031%, DRC and LVS clean
   * - ``signoff run signoff/readout_router.toml`` (2.0)
     - SIGNOFF PASS, 30 passed: setup +0.304 ns, hold +0.100 ns, IR drop 0.078%, DRC and LVS clean
   * - ``signoff run signoff/readout_router_eco2.toml`` (2.1)
     - SIGNOFF PASS, 31 passed: setup +0.306 ns, hold +0.100 ns, IR drop 0.078%, DRC and LVS clean, 50.552 mW in the workload run, frozen 11 of 11, goals 8 of 8
   * - own checks on the 2.0 layouts
     - every one passed (``main-layouts-2.0``, flat timing on both extractions, clock insertion, trunk latency, utilization, scan shift, gated share, X checks, unit benches, gate activity bench, idle power, cell count, view comparison, plain constraints, power by group, pin order)
   * - own checks on the ECO'd top
     - every one passed (``eco2-checks``, ``eco2-layers-cases``, ``gds-digest-cases``, plain constraints of 2.1)
   * - ``--release``, ``station_queue``
     - SIGNOFF PASS, 30 passed (record, lock included), 1,007 s
   * - ``--release``, ``readout_router``
     - SIGNOFF PASS, 31 passed (record, lock, levels included), 1,557 s
   * - ``--release``, ``readout_router-eco2``
     - SIGNOFF PASS, 32 passed (record, lock, levels, frozen included), 1,659 s

``runs/signoff.csv`` is the file that this run recorded. Its rows for ``station_queue`` and ``readout_router`` are those of run r27, figure for figure, and it adds 19 rows for ``readout_router-eco2``.

Layouts
-------

The final DEFs are those of release 2.0 and of the ECO's trial 19 (run r29): ``ce362ee9…`` (partition), ``7506ef60…`` (2.0 top) and ``f0829a2e…`` (2.1 top). ``main-layouts-2.0`` found both 2.0 final DEFs, both GDS and the partition's views equal to those of release 2.0.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
   * - Spares used
     - 33 of the top's 297, in 10 clusters
   * - Cells added, removed, moved, resized (sign-off goals)
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off goal, at most 300)
     - 292: the ECO's 88 own nets and 204 neighbours
   * - Nets with new pins or wiring (``eco2-layers``)
     - 258, and 36 nets added, none removed
   * - Layers changed (``eco2-layers``, nets)
     - Metal1 191, Metal2 281, Metal3 253, Metal4 59, Metal5 28, Via1 189, Via2 241, Via3 58, Via4 28
   * - Layers held
     - TopMetal1, TopMetal2, TopVia1, TopVia2, the special nets (power grid), components and pins
   * - Frozen items of the sign-off
     - ports, pins, pin order, outline, base layers, clock tree (the four new flops' clock pins excepted), TopMetal1, TopMetal2, TopVia1, TopVia2: no change
   * - Flat timing, flow's extraction / sign-off extraction
     - +0.263 / +0.086 ns and +0.294 / +0.084 ns (2.0: +0.263 / +0.086 and +0.292 / +0.084)
   * - Chamber mask paths, flat
     - +0.852 / +0.177 ns (2.0: +0.855 / +0.176)
   * - ``core_clk`` insertion and skew, flat, slow corner
     - 3.099 ns and 0.549 ns, as 2.0
   * - Regional gate clock pins
     - 1.040 to 1.322 ns (core), 0.766 to 0.809 ns (read), as 2.0
   * - Scan shift
     - 11 chains, 20,429 scan flops, every chain passed; the 96 unused spare scan flops are in no chain
   * - Flops behind a regional gate
     - 97.2% (19,857 of 20,429); the four used spare flops count as design flops
   * - Idle share and full load
     - 7.5%, 67.741 mW (limits 15% and 120 mW)
   * - Placed cells
     - 78,013 (+1.3% on 77,000), with 1,092 spare cells aside
   * - Lane runs on the netlists (``eco2-lane-gatesim``)
     - bench 10 of 10, gatesim 6 of 6: ``lane_edge`` 24 streams, ``lane_reset`` 20 cases, ``lane_idle`` 647 candidates with no closed-gate pulse
   * - Mutants and coverage, sign-off bench
     - 29 of 30 and 20 of 20 (survivor: ``u_xbar.busy`` stuck at 0, as in 2.0); lines 99.4%, branches 99.1%

What the reroute did to the top's worst paths
---------------------------------------------

``eco2-endpoints`` timed 2.0 and 2.1 with the flow's extraction in both modes, setup at the slow corner and hold at the fast corner, and listed the 20 worst endpoints of each side by side (``build/readout_router_eco2/reports/endpoints.txt``).

- Mode func, setup. The worst is +0.296 ns before and after. The 18 worst endpoints, lane 1 and lane 3 map words and a filter key, keep their slack to within 0.001 ns. The reset recovery checks that follow (about +1.9 ns) lose 0.012 to 0.021 ns. The four new flops take their reset from the nearest net of the core reset tree with room (run r29, trial 3), which loads that tree a little more.
- Mode func, hold. The worst is +0.080 ns before and after, on the crossbar's scan data pins, unchanged.
- Mode shift, setup. The worst falls from +0.910 to +0.855 ns. The register port's result flops lead both lists and lose 0.05 to 0.24 ns, since the ECO adds the read-back of ``LANE_DISABLE`` and ``ID`` bit 0 at their D inputs.
- Mode shift, hold. The worst is +0.080 ns before and after.

So the answer to the question of the design review's L3 is that the reroute left the top's 20 worst paths of mode func at their 2.0 slack, and moved only the register port's read paths, which have more than 0.8 ns, and the reset recovery checks, which have more than 1.8 ns. The list does not show which of the 2.0 paths were closed by routed repair.
