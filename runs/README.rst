Runs
====

Each row is a run of the flow or of the sign-off command that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV in the functional mode, hold at the fast corner, both in ns. Placed figures use ideal clocks and estimated wires. Areas are standard-cell area in um2. The commit is the one whose files the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - 0538ebd + work tree
     - partition
     - placed, ``STAGE_DEPTH`` 8
     - +0.422
     - 0
     - not run
     - not run
     - not run
     - 279,213
   * - r02
     - 858a626
     - partition
     - placed, ``STAGE_DEPTH`` 12
     - +0.276
     - 0
     - not run
     - not run
     - not run
     - 382,457
   * - r03
     - 7bdfb5a
     - top
     - placed
     - +0.418 (gate enables -1.334)
     - 0
     - not run
     - not run
     - not run
     - 510,995
   * - r04
     - a2930ed
     - top
     - placed
     - +0.479 (gate enables +1.222)
     - 0
     - not run
     - not run
     - not run
     - 515,324
   * - r05
     - 8859901
     - partition
     - routed, first placement at 44%
     - not recorded
     - 
     - 
     - 0
     - 0
     - 48.9% utilization
   * - r06
     - 8859901
     - partition
     - GDS, full sign-off
     - +0.333
     - 0
     - +0.086
     - 0
     - 0
     - 406,110
   * - r08
     - 3db9c55
     - partition
     - GDS, full sign-off, PASS
     - +0.324
     - 0
     - +0.077
     - 0
     - 0
     - 403,337
   * - r09
     - 829536c
     - top
     - GDS, layout and timing checks
     - +0.167
     - 0
     - +0.058
     - 16 edges, adjusted capacity only
     - 0 (router); deck not run
     - 554,767
   * - r10
     - 88329b8
     - top
     - GDS, every check but DRC, LVS, gate level
     - +0.359
     - 0
     - +0.049
     - 16 edges, adjusted capacity only
     - 0 (router); deck not run
     - 555,411
   * - r13
     - 5f653b2
     - top
     - GDS, whole sign-off run: levels and record failed
     - +0.395
     - 0
     - +0.059
     - 9 edges, adjusted capacity only
     - 0
     - 558,425
   * - r14
     - 5f653b2 (files of c7ecd40)
     - top
     - GDS, whole sign-off run, PASS
     - +0.395
     - 0
     - +0.059
     - 9 edges, adjusted capacity only
     - 0
     - 558,425
   * - r15
     - 91ce59e
     - both
     - clean checkout, ``make signoff``, PASS at both levels
     - +0.395
     - 0
     - +0.059
     - 9 edges, adjusted capacity only
     - 0
     - 558,425
   * - r16
     - d322ef0
     - partition
     - clean checkout, ``make signoff``: design check failed
     - +0.324
     - 0
     - +0.077
     - 0
     - not reached
     - 403,337
   * - r17
     - 30f9ed2
     - both
     - clean checkout, ``make signoff``, SIGNOFF PASS at both levels, every own check PASS
     - +0.395
     - 0
     - +0.059
     - 9 edges, adjusted capacity only
     - 0
     - 558,425
   * - r18
     - 30f9ed2
     - both
     - ``--release`` on the build of r17, SIGNOFF PASS at both levels
     - +0.395
     - 0
     - +0.059
     - 9 edges, adjusted capacity only
     - 0
     - 558,425
   * - r19
     - 79c2e52 to 80982a9 and fe2e02f's work tree
     - ECO
     - the ECO stage on the routed 1.0 top: patches A to E, routing and repair R1 to R9; kept E with R9
     - +0.166
     - 0
     - +0.059
     - incremental, adjusted capacity only
     - 0
     - 565,530
   * - r20
     - 80982a9
     - all three
     - clean checkout, ``make signoff``: SIGNOFF PASS for both 1.0 levels, the ECO (R3) OPEN on 2,414 rerouted nets; stopped during the own checks
     - +0.011
     - 0
     - +0.059
     - incremental, adjusted capacity only
     - 0
     - 565,888
   * - r21
     - fe2e02f
     - all three
     - clean checkout, ``make signoff``, SIGNOFF PASS for ``station_queue``, ``readout_router`` and ``readout_router-eco1``, every own check PASS on both layouts
     - +0.166 ECO'd top, +0.395 1.0 top
     - 0
     - +0.059
     - incremental, adjusted capacity only
     - 0
     - 565,529 ECO'd top
   * - r22
     - fe2e02f
     - all three
     - ``--release`` on the build of r21, SIGNOFF PASS for all three
     - +0.166 ECO'd top, +0.395 1.0 top
     - 0
     - +0.059
     - incremental, adjusted capacity only
     - 0
     - 565,529 ECO'd top
   * - r23
     - fe2e02f, rebuilt by ``make release-build-1.1``
     - both
     - power by group in the load window, 141.294 mW of standard cells
     - as r21
     - as r21
     - as r21
     - as r21
     - as r21
     - as r21
   * - r24
     - 3146344 to 50433ce + work tree
     - both
     - first 2.0 layouts: partition outline, spine width, the top's trees, power by group (68.033 mW)
     - +0.092 top (flat)
     - 0
     - +0.069 (flat)
     - 10 tracks at the 500 um spine
     - not run
     - 367,332 partition
   * - r25
     - 8d5a5cf, clean checkout
     - both
     - ``make signoff`` and ``--release``: partition PASS, block FAIL on one fanout item
     - +0.533 partition, +0.233 top
     - 0
     - +0.084 partition, +0.087 top
     - incremental, adjusted capacity only
     - 0
     - 367,333 partition, 557,874 top
   * - r26
     - 984c344, 780b2bc, cf4dde9 + work tree
     - both
     - pin order of 1.1, lane 3 gate balanced, staging read past the end; the clean run of 780b2bc stopped in the partition's sign-off
     - +0.528 partition (flow), +0.202 top (sign-off)
     - 0
     - +0.079 partition (flow), +0.070 top (sign-off)
     - incremental, adjusted capacity only
     - not run
     - 366,326 partition
   * - r27
     - cf4dde9, clean checkout
     - both
     - ``make signoff`` and ``--release``: SIGNOFF PASS at both levels, release 2.0
     - +0.380 partition, +0.304 top
     - 0
     - +0.073 partition, +0.100 top
     - incremental, adjusted capacity only
     - 0
     - 366,326 partition, 548,762 top
   * - r28
     - e872c68 + work tree
     - top, ECO plan
     - spares mapped, timing estimated from the placement
     - +1.41 through the spares
     - 0
     - +0.20 through the spares
     - not run
     - not run
     - 548,762 top
   * - r29
     - work tree of fa7e6a9
     - top, ECO
     - 19 trial routes of the lane disable ECO, trial 19 taken
     - +0.296 (trial 19)
     - 0
     - +0.080
     - incremental, changed nets only
     - not run
     - 548,762 top
   * - r30
     - 29ef49a, clean checkout
     - both and ECO
     - ``make signoff``: SIGNOFF PASS for both 2.0 levels, the ECO's sign-off stopped at missing patched sources
     - +0.380 partition
     - 0
     - +0.073 partition
     - incremental, adjusted capacity only
     - not judged
     - 366,326 partition, 548,762 top
   * - r31
     - 2be0dd4, clean checkout
     - both and ECO
     - ``make signoff``: SIGNOFF PASS for all three, cut off in the own checks when the machine was replaced
     - +0.306 ECO
     - 0
     - +0.100 ECO
     - incremental, changed nets only
     - not kept
     - 548,762 top
   * - r32
     - d3a183e, clean checkout
     - both and ECO
     - release 2.1: ``make signoff`` and ``--release`` SIGNOFF PASS for all three, every own check passed
     - +0.306 ECO
     - 0
     - +0.100 ECO
     - incremental, changed nets only
     - 0
     - 548,762 top
   * - r33
     - 615aff9 to a97736c
     - top
     - reset repair layouts, pins at their 2.1 places, trial ``make signoff`` stopped at the probes' count in the mutant runs
     - +0.238 (layout 4)
     - 0
     - +0.064 (layout 4)
     - 0
     - 0
     - not recorded
   * - r34
     - 6c1648f, clean checkout
     - both
     - release 2.2: ``make signoff`` and ``--release`` SIGNOFF PASS for both, every own check passed (the power breakdown after the fix of b49979f)
     - +0.306
     - 0
     - +0.069
     - 0
     - 0
     - 574,259 top
   * - r35
     - 42204a1, clean checkout
     - both
     - counter clears read back one by one in the sign-off bench: ``make signoff`` and ``--release`` SIGNOFF PASS for both, every own check passed, the layouts of r34
     - +0.306
     - 0
     - +0.069
     - 0
     - 0
     - 574,259 top

Records
-------

A short record in this folder goes with each decisive run: *staging depth* (r01, r02), *regional gate enables* (r03, r04), *partition outline* (r05, r06), *first full sign-off of the partition* (r06), *first mutation run of the top* (r07), *partition signed off* (r08) *top routed with the planned trunk* (r09) *the top's final layout checked* (r10) *idle power share* (r11), *surviving mutants answered* (r12) *release flops for the read and neighbor gates* (r13), *the top signed off* (r14), *one make signoff from a clean checkout* (r15), *the sign-off bench reached inside the design* (r16), *release candidate signed off* (r17), *release 1.0* (r18), *the chamber mask ECO* (r19), *clean sign-off of the first ECO layout* (r20), *release 1.1 signed off* (r21), *release 1.1* (r22), *power by group at full load* (r23), *first 2.0 layouts* (r24), *first clean sign-off of 2.0* (r25), *pin order, lane gate balance and the staging read* (r26), *release 2.0* (r27), *the ECO plan of revision 2.1* (r28), *its trial runs* (r29), *the first clean run of 2.1, stopped* (r30), *the second, cut off* (r31), *release 2.1* (r32), *the reset repair's layouts* (r33), *release 2.2* (r34) and *counter clears read back one by one* (r35). runs/signoff.csv holds the figures that the sign-off command recorded.
